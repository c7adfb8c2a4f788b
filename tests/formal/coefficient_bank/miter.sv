// Coefficient bank against a mutated copy, compared where the changed signals are read.
module miter
  import gadolinite_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bin_valid,
  input  logic [7:0]   bin,
  input  logic [1:0]   active,
  input  logic         update,
  input  logic [1:0]   update_part,
  input  logic [3:0]   leak,
  input  logic         cfg_here,
  input  logic [1:0]   cfg_op,
  input  logic [1:0]   cfg_part,
  input  logic [7:0]   cfg_bin,
  input  logic [63:0]  cfg_data,
  input  logic         inc_valid,
  input  logic [127:0] inc_data
);

  // COPIES
  logic [3:0][127:0] original_coefficient;
  logic [3:0][127:0] mutant_coefficient;

  coefficient_bank original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bin_valid(bin_valid),
    .bin(bin),
    .active(active),
    .update(update),
    .update_part(update_part),
    .leak(leak),
    .cfg_here(cfg_here),
    .cfg_op(cfg_op),
    .cfg_part(cfg_part),
    .cfg_bin(cfg_bin),
    .cfg_data(cfg_data),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .coefficient(original_coefficient)
  );

  coefficient_bank_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bin_valid(bin_valid),
    .bin(bin),
    .active(active),
    .update(update),
    .update_part(update_part),
    .leak(leak),
    .cfg_here(cfg_here),
    .cfg_op(cfg_op),
    .cfg_part(cfg_part),
    .cfg_bin(cfg_bin),
    .cfg_data(cfg_data),
    .inc_valid(inc_valid),
    .inc_data(inc_data),
    .coefficient(mutant_coefficient)
  );

  // INPUT RULES
  // These are the slice's port rules one register later. The run starts with a reset of eight cycles. Bins
  // come at least two cycles apart. The leak is the one latched at the pass start, so it changes only with a
  // bin or through a reset. The second data word of a coefficient write always follows its first one, and
  // a reset drops a cut packet.
  logic [3:0] reset_cycles = '0;
  logic       started;
  logic       bin_before;
  logic [3:0] leak_before;
  logic       reset_before;
  logic       low_seen;

  assign started = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (!started) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    bin_before <= bin_valid;
    leak_before <= leak;
    reset_before <= !rst_n;
    if (!rst_n) begin
      low_seen <= 1'b0;
    end else if (cfg_here && (cfg_op == BEAT_WRITE_LOW)) begin
      low_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!(bin_valid && bin_before));
    assume ((leak == leak_before) || bin_valid || reset_before);
    assume (!(cfg_here && (cfg_op == BEAT_WRITE) && !low_seen));
  end

  // CHANGED SIGNALS
  // The copies differ only in the leak of the update hold and in the low data word of a coefficient write. The
  // leak is read when the hold register loads, and the low word by a configuration write of partitions 0 and 1
  // (cfg_write) or, a cycle later, of partitions 2 and 3 (cfg_write_late).
  always_comb begin
    if (started) begin
      if (original.hold_early || original.hold_late) begin
        assert (mutant.hold_leak == original.hold_leak);
      end
      if (original.cfg_write || original.cfg_write_late) begin
        assert (mutant.cfg_low == original.cfg_low);
      end
    end
  end

  // The low word is equal from the first one after a reset on. This holds across long gaps between writes,
  // which induction alone would not reach.
  always_comb begin
    if (started && low_seen) begin
      assert (mutant.cfg_low == original.cfg_low);
    end
  end

endmodule
