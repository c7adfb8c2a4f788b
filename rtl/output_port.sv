// Output port registers beside the east pins.
module output_port
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chain_valid,
  input  logic                 chain_kind,
  input  logic                 chain_first,
  input  logic [OUT_WIDTH-1:0] chain_data,
  output logic                 out_valid,
  output logic                 out_kind,
  output logic                 out_first,
  output logic [OUT_WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_kind <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= chain_valid;
      out_kind <= chain_kind;
      out_first <= chain_first;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= chain_data;
  end

endmodule
