// Bin and block counting of accepted spectrum words.
module top_block_counter
  import gadolinite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                word_valid,
  input  logic                word_kind,
  input  logic                word_first,
  input  logic [1:0]          active_register,

  output logic                bin_accept,
  output logic                bin_first,
  output logic                bin_last,       // bin 255, the block is complete
  output logic [BIN_BITS-1:0] bin_index,
  output logic [SLOTS-1:0]    slot_onehot,    // delay-line slot of the block
  output logic [1:0]          bin_active      // A - 1 of the block
);

  logic                spectrum_word;
  logic                block_open;            // bins up to 255 still expected
  logic [BIN_BITS-1:0] bin_count;
  logic [SLOTS-1:0]    current_slot;
  logic [SLOTS-1:0]    next_slot;
  logic [1:0]          active_latched;

  // DECODE
  assign spectrum_word = word_valid && !word_kind;
  assign bin_first = spectrum_word && word_first;
  assign bin_accept = bin_first || (spectrum_word && block_open);
  assign bin_index = word_first ? '0 : bin_count;
  assign bin_last = bin_accept && !word_first && (&bin_count);
  assign next_slot = {current_slot[SLOTS-2:0], current_slot[SLOTS-1]};
  assign slot_onehot = word_first ? next_slot : current_slot;
  assign bin_active = word_first ? active_register : active_latched;

  // COUNTERS
  // The slot starts at 7 so that block 0 after reset lands in slot 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      bin_count <= '0;
      current_slot <= {1'b1, {(SLOTS - 1){1'b0}}};
      active_latched <= ACTIVE_RESET;
    end else begin
      if (bin_accept) begin
        block_open <= !bin_last;
        bin_count <= bin_index + 1'b1;
      end
      if (bin_first) begin
        current_slot <= next_slot;
        active_latched <= active_register;
      end
    end
  end

endmodule
