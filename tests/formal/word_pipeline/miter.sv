// Input word pipeline against a mutated copy, compared where the delay line and the slices read it.
module miter
  import gadolinite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                load,
  input  logic                header_select,
  input  logic [IN_WIDTH-1:0] word_data,
  input  logic [IN_WIDTH-1:0] header_word
);

  // COPIES
  logic [IN_WIDTH-1:0] original_edge1;
  logic [IN_WIDTH-1:0] original_edge3;
  logic [IN_WIDTH-1:0] mutant_edge1;
  logic [IN_WIDTH-1:0] mutant_edge3;

  top_word_pipeline original (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .load(load),
    .header_select(header_select),
    .word_data(word_data),
    .header_word(header_word),
    .data_edge1(original_edge1),
    .data_edge3(original_edge3)
  );

  top_word_pipeline_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .load(load),
    .header_select(header_select),
    .word_data(word_data),
    .header_word(header_word),
    .data_edge1(mutant_edge1),
    .data_edge3(mutant_edge3)
  );

  // INPUT RULES
  logic [3:0] reset_cycles = '0;
  logic       started;

  assign started = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!started) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // READERS
  // The delay line writes data_edge1 in the cycle after a bin is accepted. The spectrum broadcast and the
  // configuration data station take data_edge3 three cycles after their word, through control registers that
  // a reset clears.
  logic [3:1] loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {loaded[2:1], load};
    end
  end

  always_comb begin
    if (started) begin
      if (loaded[1]) begin
        assert (mutant_edge1 == original_edge1);
      end
      if (loaded[3]) begin
        assert (mutant_edge3 == original_edge3);
      end
    end
  end

endmodule
