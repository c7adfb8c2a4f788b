// Coefficient read responses of one slice, held until their slot on the result chain.
module slice_response
  import gadolinite_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_here,       // configuration beat register
  input  logic [1:0]        cfg_op,
  input  logic [1:0]        cfg_part,
  input  logic [7:0]        cfg_bin,
  input  logic [1:0]        cfg_slice,      // header bits [13:12]

  input  logic [3:0][127:0] coefficient,

  output logic              response_valid,
  output logic [95:0]       response_data
);

  // BEAT PIPELINE
  logic [10:6]      header;
  logic [9:6]       second;
  logic [9:6][11:0] header_info;        // slice, partition, bin

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= '0;
      second <= '0;
    end else begin
      header <= {header[9:6], cfg_here && (cfg_op == BEAT_READ)};
      second <= {second[8:6], cfg_here && (cfg_op == BEAT_READ_SECOND)};
    end
  end

  always_ff @(posedge clk) begin
    header_info <= {header_info[8:6], cfg_slice, cfg_part, cfg_bin};
  end

  // READ WORD HOLD
  // A bin in the next input cycle replaces the read data of partitions 0 and 1 one cycle after
  // it arrives, so it is taken a cycle earlier than that of partitions 2 and 3. The word stays
  // until the next header.
  logic         hold_early;
  logic         hold_late;
  logic [11:0]  hold_info;
  logic         hold_clk;
  logic [127:0] hold_word_q;
  logic [11:0]  hold_info_q;

  assign hold_early = header[8] && !header_info[8][9];
  assign hold_late = header[9] && header_info[9][9];
  assign hold_info = hold_late ? header_info[9] : header_info[8];

  clock_gate u_hold_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hold_early || hold_late),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word_q <= coefficient[hold_info[9:8]];
    hold_info_q <= hold_info;
  end

  // RESPONSE PIPELINE
  // The upper half leaves the hold at stage 10 of the second beat, before a following
  // header can reload the hold. The lower half leaves at stage 11 of the header.
  logic [13:10]       word_valid;
  logic [13:10]       word_index;
  logic [13:10][11:0] word_info;
  logic [13:10][63:0] word_data;
  logic               word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[12], word_valid[11], header[10] || word_valid[10], second[9]};
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(second[9] || header[10] || (word_valid[12:10] != '0)),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index[10] <= 1'b1;
    word_info[10] <= hold_info_q;
    word_data[10] <= hold_word_q[127:64];
    if (header[10]) begin
      word_index[11] <= 1'b0;
      word_info[11] <= hold_info_q;
      word_data[11] <= hold_word_q[63:0];
    end else begin
      word_index[11] <= word_index[10];
      word_info[11] <= word_info[10];
      word_data[11] <= word_data[10];
    end
    word_index[13:12] <= word_index[12:11];
    word_info[13:12] <= word_info[12:11];
    word_data[13:12] <= word_data[12:11];
  end

  assign response_valid = word_valid[13];
  assign response_data = {OP_COEF_READ, 3'b000, word_index[13], word_info[13], 12'h000, word_data[13]};

endmodule
