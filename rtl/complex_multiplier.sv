// Registered partial products of one complex lane.
module complex_multiplier (
  input  logic               clk,
  input  logic [19:0]        coefficient,   // Q in [19:10], I in [9:0]
  input  logic [15:0]        sample,        // Q in [15:8], I in [7:0]
  output logic signed [17:0] wr_xr,
  output logic signed [17:0] wi_xi,
  output logic signed [17:0] wr_xi,
  output logic signed [17:0] wi_xr
);

  logic signed [9:0] wr;
  logic signed [9:0] wi;
  logic signed [7:0] xr;
  logic signed [7:0] xi;

  assign wr = coefficient[9:0];
  assign wi = coefficient[19:10];
  assign xr = sample[7:0];
  assign xi = sample[15:8];

  always_ff @(posedge clk) begin
    wr_xr <= 18'(wr) * 18'(xr);
    wi_xi <= 18'(wi) * 18'(xi);
    wr_xi <= 18'(wr) * 18'(xi);
    wi_xr <= 18'(wi) * 18'(xr);
  end

endmodule
