`timescale 1ns/1ps

module output_stream;

  string path;
  int    stream;
  int    cycle;
  bit    reset_seen;
  bit    recording;

  initial begin
    cycle = 0;
    reset_seen = 1'b0;
    recording = 1'b0;
    if (!$value$plusargs("stream=%s", path)) begin
      $fatal(1, "no stream file given (+stream=FILE)");
    end
    stream = $fopen(path, "w");
    if (stream == 0) begin
      $fatal(1, "%s cannot be written", path);
    end
  end

  // PORT SAMPLES
  // The ports are sampled at the falling edge and cycles are counted from 0, as the bench judges them.
  // Recording starts in the first cycle after the first reset, because the state before it is unknown.
  always @(negedge gadolinite_tb.clk) begin
    if (gadolinite_tb.dut.rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      recording = 1'b1;
    end
    if (recording) begin
      $fwrite(stream, "%0d %b %b %b %b %b %h %h\n", cycle, gadolinite_tb.dut.rst_n, gadolinite_tb.dut.in_ready,
              gadolinite_tb.dut.out_valid, gadolinite_tb.dut.out_kind, gadolinite_tb.dut.out_first,
              gadolinite_tb.dut.out_data, gadolinite_tb.dut.scan_out);
    end
    cycle++;
  end

  // The end line tells a finished run from one that stopped early.
  final begin
    $fwrite(stream, "end %0d\n", cycle);
    $fclose(stream);
  end

endmodule
