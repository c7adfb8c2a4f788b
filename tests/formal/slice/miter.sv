// Slice against a mutated copy, compared where the changed register is read.
module miter (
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
  input  logic         result_in_valid,
  input  logic         result_in_kind,
  input  logic         result_in_first,
  input  logic [95:0]  result_in_data,
  input  logic         cfg_in_valid,
  input  logic [1:0]   cfg_in_hop,
  input  logic [1:0]   cfg_in_op,
  input  logic [1:0]   cfg_in_part,
  input  logic [7:0]   cfg_in_bin,
  input  logic [63:0]  cfg_in_data,
  input  logic         inc_valid,
  input  logic [127:0] inc_data
);

  // COPIES
  // Both copies take the same inputs, and their outputs are left to the checks below.
  gadolinite_slice original (
    .clk(clk),
    .rst_n(rst_n),
    .spec_in_valid(spec_in_valid),
    .spec_in_first(spec_in_first),
    .spec_in_bin(spec_in_bin),
    .spec_in_update(spec_in_update),
    .spec_in_part(spec_in_part),
    .spec_in_leak(spec_in_leak),
    .spec_in_active(spec_in_active),
    .spec_in_data(spec_in_data),
    .spec_out_valid(),
    .spec_out_first(),
    .spec_out_bin(),
    .spec_out_update(),
    .spec_out_part(),
    .spec_out_leak(),
    .spec_out_active(),
    .spec_out_data(),
    .result_in_valid(result_in_valid),
    .result_in_kind(result_in_kind),
    .result_in_first(result_in_first),
    .result_in_data(result_in_data),
    .result_out_valid(),
    .result_out_kind(),
    .result_out_first(),
    .result_out_data(),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_hop(cfg_in_hop),
    .cfg_in_op(cfg_in_op),
    .cfg_in_part(cfg_in_part),
    .cfg_in_bin(cfg_in_bin),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(),
    .cfg_out_hop(),
    .cfg_out_op(),
    .cfg_out_part(),
    .cfg_out_bin(),
    .cfg_out_data(),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  gadolinite_slice_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .spec_in_valid(spec_in_valid),
    .spec_in_first(spec_in_first),
    .spec_in_bin(spec_in_bin),
    .spec_in_update(spec_in_update),
    .spec_in_part(spec_in_part),
    .spec_in_leak(spec_in_leak),
    .spec_in_active(spec_in_active),
    .spec_in_data(spec_in_data),
    .spec_out_valid(),
    .spec_out_first(),
    .spec_out_bin(),
    .spec_out_update(),
    .spec_out_part(),
    .spec_out_leak(),
    .spec_out_active(),
    .spec_out_data(),
    .result_in_valid(result_in_valid),
    .result_in_kind(result_in_kind),
    .result_in_first(result_in_first),
    .result_in_data(result_in_data),
    .result_out_valid(),
    .result_out_kind(),
    .result_out_first(),
    .result_out_data(),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_hop(cfg_in_hop),
    .cfg_in_op(cfg_in_op),
    .cfg_in_part(cfg_in_part),
    .cfg_in_bin(cfg_in_bin),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(),
    .cfg_out_hop(),
    .cfg_out_op(),
    .cfg_out_part(),
    .cfg_out_bin(),
    .cfg_out_data(),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out()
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

  // CHANGED REGISTER
  // The copies differ only in cfg_bin_q. It leaves as cfg_out_bin beside cfg_out_valid, and every reader in
  // the slice takes it with a beat for this slice (cfg_here_q), directly or through a register loaded then.
  always_comb begin
    if (started && (original.cfg_here_q || original.cfg_pass_q)) begin
      assert (mutant.cfg_bin_q == original.cfg_bin_q);
    end
  end

endmodule
