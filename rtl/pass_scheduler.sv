// Error-block bookkeeping in two tagged halves and the gradient pass decision.
module pass_scheduler
  import gadolinite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   bin_accept,
  input  logic                   bin_first,
  input  logic [BIN_BITS-1:0]    bin_index,

  input  logic [3:0]             step,
  input  logic [3:0]             leak,
  input  logic [2:0]             delay,
  input  logic [1:0]             active_next,    // register values of the next cycle
  input  logic [2:0]             delay_next,

  input  logic                   error_valid,
  input  logic                   error_first,
  input  logic [OUT_WIDTH-1:0]   error_data,

  output logic                   pass_bin,       // the bin updates a partition
  output logic [SLOTS-1:0]       feed_onehot,    // slot of X_n-p
  output logic [3:0]             pass_update,
  output logic [1:0]             pass_part,
  output logic [3:0]             pass_leak,

  output logic                   feed_valid,     // edge 1
  output logic [BIN_BITS-1:0]    feed_bin,
  output logic                   feed_half,
  output logic                   feed_pair,
  output logic [3:0]             feed_step,

  output logic                   err_write_valid, // edge 1
  output logic                   err_write_half,
  output logic [BIN_BITS-1:0]    err_write_bin,
  output logic [OUT_WIDTH-1:0]   err_write_data,

  output logic [7:0]             passes,
  output logic [7:0]             errdrop
);

  typedef enum logic [1:0] {
    HALF_EMPTY,
    HALF_FILLING,
    HALF_READY,
    HALF_READING
  } half_state_t;

  // BLOCK NUMBERS
  // Numbers wrap at 16. The current block starts at 15 so that the first
  // block after reset is block 0.
  logic                         started;
  logic [BLOCK_NUMBER_BITS-1:0] block_number;
  logic [BLOCK_NUMBER_BITS-1:0] next_block;
  logic [BLOCK_NUMBER_BITS-1:0] error_tag;         // b - 1
  logic [BLOCK_NUMBER_BITS-1:0] error_tag_previous; // b - 2
  logic [2:0]                   delay_latched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      block_number <= '1;
      next_block <= '0;
      error_tag <= BLOCK_NUMBER_BITS'(14);
      error_tag_previous <= BLOCK_NUMBER_BITS'(13);
      delay_latched <= DELAY_RESET;
    end else if (bin_first) begin
      started <= 1'b1;
      block_number <= next_block;
      next_block <= next_block + 1'b1;
      error_tag <= block_number;
      error_tag_previous <= error_tag;
      delay_latched <= delay;
    end
  end

  // HALVES
  half_state_t                  half_state [2];
  logic [BLOCK_NUMBER_BITS-1:0] half_tag [2];
  logic [SLOTS-1:0]             half_slot [2];    // slot of block n

  // PASS STATE
  logic                 pass_first;            // started at the current block
  logic                 pass_second;           // started at the block before
  logic                 pass_half_q;
  logic [1:0]           pass_part_q;
  logic [3:0]           pass_leak_q;
  logic [3:0]           pass_step_q;
  logic [SLOTS-1:0]     pass_slot_q;
  logic                 block_pass;
  logic                 block_pair;
  logic [1:0]           last_partition;

  // DECISIONS PREPARED A CYCLE AHEAD
  // Bin 0 reads these flags instead of comparing block numbers, so that the
  // delay-line requests that hang on the decision stay short. They are built
  // from the register values of the next cycle. Bins are two cycles apart and
  // a half is never ready a cycle after its tag is written, so block numbers,
  // tags and the rotation never change between a flag and its use.
  logic [1:0]                   due;           // n + D equals the next block
  logic [1:0]                   overdue;       // n + D is below the next block
  logic [1:0]                   upcoming_partition;
  logic [SLOTS-1:0]             upcoming_slot [2];
  logic                         second_on;     // the pass's partition is still below A
  logic [1:0]                   partition_ahead;

  assign partition_ahead = (last_partition >= active_next) ? 2'd0 : last_partition + 1'b1;

  // Both flags are formed for every legal D, and the next D only selects,
  // because a register write reaches delay_next late in the cycle.
  logic [BLOCK_NUMBER_BITS-1:0] distance_by_delay [2][3];
  logic [2:0]                   due_by_delay [2];
  logic [2:0]                   overdue_by_delay [2];
  logic [1:0]                   due_next;
  logic [1:0]                   overdue_next;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int option = 0; option < 3; option++) begin
        distance_by_delay[half][option] = half_tag[half] + BLOCK_NUMBER_BITS'(option + 2) - next_block;
        due_by_delay[half][option] = distance_by_delay[half][option] == '0;
        overdue_by_delay[half][option] = distance_by_delay[half][option][BLOCK_NUMBER_BITS-1];
      end
      case (delay_next)
        3'd2: begin
          due_next[half] = due_by_delay[half][0];
          overdue_next[half] = overdue_by_delay[half][0];
        end
        3'd3: begin
          due_next[half] = due_by_delay[half][1];
          overdue_next[half] = overdue_by_delay[half][1];
        end
        default: begin
          due_next[half] = due_by_delay[half][2];
          overdue_next[half] = overdue_by_delay[half][2];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      due[half] <= due_next[half];
      overdue[half] <= overdue_next[half];
      case (partition_ahead)
        2'd0: upcoming_slot[half] <= half_slot[half];
        2'd1: upcoming_slot[half] <= {half_slot[half][0], half_slot[half][SLOTS-1:1]};
        2'd2: upcoming_slot[half] <= {half_slot[half][1:0], half_slot[half][SLOTS-1:2]};
        default: upcoming_slot[half] <= {half_slot[half][2:0], half_slot[half][SLOTS-1:3]};
      endcase
    end
    upcoming_partition <= partition_ahead;
    second_on <= pass_first && pass_part_q <= active_next;
  end

  // PASS DECISION AT BIN 0
  logic [1:0]           due_now;
  logic [1:0]           overdue_now;
  logic                 start;
  logic                 start_half;
  logic                 take_start;
  logic                 pass_pair;
  logic                 pass_half;
  logic [3:0]           pass_step;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      due_now[half] = half_state[half] == HALF_READY && due[half];
      overdue_now[half] = half_state[half] == HALF_READY && overdue[half];
    end
  end

  assign start = bin_first && !pass_first && (|due_now);
  assign start_half = !due_now[0];

  assign take_start = bin_first && start;
  assign pass_bin = bin_accept && (bin_first ? (start || second_on) : block_pass);
  assign pass_pair = bin_first ? !start : block_pair;
  assign feed_onehot = take_start ? upcoming_slot[start_half] : pass_slot_q;
  assign pass_part = take_start ? upcoming_partition : pass_part_q;
  assign pass_leak = take_start ? leak : pass_leak_q;
  assign pass_step = take_start ? step : pass_step_q;
  assign pass_half = take_start ? start_half : pass_half_q;
  assign pass_update = !pass_bin ? 4'b0000 : (pass_pair ? 4'b1100 : 4'b0011);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
      pass_second <= 1'b0;
      block_pass <= 1'b0;
      block_pair <= 1'b0;
      last_partition <= 2'd3;
      passes <= '0;
    end else if (bin_first) begin
      pass_first <= start;
      pass_second <= pass_first;
      block_pass <= start || second_on;
      block_pair <= !start;
      if (start) begin
        last_partition <= upcoming_partition;
        passes <= passes + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_half_q <= 1'b0;
      pass_part_q <= '0;
      pass_leak_q <= '0;
      pass_step_q <= '0;
      pass_slot_q <= '0;
    end else if (take_start) begin
      pass_half_q <= start_half;
      pass_part_q <= upcoming_partition;
      pass_leak_q <= leak;
      pass_step_q <= step;
      pass_slot_q <= upcoming_slot[start_half];
    end
  end

  // ERROR BLOCKS
  logic                 error_open;            // words of an accepted block expected
  logic                 error_half;
  logic [BIN_BITS-1:0]  error_count;
  logic                 first_word;
  logic                 next_word;
  logic                 error_last;
  logic [1:0]           taken_by_half;
  logic                 taken;
  logic [1:0]           free;
  logic                 error_accept;
  logic                 error_drop;
  logic                 error_choice;
  logic [BLOCK_NUMBER_BITS-1:0] completion_distance;
  logic                         completion_later;

  assign first_word = error_valid && error_first && started;
  assign next_word = error_valid && !error_first && error_open;
  assign error_last = next_word && (&error_count);

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      taken_by_half[half] = half_state[half] == HALF_READY
          && (half_tag[half] == error_tag || half_tag[half] == error_tag_previous);
      free[half] = half_state[half] == HALF_EMPTY || half_state[half] == HALF_FILLING;
    end
  end

  // A pass that started at the current block covers n + D only when D is 2.
  assign taken = (pass_first && delay_latched == 3'd2) || (|taken_by_half);
  assign error_accept = first_word && !taken && (|free);
  assign error_drop = first_word && !error_accept;
  assign error_choice = !free[0];

  // Every decision reads the state at the start of the cycle, so a bin 0 in
  // the same cycle as the last error word is not yet the current block.
  assign completion_distance = half_tag[error_half] + BLOCK_NUMBER_BITS'(delay_latched) - block_number;
  assign completion_later = !completion_distance[BLOCK_NUMBER_BITS-1] && (|completion_distance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_open <= 1'b0;
      error_half <= 1'b0;
      error_count <= '0;
      errdrop <= '0;
    end else begin
      if (error_valid && error_first) begin
        error_open <= error_accept;
        error_count <= BIN_BITS'(1);
      end else if (next_word) begin
        error_open <= !error_last;
        error_count <= error_count + 1'b1;
      end
      if (error_accept) begin
        error_half <= error_choice;
      end
      if (error_drop) begin
        errdrop <= errdrop + 1'b1;
      end
    end
  end

  // HALF STATES
  // Bin 0 moves only ready and reading halves, the error port only empty and
  // filling ones, so both can act in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_state[0] <= HALF_EMPTY;
      half_state[1] <= HALF_EMPTY;
    end else begin
      for (int half = 0; half < 2; half++) begin
        case (half_state[half])
          HALF_EMPTY: begin
            if (error_accept && error_choice == half[0]) begin
              half_state[half] <= HALF_FILLING;
            end
          end
          HALF_FILLING: begin
            if (first_word) begin
              half_state[half] <= (error_accept && error_choice == half[0]) ? HALF_FILLING : HALF_EMPTY;
            end else if (error_last) begin
              half_state[half] <= completion_later ? HALF_READY : HALF_EMPTY;
            end
          end
          HALF_READY: begin
            if (bin_first && (overdue_now[half] || due_now[half])) begin
              half_state[half] <= (start && start_half == half[0]) ? HALF_READING : HALF_EMPTY;
            end
          end
          default: begin
            if (bin_first && pass_second && pass_half_q == half[0]) begin
              half_state[half] <= HALF_EMPTY;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!rst_n) begin
        half_tag[half] <= '0;
        half_slot[half] <= '0;
      end else if (error_accept && error_choice == half[0]) begin
        half_tag[half] <= error_tag;
        half_slot[half] <= SLOTS'(1) << error_tag[2:0];
      end
    end
  end

  // FEED CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_bin <= '0;
      feed_half <= 1'b0;
      feed_pair <= 1'b0;
      feed_step <= '0;
    end else begin
      feed_valid <= pass_bin;
      feed_bin <= bin_index;
      feed_half <= pass_half;
      feed_pair <= pass_pair;
      feed_step <= pass_step;
    end
  end

  // ERROR WRITE
  logic error_write;
  logic error_data_clk;

  assign error_write = error_accept || next_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_write_valid <= 1'b0;
      err_write_half <= 1'b0;
      err_write_bin <= '0;
    end else begin
      err_write_valid <= error_write;
      err_write_half <= error_accept ? error_choice : error_half;
      err_write_bin <= error_accept ? '0 : error_count;
    end
  end

  clock_gate u_error_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(error_write),
    .test_enable(test_enable),
    .gated_clk(error_data_clk)
  );

  always_ff @(posedge error_data_clk) begin
    err_write_data <= error_data;
  end

endmodule
