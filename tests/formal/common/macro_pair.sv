// Pins of one macro in the original and the mutated copy.
module macro_pair (
  input  logic         check,
  input  logic         original_ce,
  input  logic         original_we,
  input  logic [7:0]   original_address,
  input  logic [127:0] original_data,
  input  logic         mutant_ce,
  input  logic         mutant_we,
  input  logic [7:0]   mutant_address,
  input  logic [127:0] mutant_data
);

  // The copies share every read word, which holds only while they drive the same pins.
  always_comb begin
    if (check) begin
      assert (mutant_ce == original_ce);
      if (original_ce) begin
        assert (mutant_we == original_we);
        assert (mutant_address == original_address);
      end
      if (original_ce && original_we) begin
        assert (mutant_data == original_data);
      end
    end
  end

endmodule
