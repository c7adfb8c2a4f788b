// Gradient partition against a mutated copy, compared where the top reads it.
module miter
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 feed_valid,
  input  logic [BIN_BITS-1:0]  feed_bin,
  input  logic                 feed_half,
  input  logic                 feed_pair,
  input  logic [3:0]           feed_step,
  input  logic [IN_WIDTH-1:0]  feed_data,
  input  logic                 err_valid,
  input  logic                 err_half,
  input  logic [BIN_BITS-1:0]  err_bin,
  input  logic [OUT_WIDTH-1:0] err_data
);

  // COPIES
  logic [3:0]                  original_valid;
  logic [3:0][COEF_WIDTH-1:0]  original_data;
  logic [3:0]                  original_scan;
  logic [3:0]                  mutant_valid;
  logic [3:0][COEF_WIDTH-1:0]  mutant_data;
  logic [3:0]                  mutant_scan;

  gadolinite_gradient original (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_half(feed_half),
    .feed_pair(feed_pair),
    .feed_step(feed_step),
    .feed_data(feed_data),
    .err_valid(err_valid),
    .err_half(err_half),
    .err_bin(err_bin),
    .err_data(err_data),
    .inc0_valid(original_valid[0]),
    .inc0_data(original_data[0]),
    .inc1_valid(original_valid[1]),
    .inc1_data(original_data[1]),
    .inc2_valid(original_valid[2]),
    .inc2_data(original_data[2]),
    .inc3_valid(original_valid[3]),
    .inc3_data(original_data[3]),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(original_scan)
  );

  gadolinite_gradient_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_half(feed_half),
    .feed_pair(feed_pair),
    .feed_step(feed_step),
    .feed_data(feed_data),
    .err_valid(err_valid),
    .err_half(err_half),
    .err_bin(err_bin),
    .err_data(err_data),
    .inc0_valid(mutant_valid[0]),
    .inc0_data(mutant_data[0]),
    .inc1_valid(mutant_valid[1]),
    .inc1_data(mutant_data[1]),
    .inc2_valid(mutant_valid[2]),
    .inc2_data(mutant_data[2]),
    .inc3_valid(mutant_valid[3]),
    .inc3_data(mutant_data[3]),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(mutant_scan)
  );

  // INPUT RULES
  // The run starts with a reset of eight cycles, and pass bins come at least two cycles apart.
  logic [3:0] reset_cycles = '0;
  logic       started;
  logic       feed_before;

  assign started = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!started) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    feed_before <= feed_valid;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(feed_valid && feed_before));
  end

  // OUTPUTS
  // An increment word is read only with its valid bit, by the station that carries it to its slice.
  always_comb begin
    if (started) begin
      assert (mutant_valid == original_valid);
      assert (mutant_scan == original_scan);
      for (int c = 0; c < 4; c++) begin
        if (original_valid[c]) begin
          assert (mutant_data[c] == original_data[c]);
        end
      end
    end
  end

  // MACROS
  // The mutated copy reads the same free word as the original.
  assign mutant.u_error_buffer.u_half0.u_macro.read_word = original.u_error_buffer.u_half0.u_macro.read_word;
  assign mutant.u_error_buffer.u_half1.u_macro.read_word = original.u_error_buffer.u_half1.u_macro.read_word;

  macro_pair u_lower (
    .check(started),
    .original_ce(original.u_error_buffer.u_half0.u_macro.ce_in),
    .original_we(original.u_error_buffer.u_half0.u_macro.we_in),
    .original_address(original.u_error_buffer.u_half0.u_macro.addr_in),
    .original_data(original.u_error_buffer.u_half0.u_macro.wd_in),
    .mutant_ce(mutant.u_error_buffer.u_half0.u_macro.ce_in),
    .mutant_we(mutant.u_error_buffer.u_half0.u_macro.we_in),
    .mutant_address(mutant.u_error_buffer.u_half0.u_macro.addr_in),
    .mutant_data(mutant.u_error_buffer.u_half0.u_macro.wd_in)
  );

  macro_pair u_upper (
    .check(started),
    .original_ce(original.u_error_buffer.u_half1.u_macro.ce_in),
    .original_we(original.u_error_buffer.u_half1.u_macro.we_in),
    .original_address(original.u_error_buffer.u_half1.u_macro.addr_in),
    .original_data(original.u_error_buffer.u_half1.u_macro.wd_in),
    .mutant_ce(mutant.u_error_buffer.u_half1.u_macro.ce_in),
    .mutant_we(mutant.u_error_buffer.u_half1.u_macro.we_in),
    .mutant_address(mutant.u_error_buffer.u_half1.u_macro.addr_in),
    .mutant_data(mutant.u_error_buffer.u_half1.u_macro.wd_in)
  );

endmodule
