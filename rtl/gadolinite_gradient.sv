// Gradient partition with the error buffer and the increment datapath.
module gadolinite_gradient
  import gadolinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  feed_valid,
  input  logic [BIN_BITS-1:0]   feed_bin,
  input  logic                  feed_half,
  input  logic                  feed_pair,
  input  logic [3:0]            feed_step,
  input  logic [IN_WIDTH-1:0]   feed_data,      // three cycles after feed_valid

  input  logic                  err_valid,
  input  logic                  err_half,
  input  logic [BIN_BITS-1:0]   err_bin,
  input  logic [OUT_WIDTH-1:0]  err_data,

  output logic                  inc0_valid,
  output logic [COEF_WIDTH-1:0] inc0_data,
  output logic                  inc1_valid,
  output logic [COEF_WIDTH-1:0] inc1_data,
  output logic                  inc2_valid,
  output logic [COEF_WIDTH-1:0] inc2_data,
  output logic                  inc3_valid,
  output logic [COEF_WIDTH-1:0] inc3_data,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]            scan_in,        // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out
);

  // PIN REGISTERS
  logic                 feed_valid_q;
  logic [BIN_BITS-1:0]  feed_bin_q;
  logic                 feed_half_q;
  logic                 feed_pair_q;
  logic [3:0]           feed_step_q;
  logic                 err_valid_q;
  logic                 err_half_q;
  logic [BIN_BITS-1:0]  err_bin_q;
  logic [OUT_WIDTH-1:0] err_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid_q <= 1'b0;
      err_valid_q <= 1'b0;
    end else begin
      feed_valid_q <= feed_valid;
      err_valid_q <= err_valid;
    end
  end

  always_ff @(posedge clk) begin
    feed_bin_q <= feed_bin;
    feed_half_q <= feed_half;
    feed_pair_q <= feed_pair;
    feed_step_q <= feed_step;
    err_half_q <= err_half;
    err_bin_q <= err_bin;
    err_data_q <= err_data;
  end

  // BIN PIPELINE
  // Bit e of bin_valid and bin_pair is loaded at edge e after the bin's input cycle.
  logic [12:4] bin_valid;
  logic [12:4] bin_pair;
  logic [3:0]  bin_step [4:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= '0;
      bin_pair <= '0;
    end else begin
      bin_valid <= {bin_valid[11:4], feed_valid_q};
      bin_pair <= {bin_pair[11:4], feed_pair_q};
    end
  end

  always_ff @(posedge clk) begin
    bin_step[4] <= feed_step_q;
    bin_step[5] <= bin_step[4];
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, so that a random start state does not trip them.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Error, spectrum and step of a bin are held for two cycles, so pass bins must come at least two cycles apart.
  bin_spacing: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(feed_valid_q && bin_valid[4])
  ) else $error("pass bins in consecutive cycles");
`endif

  // ERROR BUFFER
  logic [OUT_WIDTH-1:0] error;

  error_buffer u_error_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(err_valid_q),
    .write_half(err_half_q),
    .write_bin(err_bin_q),
    .write_data(err_data_q),
    .read_valid(feed_valid_q),
    .read_half(feed_half_q),
    .read_bin(feed_bin_q),
    .read_data(error)
  );

  // SPECTRUM HOLD
  // The feed_data pin register doubles as the spectrum hold, loaded at the same edge as the error buffer's read data.
  logic                hold_clk;
  logic [IN_WIDTH-1:0] spectrum;
  logic                pair_hold;
  logic [3:0]          step_hold;

  clock_gate u_gate_hold (
    .clk(clk),
    .rst_n(rst_n),
    .enable(bin_valid[5]),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    spectrum <= feed_data;
    pair_hold <= bin_pair[5];
    step_hold <= bin_step[5];
  end

  // PRODUCTS
  logic [COEF_WIDTH-1:0] increment;

  gradient_products u_products (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bin_valid[6]),
    .pair(pair_hold),
    .step(step_hold),
    .error(error),
    .spectrum(spectrum),
    .increment(increment)
  );

  // OUTPUT LOADS
  logic load_inc0;
  logic load_inc1;
  logic load_inc2;
  logic load_inc3;
  logic shift_upper;

  assign load_inc0 = bin_valid[9] && !bin_pair[9];
  assign load_inc1 = bin_valid[10] && !bin_pair[10];
  assign load_inc2 = bin_valid[11] && bin_pair[11];
  assign load_inc3 = bin_valid[12] && bin_pair[12];
  assign shift_upper = (bin_valid[9] && bin_pair[9]) || (bin_valid[10] && bin_pair[10]) || load_inc2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc0_valid <= 1'b0;
      inc1_valid <= 1'b0;
      inc2_valid <= 1'b0;
      inc3_valid <= 1'b0;
    end else begin
      inc0_valid <= load_inc0;
      inc1_valid <= load_inc1;
      inc2_valid <= load_inc2;
      inc3_valid <= load_inc3;
    end
  end

  // SLICE 2 AND 3 DELAY
  // Words for slices 2 and 3 pass two extra registers to arrive two cycles after those of slices 0 and 1.
  logic                  upper_clk;
  logic [COEF_WIDTH-1:0] upper_delay [2];

  clock_gate u_gate_upper (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift_upper),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_delay[0] <= increment;
    upper_delay[1] <= upper_delay[0];
  end

  // OUTPUT WORDS
  logic inc0_clk;
  logic inc1_clk;
  logic inc2_clk;
  logic inc3_clk;

  clock_gate u_gate_inc0 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_inc0),
    .test_enable(scan_en),
    .gated_clk(inc0_clk)
  );

  clock_gate u_gate_inc1 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_inc1),
    .test_enable(scan_en),
    .gated_clk(inc1_clk)
  );

  clock_gate u_gate_inc2 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_inc2),
    .test_enable(scan_en),
    .gated_clk(inc2_clk)
  );

  clock_gate u_gate_inc3 (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_inc3),
    .test_enable(scan_en),
    .gated_clk(inc3_clk)
  );

  always_ff @(posedge inc0_clk) begin
    inc0_data <= increment;
  end

  always_ff @(posedge inc1_clk) begin
    inc1_data <= increment;
  end

  always_ff @(posedge inc2_clk) begin
    inc2_data <= upper_delay[1];
  end

  always_ff @(posedge inc3_clk) begin
    inc3_data <= upper_delay[1];
  end

  // SCAN
  assign scan_out = '0;

endmodule
