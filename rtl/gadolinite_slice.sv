// One output channel of the equalizer with its coefficient macros, lanes and chain registers.
module gadolinite_slice
  import gadolinite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         spec_in_valid,
  input  logic         spec_in_first,
  input  logic [7:0]   spec_in_bin,
  input  logic [3:0]   spec_in_update,
  input  logic [1:0]   spec_in_part,
  input  logic [3:0]   spec_in_leak,
  input  logic [1:0]   spec_in_active,
  input  logic [127:0] spec_in_data,
  output logic         spec_out_valid,
  output logic         spec_out_first,
  output logic [7:0]   spec_out_bin,
  output logic [3:0]   spec_out_update,
  output logic [1:0]   spec_out_part,
  output logic [3:0]   spec_out_leak,
  output logic [1:0]   spec_out_active,
  output logic [127:0] spec_out_data,

  input  logic         result_in_valid,
  input  logic         result_in_kind,
  input  logic         result_in_first,
  input  logic [95:0]  result_in_data,
  output logic         result_out_valid,
  output logic         result_out_kind,
  output logic         result_out_first,
  output logic [95:0]  result_out_data,

  input  logic         cfg_in_valid,
  input  logic [1:0]   cfg_in_hop,
  input  logic [1:0]   cfg_in_op,
  input  logic [1:0]   cfg_in_part,
  input  logic [7:0]   cfg_in_bin,
  input  logic [63:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [1:0]   cfg_out_hop,
  output logic [1:0]   cfg_out_op,
  output logic [1:0]   cfg_out_part,
  output logic [7:0]   cfg_out_bin,
  output logic [63:0]  cfg_out_data,

  input  logic         inc_valid,
  input  logic [127:0] inc_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // SPECTRA CHAIN
  logic         spec_valid_q;
  logic         spec_first_q;
  logic [7:0]   spec_bin_q;
  logic [3:0]   spec_update_q;
  logic [1:0]   spec_part_q;
  logic [3:0]   spec_leak_q;
  logic [1:0]   spec_active_q;
  logic         spec_phase_b_q;     // phase B data is on the chain input
  logic         spec_data_clk;
  logic [127:0] spec_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_valid_q <= 1'b0;
      spec_first_q <= 1'b0;
      spec_bin_q <= '0;
      spec_update_q <= '0;
      spec_part_q <= '0;
      spec_leak_q <= '0;
      spec_active_q <= '0;
      spec_phase_b_q <= 1'b0;
    end else begin
      spec_valid_q <= spec_in_valid;
      spec_first_q <= spec_in_first;
      spec_bin_q <= spec_in_bin;
      spec_update_q <= spec_in_update;
      spec_part_q <= spec_in_part;
      spec_leak_q <= spec_in_leak;
      spec_active_q <= spec_in_active;
      spec_phase_b_q <= spec_valid_q;
    end
  end

  clock_gate u_spec_data_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(spec_valid_q || spec_phase_b_q),
    .test_enable(scan_en),
    .gated_clk(spec_data_clk)
  );

  always_ff @(posedge spec_data_clk) begin
    spec_data_q <= spec_in_data;
  end

  assign spec_out_valid = spec_valid_q;
  assign spec_out_first = spec_first_q;
  assign spec_out_bin = spec_bin_q;
  assign spec_out_update = {1'b0, spec_update_q[3:1]};
  assign spec_out_part = spec_part_q;
  assign spec_out_leak = spec_leak_q;
  assign spec_out_active = spec_active_q;
  assign spec_out_data = spec_data_q;

  // CONFIGURATION CHAIN
  // The hop is decoded ahead of the register so that cfg_out comes straight from flops.
  logic         cfg_pass_q;
  logic         cfg_here_q;
  logic [1:0]   cfg_hop_q;
  logic [1:0]   cfg_op_q;
  logic [1:0]   cfg_part_q;
  logic [7:0]   cfg_bin_q;
  logic [63:0]  cfg_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pass_q <= 1'b0;
      cfg_here_q <= 1'b0;
      cfg_hop_q <= '0;
      cfg_op_q <= '0;
      cfg_part_q <= '0;
      cfg_bin_q <= '0;
    end else begin
      cfg_pass_q <= cfg_in_valid && (cfg_in_hop != 2'd0);
      cfg_here_q <= cfg_in_valid && (cfg_in_hop == 2'd0);
      cfg_hop_q <= cfg_in_hop - 2'd1;
      cfg_op_q <= cfg_in_op;
      cfg_part_q <= cfg_in_part;
      cfg_bin_q <= cfg_in_bin;
    end
  end

  always_ff @(posedge clk) begin
    cfg_data_q <= cfg_in_data;
  end

  assign cfg_out_valid = cfg_pass_q;
  assign cfg_out_hop = cfg_hop_q;
  assign cfg_out_op = cfg_op_q;
  assign cfg_out_part = cfg_part_q;
  assign cfg_out_bin = cfg_bin_q;
  assign cfg_out_data = cfg_data_q;

  // COEFFICIENT MACROS
  logic [3:0][127:0] coefficient;

  coefficient_bank u_coefficients (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bin_valid(spec_valid_q),
    .bin(spec_bin_q),
    .active(spec_active_q),
    .update(spec_update_q[0]),
    .update_part(spec_part_q),
    .leak(spec_leak_q),
    .cfg_here(cfg_here_q),
    .cfg_op(cfg_op_q),
    .cfg_part(cfg_part_q),
    .cfg_bin(cfg_bin_q),
    .cfg_data(cfg_data_q),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .coefficient(coefficient)
  );

  // LANES
  // Only the ten upper bits of each I and Q reach the multipliers.
  logic [3:0][79:0] coefficient_top;
  logic             channel_valid;
  logic             channel_first;
  logic [23:0]      channel_data;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < 4; i++) begin
        coefficient_top[p][20*i +: 10] = coefficient[p][32*i + 6 +: 10];
        coefficient_top[p][20*i + 10 +: 10] = coefficient[p][32*i + 22 +: 10];
      end
    end
  end

  slice_lanes u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bin_valid(spec_valid_q),
    .bin_first(spec_first_q),
    .bin_active(spec_active_q),
    .spectrum(spec_data_q),
    .coefficient(coefficient_top),
    .channel_valid(channel_valid),
    .channel_first(channel_first),
    .channel_data(channel_data)
  );

  // READ RESPONSES
  logic        response_valid;
  logic [95:0] response_data;

  slice_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_here(cfg_here_q),
    .cfg_op(cfg_op_q),
    .cfg_part(cfg_part_q),
    .cfg_bin(cfg_bin_q),
    .cfg_slice(cfg_data_q[13:12]),
    .coefficient(coefficient),
    .response_valid(response_valid),
    .response_data(response_data)
  );

  // RESULT CHAIN
  logic        result_valid_q;
  logic        result_kind_q;
  logic        result_first_q;
  logic [95:0] result_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      result_kind_q <= 1'b0;
      result_first_q <= 1'b0;
    end else if (channel_valid) begin
      result_valid_q <= 1'b1;
      result_kind_q <= 1'b0;
      result_first_q <= channel_first;
    end else if (response_valid) begin
      result_valid_q <= 1'b1;
      result_kind_q <= 1'b1;
      result_first_q <= 1'b0;
    end else begin
      result_valid_q <= result_in_valid;
      result_kind_q <= result_in_kind;
      result_first_q <= result_in_first;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_valid) begin
      result_data_q <= {channel_data, result_in_data[95:24]};
    end else if (response_valid) begin
      result_data_q <= response_data;
    end else begin
      result_data_q <= result_in_data;
    end
  end

  assign result_out_valid = result_valid_q;
  assign result_out_kind = result_kind_q;
  assign result_out_first = result_first_q;
  assign result_out_data = result_data_q;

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

  // A bin and a configuration beat never share an input cycle.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(channel_valid && response_valid));
`endif

  // SCAN
  // Chains are stitched in the layout.
  assign scan_out = '0;

endmodule
