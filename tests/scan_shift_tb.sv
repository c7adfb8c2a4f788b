`timescale 1ns/1ps

module scan_shift_tb;

  // CHAIN TABLE
  // The include comes from the layout's stitching and names the level's chains, their lengths and which
  // of them hand their bits out inverted.
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;            // shift clock
  localparam int CHECKED_BITS = 128;           // bits compared on each chain after the first arrives
  localparam int CYCLES = LONGEST + CHECKED_BITS;
  localparam int MESSAGE_LIMIT = 20;

  // PORTS
  bit                clk = 1'b1;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // RESULTS
  bit sent [CHAINS][CYCLES];
  int failures [CHAINS];
  int messages;

  function automatic void report(input int chain, input int cycle, input string text);
    failures[chain]++;
    if (messages < MESSAGE_LIMIT) begin
      $display("chain %0d, shift %0d: %s", chain, cycle, text);
      messages++;
    end
  endfunction

  // SHIFT
  // A chain of length L hands out after shift e the bit that went in at shift e - L. Its last flop still
  // holds its unknown start value after shift L - 1, which shows that the chain is not shorter.
  initial begin : main
    logic expected;
    messages = 0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    foreach (failures[chain]) begin
      failures[chain] = 0;
    end

    for (int shift = 0; shift <= CYCLES; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift == LENGTH[chain] - 1 && !$isunknown(scan_out[chain])) begin
          report(chain, shift, "known before the first bit can arrive");
        end
        if (shift >= LENGTH[chain] && shift < LENGTH[chain] + CHECKED_BITS) begin
          expected = sent[chain][shift - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            report(chain, shift, $sformatf("scan_out is %b, expected %b", scan_out[chain], expected));
          end
        end
      end
      if (shift < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          sent[chain][shift] = 1'($urandom);
          scan_in[chain] = sent[chain][shift];
        end
      end
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d failures", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", failures[chain]);
    end
    if (failures.sum() != 0) begin
      $error("SCAN FAIL: %0d failures", failures.sum());
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
