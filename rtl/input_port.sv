// Input, error and reset port registers with the ready flag.
module input_port
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,          // the pin
  input  logic                 top_rst_n,      // from the reset pipeline

  input  logic                 in_valid,
  input  logic                 in_kind,
  input  logic                 in_first,
  input  logic [IN_WIDTH-1:0]  in_data,
  output logic                 in_ready,

  input  logic                 err_valid,
  input  logic                 err_first,
  input  logic [OUT_WIDTH-1:0] err_data,

  output logic                 reset_sample,
  output logic                 word_valid,
  output logic                 word_kind,
  output logic                 word_first,
  output logic [IN_WIDTH-1:0]  word_data,
  output logic                 error_valid,
  output logic                 error_first,
  output logic [OUT_WIDTH-1:0] error_data
);

  localparam int COUNT_BITS = $clog2(CLEAR_CYCLES);

  // The flag is set at the count that makes in_ready rise CLEAR_CYCLES after
  // rst_n, counting the port register and the reset pipeline register.
  localparam logic [COUNT_BITS-1:0] READY_COUNT = COUNT_BITS'(CLEAR_CYCLES - 3);

  logic                  ready_flag;
  logic                  word_ready;     // copy of ready_flag beside the input port registers
  logic                  error_ready;    // copy beside the error port registers
  logic [COUNT_BITS-1:0] clear_count;

  // READY
  // in_ready is a port-to-port path from rst_n, so its gate drives the pin alone; the port
  // registers take their own copies of the flag.
  assign in_ready = ready_flag && rst_n;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      clear_count <= '0;
      ready_flag <= 1'b0;
      word_ready <= 1'b0;
      error_ready <= 1'b0;
    end else if (!ready_flag) begin
      clear_count <= clear_count + 1'b1;
      ready_flag <= clear_count == READY_COUNT;
      word_ready <= clear_count == READY_COUNT;
      error_ready <= clear_count == READY_COUNT;
    end
  end

  // PORT REGISTERS
  // The valid flags need no reset because in_ready is low while rst_n is low.
  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
    word_valid <= in_valid && word_ready && rst_n;
    word_kind <= in_kind;
    word_first <= in_first;
    word_data <= in_data;
    error_valid <= err_valid && error_ready && rst_n;
    error_first <= err_first;
    error_data <= err_data;
  end

endmodule
