// Behavioural model of the kit's integrated clock gate for the project's own simulations.
module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic latched;

  always_latch begin
    if (!CLK) begin
      latched = ENA || SE;
    end
  end

  assign GCLK = CLK && latched;

endmodule
