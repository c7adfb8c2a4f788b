// Error buffer of two halves, one sram_256x128 each.
module error_buffer
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic                 write_half,
  input  logic [BIN_BITS-1:0]  write_bin,
  input  logic [OUT_WIDTH-1:0] write_data,
  input  logic                 read_valid,
  input  logic                 read_half,
  input  logic [BIN_BITS-1:0]  read_bin,
  output logic [OUT_WIDTH-1:0] read_data     // three cycles after read_valid, held until the next read
);

  localparam int PAD_BITS = COEF_WIDTH - OUT_WIDTH;

  // HALF REQUESTS
  logic                  write_lower;
  logic                  write_upper;
  logic                  read_lower;
  logic                  read_upper;
  logic [COEF_WIDTH-1:0] write_word;

  assign write_lower = write_valid && !write_half;
  assign write_upper = write_valid && write_half;
  assign read_lower = read_valid && !read_half;
  assign read_upper = read_valid && read_half;
  assign write_word = {{PAD_BITS{1'b0}}, write_data};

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

  // The top keeps the half being filled apart from the half being read, so a
  // macro never gets a read and a write in one cycle.
  one_access_per_half: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(write_valid && read_valid && (write_half == read_half))
  ) else $error("error buffer half written and read in the same cycle");
`endif

  // MACROS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COEF_WIDTH-1:0] lower_data;         // bits above OUT_WIDTH are written as zero
  logic [COEF_WIDTH-1:0] upper_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x128 u_half0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(write_lower || read_lower),
    .write(write_lower),
    .address(write_lower ? write_bin : read_bin),
    .write_data(write_word),
    .read_data(lower_data)
  );

  sram_256x128 u_half1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(write_upper || read_upper),
    .write(write_upper),
    .address(write_upper ? write_bin : read_bin),
    .write_data(write_word),
    .read_data(upper_data)
  );

  // READ HALF SELECT
  logic [2:1] read_pending;
  logic [2:1] read_half_delay;
  logic       read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[1], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_half_delay <= {read_half_delay[1], read_half};
    if (read_pending[2]) begin
      read_select <= read_half_delay[2];
    end
  end

  assign read_data = read_select ? upper_data[OUT_WIDTH-1:0] : lower_data[OUT_WIDTH-1:0];

endmodule
