// Error buffer against a mutated copy, compared once a read has returned.
module miter
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_valid,
  input  logic                 write_half,
  input  logic [BIN_BITS-1:0]  write_bin,
  input  logic [OUT_WIDTH-1:0] write_data,
  input  logic                 read_valid,
  input  logic                 read_half,
  input  logic [BIN_BITS-1:0]  read_bin
);

  // COPIES
  logic [OUT_WIDTH-1:0] original_data;
  logic [OUT_WIDTH-1:0] mutant_data;

  error_buffer original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bin(write_bin),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_bin(read_bin),
    .read_data(original_data)
  );

  error_buffer_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_half(write_half),
    .write_bin(write_bin),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_half(read_half),
    .read_bin(read_bin),
    .read_data(mutant_data)
  );

  // INPUT RULES
  // The run starts with a reset of eight cycles, and the top never writes the half that a pass reads.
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
    assume (!(read_valid && write_valid && (read_half == write_half)));
  end

  // READ DATA
  // The read data is held from three cycles after a read until the next read returns, and a pass takes it in
  // the third and fourth cycle. It holds no word before the first read or after a reset.
  logic [3:1] read_stage;
  logic       returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      returned <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:1], read_valid};
      if (read_stage[3]) begin
        returned <= 1'b1;
      end
    end
  end

  always_comb begin
    if (started && returned) begin
      assert (mutant_data == original_data);
    end
  end

  // MACROS
  // The mutated copy reads the same free word as the original.
  assign mutant.u_half0.u_macro.read_word = original.u_half0.u_macro.read_word;
  assign mutant.u_half1.u_macro.read_word = original.u_half1.u_macro.read_word;

  macro_pair u_lower (
    .check(started),
    .original_ce(original.u_half0.u_macro.ce_in),
    .original_we(original.u_half0.u_macro.we_in),
    .original_address(original.u_half0.u_macro.addr_in),
    .original_data(original.u_half0.u_macro.wd_in),
    .mutant_ce(mutant.u_half0.u_macro.ce_in),
    .mutant_we(mutant.u_half0.u_macro.we_in),
    .mutant_address(mutant.u_half0.u_macro.addr_in),
    .mutant_data(mutant.u_half0.u_macro.wd_in)
  );

  macro_pair u_upper (
    .check(started),
    .original_ce(original.u_half1.u_macro.ce_in),
    .original_we(original.u_half1.u_macro.we_in),
    .original_address(original.u_half1.u_macro.addr_in),
    .original_data(original.u_half1.u_macro.wd_in),
    .mutant_ce(mutant.u_half1.u_macro.ce_in),
    .mutant_we(mutant.u_half1.u_macro.we_in),
    .mutant_address(mutant.u_half1.u_macro.addr_in),
    .mutant_data(mutant.u_half1.u_macro.wd_in)
  );

endmodule
