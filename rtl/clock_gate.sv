// Integrated clock gate that stays open while reset is asserted.
module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A synchronous reset must reach the flops behind the gate, so reset opens it.
  logic open;
  assign open = enable || !rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
