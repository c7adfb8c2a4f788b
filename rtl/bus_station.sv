// One register stage of a bus crossing a strip or channel.
module bus_station #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0,     // clear to zero in reset
  parameter bit GATED = 1'b0      // load through a clock gate
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic station_clk;
  logic station_load;

  // CLOCK
  if (GATED) begin : g_gated
    clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(station_clk)
    );

    assign station_load = 1'b1;
  end else begin : g_plain
    assign station_clk = clk;
    assign station_load = load;
  end

  // REGISTER
  if (RESET) begin : g_reset
    always_ff @(posedge station_clk) begin
      if (!rst_n) begin
        data_out <= '0;
      end else if (station_load) begin
        data_out <= data_in;
      end
    end
  end else begin : g_no_reset
    always_ff @(posedge station_clk) begin
      if (station_load) begin
        data_out <= data_in;
      end
    end
  end

  // Without a gate or a reset these pins have no reader.
  logic unused_pins;
  assign unused_pins = rst_n ^ test_enable;

endmodule
