// Coefficient and error memory of 256 words by 128 bits with registered inputs and read data.
module sram_256x128 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,      // access in the next cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data     // two edges after the request is registered
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [127:0] write_data_q;
  logic        read_pending;
  logic [127:0] macro_data;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      request_q <= request;
      write_q <= write;
    end
  end

  // The address register sits behind a gate, so the request, which is decided late
  // and far from the macro, drives one gate instead of every register's load enable.
  logic input_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    address_q <= address;
  end

  // Write data is loaded for writes alone, since reads outnumber writes several times.
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request && write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // MACRO
  // The macro's model charges its clock pin on every edge, whether or not it is enabled, so its clock
  // runs only in the cycles of an access.
  logic macro_clk;

  clock_gate u_macro_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_q),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(request_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(macro_data)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request_q && !write_q;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
