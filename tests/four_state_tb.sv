`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int RESET_CYCLES = 8;
  localparam int FIRST_CHECKED = 3;            // fourth cycle with rst_n low
  localparam int CLEAR_CYCLES = 272;           // reset release to in_ready
  localparam int RUN_CYCLES = RESET_CYCLES + CLEAR_CYCLES + 64;
  localparam int BINS_SENT = 4;
  localparam int MESSAGE_LIMIT = 20;

  // PORTS
  bit          clk = 1'b1;
  logic        rst_n;
  logic        in_valid;
  logic        in_kind;
  logic        in_first;
  logic [63:0] in_data;
  logic        in_ready;
  logic        out_valid;
  logic        out_kind;
  logic        out_first;
  logic [95:0] out_data;
  logic        err_valid;
  logic        err_first;
  logic [95:0] err_data;
  logic        scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  gadolinite dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_first(out_first),
    .out_data(out_data),
    .err_valid(err_valid),
    .err_first(err_first),
    .err_data(err_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  // RESULTS
  int unknowns;
  int messages;
  int response_words;
  int bin_words;

  task automatic check(input int cycle, input string name, input logic [23:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (messages < MESSAGE_LIMIT) begin
        $display("cycle %0d: %s is %0b", cycle, name, value);
        messages++;
      end
    end
  endtask

  // STIMULUS
  // Data and flags are left unknown while no word is offered, in reset too, so that only valid words can
  // clear the state.
  task automatic idle();
    in_valid = (rst_n === 1'b0) ? 1'bx : 1'b0;
    in_kind = 1'bx;
    in_first = 1'bx;
    in_data = 'x;
    err_valid = (rst_n === 1'b0) ? 1'bx : 1'b0;
    err_first = 1'bx;
    err_data = 'x;
  endtask

  task automatic offer(input int step);
    if (step == 0) begin
      in_valid = 1'b1;
      in_kind = 1'b1;
      in_data = {4'd2, 4'd0, 8'h00, 48'd0};            // read STEP
    end else if (step >= 2 && step < 2 + 2 * BINS_SENT && step % 2 == 0) begin
      in_valid = 1'b1;
      in_kind = 1'b0;
      in_first = step == 2;
      in_data = {32'h0102_0304, 24'd0, 8'(step)};
    end
  endtask

  // RUN
  // Every register and macro word starts unknown. The outputs are judged at the falling edge, and inputs
  // change a quarter period after the rising edge. In a netlist with stitched chains scan_out is the last
  // flop of each chain, which may have no reset, so scan_out is judged in the RTL alone.
  initial begin : main
    int ready_cycle;
    unknowns = 0;
    messages = 0;
    response_words = 0;
    bin_words = 0;
    ready_cycle = -1;
    scan_en = 1'b0;
    scan_in = 'x;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      rst_n = cycle >= RESET_CYCLES;
      idle();
      if (ready_cycle >= 0) begin
        offer(cycle - ready_cycle - 1);
      end

      @(negedge clk);
      if (cycle >= FIRST_CHECKED) begin
        check(cycle, "in_ready", in_ready);
        check(cycle, "out_valid", out_valid);
        check(cycle, "out_kind", out_kind);
        check(cycle, "out_first", out_first);
`ifndef SCAN_STITCHED
        check(cycle, "scan_out", scan_out);
`endif
      end
      if (ready_cycle < 0 && in_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("in_ready rose in cycle %0d, %0d cycles after reset", cycle, cycle - RESET_CYCLES);
      end
      if (out_valid === 1'b1) begin
        if (out_kind === 1'b1) begin
          response_words++;
        end else begin
          bin_words++;
        end
      end

      @(posedge clk);
      #(PERIOD_NS / 4.0);
    end

    // SUMMARY
    $display("%0d cycles, %0d unknown control outputs from cycle %0d on, %0d responses and %0d bins out",
             RUN_CYCLES, unknowns, FIRST_CHECKED, response_words, bin_words);
    if (unknowns != 0 || response_words != 1 || bin_words != BINS_SENT) begin
      $error("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
