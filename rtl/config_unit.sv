// Configuration packets, registers, register-read responses and slice beats.
module config_unit
  import gadolinite_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                word_valid,
  input  logic                word_kind,
  input  logic [IN_WIDTH-1:0] word_data,
  input  logic [7:0]          passes,
  input  logic [7:0]          errdrop,

  output logic [3:0]          step,
  output logic [3:0]          leak,
  output logic [1:0]          active,
  output logic [2:0]          delay,
  output logic [1:0]          active_next,    // values after this cycle's write
  output logic [2:0]          delay_next,

  output logic                beat_load,      // the word pipeline carries a beat
  output logic                header_select,  // ... with the stored header as data
  output logic [IN_WIDTH-1:0] header_word,

  output logic                beat_valid,     // edge 3, data from the word pipeline
  output logic [1:0]          beat_op,
  output logic [1:0]          beat_hop,
  output logic [1:0]          beat_part,
  output logic [BIN_BITS-1:0] beat_bin,

  output logic                response_valid, // edge 17
  output logic [7:0]          response_address,
  output logic [7:0]          response_value
);

  localparam int RESPONSE_EDGE = LATENCY - 3;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_READ_SECOND,
    EXPECT_WRITE_LOW,
    EXPECT_WRITE_HIGH
  } packet_state_t;

  packet_state_t packet_state;
  logic          config_word;
  logic          header;
  logic [3:0]    operation;
  logic [7:0]    address;
  logic [31:0]   value;
  logic          register_write;
  logic          register_read;
  logic [7:0]    read_value;
  logic          header_load;
  logic          header_clk;

  // PACKET DECODE
  assign config_word = word_valid && word_kind;
  assign header = config_word && packet_state == EXPECT_HEADER;
  assign operation = word_data[63:60];
  assign address = word_data[55:48];
  assign value = word_data[31:0];
  assign register_write = header && operation == OP_REG_WRITE;
  assign register_read = header && operation == OP_REG_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_state <= EXPECT_HEADER;
    end else if (config_word) begin
      case (packet_state)
        EXPECT_HEADER: begin
          if (operation == OP_COEF_READ) begin
            packet_state <= EXPECT_READ_SECOND;
          end else if (operation == OP_COEF_WRITE) begin
            packet_state <= EXPECT_WRITE_LOW;
          end
        end
        EXPECT_WRITE_LOW: packet_state <= EXPECT_WRITE_HIGH;
        default: packet_state <= EXPECT_HEADER;
      endcase
    end
  end

  // HEADER
  assign header_load = header && (operation == OP_COEF_READ || operation == OP_COEF_WRITE);

  clock_gate u_header_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(header_load),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_word <= word_data;
  end

  // REGISTERS
  logic [3:0] step_next;
  logic [3:0] leak_next;

  always_comb begin
    step_next = step;
    leak_next = leak;
    active_next = active;
    delay_next = delay;
    if (register_write) begin
      case (address)
        REG_STEP: step_next = value[3:0];
        REG_LEAK: leak_next = value[3:0];
        REG_ACTIVE: active_next = value[1:0];
        REG_DELAY: begin
          if (value < 32'd2) begin
            delay_next = 3'd2;
          end else if (value > 32'd4) begin
            delay_next = 3'd4;
          end else begin
            delay_next = value[2:0];
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_RESET;
      leak <= LEAK_RESET;
      active <= ACTIVE_RESET;
      delay <= DELAY_RESET;
    end else begin
      step <= step_next;
      leak <= leak_next;
      active <= active_next;
      delay <= delay_next;
    end
  end

  always_comb begin
    case (address)
      REG_STEP: read_value = {4'b0, step};
      REG_LEAK: read_value = {4'b0, leak};
      REG_ACTIVE: read_value = {6'b0, active};
      REG_DELAY: read_value = {5'b0, delay};
      REG_PASSES: read_value = passes;
      REG_ERRDROP: read_value = errdrop;
      default: read_value = '0;
    endcase
  end

  // SLICE BEATS
  logic [1:0]          beat_op_next;
  logic [1:0]          beat_hop_next;
  logic [1:0]          beat_part_next;
  logic [BIN_BITS-1:0] beat_bin_next;
  logic [14:0]         beat_stage [1:2];

  assign header_select = config_word && packet_state == EXPECT_READ_SECOND;
  assign beat_load = (header && operation == OP_COEF_READ) || (config_word && packet_state != EXPECT_HEADER);

  always_comb begin
    case (packet_state)
      EXPECT_HEADER: beat_op_next = BEAT_READ;
      EXPECT_READ_SECOND: beat_op_next = BEAT_READ_SECOND;
      EXPECT_WRITE_LOW: beat_op_next = BEAT_WRITE_LOW;
      default: beat_op_next = BEAT_WRITE;
    endcase
  end

  assign beat_hop_next = header ? word_data[13:12] : header_word[13:12];
  assign beat_part_next = header ? word_data[9:8] : header_word[9:8];
  assign beat_bin_next = header ? word_data[7:0] : header_word[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stage[1] <= '0;
      beat_stage[2] <= '0;
      {beat_valid, beat_op, beat_hop, beat_part, beat_bin} <= '0;
    end else begin
      beat_stage[1] <= {beat_load, beat_op_next, beat_hop_next, beat_part_next, beat_bin_next};
      beat_stage[2] <= beat_stage[1];
      {beat_valid, beat_op, beat_hop, beat_part, beat_bin} <= beat_stage[2];
    end
  end

  // RESPONSES
  // A register-read response travels beside the slices and joins the result
  // chain at the east station, in the output slot of its header.
  logic [RESPONSE_EDGE:1] response_pending;
  logic [15:0]            response_stage [1:RESPONSE_EDGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_pending <= '0;
    end else begin
      response_pending <= {response_pending[RESPONSE_EDGE-1:1], register_read};
    end
  end

  always_ff @(posedge clk) begin
    response_stage[1] <= {address, read_value};
    for (int edge_index = 2; edge_index <= RESPONSE_EDGE; edge_index++) begin
      response_stage[edge_index] <= response_stage[edge_index - 1];
    end
  end

  assign response_valid = response_pending[RESPONSE_EDGE];
  assign {response_address, response_value} = response_stage[RESPONSE_EDGE];

endmodule
