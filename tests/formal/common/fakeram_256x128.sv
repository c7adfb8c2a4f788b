// Proof model of the 256x128 macro with its contents left open.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // A read returns any word. The miter hands the mutated copy the original's word and checks that both copies
  // drive the same pins, so the contents need not be modelled.
  logic [127:0] read_word;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_word;
    end
  end

endmodule
