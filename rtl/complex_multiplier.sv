// Registered partial products of one complex lane.
module complex_multiplier (
  input  logic               clk,
  input  logic [19:0]        coefficient,   // Q in [19:10], I in [9:0]
  input  logic [15:0]        sample_real,   // copy for the wr products: Q in [15:8], I in [7:0]
  input  logic [15:0]        sample_imag,   // copy for the wi products
  output logic signed [17:0] wr_xr,
  output logic signed [17:0] wi_xi,
  output logic signed [17:0] wr_xi,
  output logic signed [17:0] wi_xr
);

  logic signed [9:0] wr;
  logic signed [9:0] wi;
  logic signed [7:0] xr_for_wr;
  logic signed [7:0] xi_for_wr;
  logic signed [7:0] xr_for_wi;
  logic signed [7:0] xi_for_wi;

  assign wr = coefficient[9:0];
  assign wi = coefficient[19:10];
  assign xr_for_wr = sample_real[7:0];
  assign xi_for_wr = sample_real[15:8];
  assign xr_for_wi = sample_imag[7:0];
  assign xi_for_wi = sample_imag[15:8];

  always_ff @(posedge clk) begin
    wr_xr <= 18'(wr) * 18'(xr_for_wr);
    wi_xi <= 18'(wi) * 18'(xi_for_wi);
    wr_xi <= 18'(wr) * 18'(xi_for_wr);
    wi_xr <= 18'(wi) * 18'(xr_for_wi);
  end

endmodule
