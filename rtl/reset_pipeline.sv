// Registered synchronous reset for the top logic and every partition.
module reset_pipeline
  import gadolinite_pkg::*;
(
  input  logic              clk,
  input  logic              reset_sample,
  output logic              top_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              gradient_rst_n
);

  // Each destination has its own register, placed beside it, so synthesis
  // must keep the copies apart.
  always_ff @(posedge clk) begin
    top_rst_n <= reset_sample;
    slice_rst_n <= {SLICES{reset_sample}};
    gradient_rst_n <= reset_sample;
  end

endmodule
