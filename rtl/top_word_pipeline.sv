// Input word pipeline from edge 1 to edge 3 for spectra and slice beats.
module top_word_pipeline
  import gadolinite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                load,
  input  logic                header_select,
  input  logic [IN_WIDTH-1:0] word_data,
  input  logic [IN_WIDTH-1:0] header_word,
  output logic [IN_WIDTH-1:0] data_edge1,     // write data of the delay line
  output logic [IN_WIDTH-1:0] data_edge3      // X_m and beat data
);

  logic [IN_WIDTH-1:0] data_edge2;
  logic [2:1]          loaded;
  logic [3:1]          stage_clk;

  // STAGE ENABLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= '0;
    end else begin
      loaded <= {loaded[1], load};
    end
  end

  clock_gate u_gate1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(stage_clk[1])
  );

  clock_gate u_gate2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(loaded[1]),
    .test_enable(test_enable),
    .gated_clk(stage_clk[2])
  );

  clock_gate u_gate3 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(loaded[2]),
    .test_enable(test_enable),
    .gated_clk(stage_clk[3])
  );

  // DATA
  // The second word of a coefficient read carries its header to the slices.
  always_ff @(posedge stage_clk[1]) begin
    data_edge1 <= header_select ? header_word : word_data;
  end

  always_ff @(posedge stage_clk[2]) begin
    data_edge2 <= data_edge1;
  end

  always_ff @(posedge stage_clk[3]) begin
    data_edge3 <= data_edge2;
  end

endmodule
