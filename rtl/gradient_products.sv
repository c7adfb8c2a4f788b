// Four complex multipliers that form one slice's increment word per cycle.
module gradient_products
  import gadolinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,          // first slice of a bin enters stage 1
  input  logic                  pair,
  input  logic [3:0]            step,           // read with start
  input  logic [OUT_WIDTH-1:0]  error,          // error, spectrum and pair held for two cycles from start
  input  logic [IN_WIDTH-1:0]   spectrum,
  output logic [COEF_WIDTH-1:0] increment       // first slice three cycles after start, second one cycle later
);

  localparam int INPUTS = IN_WIDTH / (2 * X_BITS);
  localparam int COMMON_BITS = Y_BITS + X_BITS + 1;   // xr (er + ei) and er (xr + xi) reach 2^19
  localparam int TERM_BITS = Y_BITS + X_BITS;         // ei (xi - xr)
  localparam int SUM_BITS = Y_BITS + X_BITS + 1;
  localparam logic [W_BITS-1:0] INCREMENT_MAX = {1'b0, {(W_BITS - 1){1'b1}}};
  localparam logic [W_BITS-1:0] INCREMENT_MIN = {1'b1, {(W_BITS - 1){1'b0}}};

  // STAGE CONTROL
  logic [3:1] start_delay;
  logic [3:0] step_round;
  logic [3:0] step_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:1], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step_round <= step;
    end
    if (start_delay[1]) begin
      step_shift <= step_round;
    end
  end

  // CLOCK GATES
  logic product_clk;
  logic sum_clk;
  logic word_clk;

  clock_gate u_gate_product (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start || start_delay[1]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  clock_gate u_gate_sum (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start_delay[1] || start_delay[2]),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  clock_gate u_gate_word (
    .clk(clk),
    .rst_n(rst_n),
    .enable(start_delay[2] || start_delay[3]),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // CHANNEL SELECT
  logic [2*Y_BITS-1:0]      error_channel [SLICES];
  logic [1:0]               channel;
  logic signed [Y_BITS-1:0] error_real;
  logic signed [Y_BITS-1:0] error_imag;

  for (genvar c = 0; c < SLICES; c++) begin : g_channel
    assign error_channel[c] = error[2*Y_BITS*c +: 2*Y_BITS];
  end

  assign channel = {pair, start_delay[1]};
  assign error_real = error_channel[channel][Y_BITS-1:0];
  assign error_imag = error_channel[channel][2*Y_BITS-1:Y_BITS];

  // ROUNDING
  logic signed [SUM_BITS-1:0] round;

  assign round = (SUM_BITS'(1) << step_round) >> 1;

  // ERROR PRE-ADDITION
  logic signed [Y_BITS:0] error_sum;

  assign error_sum = (Y_BITS + 1)'(error_real) + (Y_BITS + 1)'(error_imag);

  // Step shift and saturation
  function automatic logic [W_BITS-1:0] scale(
    input logic signed [SUM_BITS-1:0] sum,
    input logic [3:0]                 shift
  );
    logic signed [SUM_BITS-1:0] shifted;
    shifted = sum >>> shift;
    if (shifted[SUM_BITS-1:W_BITS-1] == {(SUM_BITS - W_BITS + 1){shifted[SUM_BITS-1]}}) begin
      return shifted[W_BITS-1:0];
    end
    return shifted[SUM_BITS-1] ? INCREMENT_MIN : INCREMENT_MAX;
  endfunction

  // MULTIPLIERS
  // E conj(X) with three real products: the real part is common + imag_term and the imaginary part
  // common - real_term. Both parts fit SUM_BITS exactly.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    logic signed [X_BITS-1:0]      x_real;
    logic signed [X_BITS-1:0]      x_imag;
    logic signed [X_BITS:0]        x_sum;         // xr + xi
    logic signed [X_BITS:0]        x_difference;  // xi - xr
    logic signed [COMMON_BITS-1:0] common;        // xr (er + ei)
    logic signed [COMMON_BITS-1:0] real_term;     // er (xr + xi)
    logic signed [TERM_BITS-1:0]   imag_term;     // ei (xi - xr)
    logic signed [SUM_BITS-1:0]    real_sum;
    logic signed [SUM_BITS-1:0]    imag_sum;
    logic [W_BITS-1:0]             increment_real;
    logic [W_BITS-1:0]             increment_imag;

    assign x_real = spectrum[2*X_BITS*i +: X_BITS];
    assign x_imag = spectrum[2*X_BITS*i + X_BITS +: X_BITS];
    assign x_sum = (X_BITS + 1)'(x_real) + (X_BITS + 1)'(x_imag);
    assign x_difference = (X_BITS + 1)'(x_imag) - (X_BITS + 1)'(x_real);

    always_ff @(posedge product_clk) begin
      common <= COMMON_BITS'(x_real) * COMMON_BITS'(error_sum);
      real_term <= COMMON_BITS'(error_real) * COMMON_BITS'(x_sum);
      imag_term <= TERM_BITS'(error_imag) * TERM_BITS'(x_difference);
    end

    always_ff @(posedge sum_clk) begin
      real_sum <= SUM_BITS'(common) + SUM_BITS'(imag_term) + round;
      imag_sum <= SUM_BITS'(common) - SUM_BITS'(real_term) + round;
    end

    always_ff @(posedge word_clk) begin
      increment_real <= scale(real_sum, step_shift);
      increment_imag <= scale(imag_sum, step_shift);
    end

    assign increment[2*W_BITS*i +: 2*W_BITS] = {increment_imag, increment_real};
  end

endmodule
