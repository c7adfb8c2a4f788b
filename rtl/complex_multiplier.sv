// Registered products of one complex lane, three real multipliers.
module complex_multiplier (
  input  logic               clk,
  input  logic [19:0]        coefficient,        // Q in [19:10], I in [9:0]
  input  logic signed [7:0]  sample_real,        // xr
  input  logic signed [8:0]  sample_sum,         // xr + xi
  input  logic signed [8:0]  sample_difference,  // xi - xr
  output logic signed [18:0] common,             // xr (wr + wi)
  output logic signed [18:0] real_term,          // wi (xr + xi), real part is common - real_term
  output logic signed [17:0] imag_term           // wr (xi - xr), imaginary part is common + imag_term
);

  logic signed [9:0]  wr;
  logic signed [9:0]  wi;
  logic signed [10:0] weight_sum;

  assign wr = coefficient[9:0];
  assign wi = coefficient[19:10];
  assign weight_sum = 11'(wr) + 11'(wi);

  // common and real_term reach 2^17 at -128 (-1024) and -512 (-256), so they need 19 bits.
  always_ff @(posedge clk) begin
    common <= 19'(sample_real) * 19'(weight_sum);
    real_term <= 19'(wi) * 19'(sample_sum);
    imag_term <= 18'(wr) * 18'(sample_difference);
  end

endmodule
