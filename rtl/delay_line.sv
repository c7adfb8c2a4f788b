// Delay line of eight spectra with slot marks, the spectra broadcast and the gradient feed.
module delay_line
  import gadolinite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  bin_accept,
  input  logic                  bin_first,
  input  logic                  bin_last,
  input  logic [BIN_BITS-1:0]   bin_index,
  input  logic [SLOTS-1:0]      slot_onehot,
  input  logic [1:0]            bin_active,
  input  logic                  pass_bin,
  input  logic [SLOTS-1:0]      feed_onehot,
  input  logic [3:0]            pass_update,
  input  logic [1:0]            pass_part,
  input  logic [3:0]            pass_leak,
  input  logic [IN_WIDTH-1:0]   data_edge1,
  input  logic [IN_WIDTH-1:0]   data_edge3,

  output logic                  spec_valid,      // edge 3
  output logic                  spec_first,
  output logic [BIN_BITS-1:0]   spec_bin,
  output logic [3:0]            spec_update,
  output logic [1:0]            spec_part,
  output logic [3:0]            spec_leak,
  output logic [1:0]            spec_active,
  output logic                  spec_data_loaded,
  output logic [COEF_WIDTH-1:0] spec_data,       // edge 4 phase A, edge 5 phase B
  output logic                  feed_loaded,
  output logic [IN_WIDTH-1:0]   feed_data        // edge 4
);

  localparam int CONTROL_WIDTH = 22;

  // Slot of the spectrum that is age blocks older than the one in slot.
  function automatic logic [SLOTS-1:0] older(input logic [SLOTS-1:0] slot, input int age);
    logic [SLOTS-1:0] result;
    for (int index = 0; index < SLOTS; index++) begin
      result[index] = slot[(index + age) % SLOTS];
    end
    return result;
  endfunction

  // SLOT MARKS
  // A slot is marked when its block is complete. At bin 0 the mark of the
  // slot being overwritten moves to old_mark, which serves the age-8 reads.
  logic [SLOTS-1:0] marks;
  logic             old_mark;
  logic [SLOTS-1:0] read_marks;

  assign read_marks = marks | (slot_onehot & {SLOTS{old_mark && !bin_first}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
      old_mark <= 1'b0;
    end else if (bin_first) begin
      old_mark <= |(marks & slot_onehot);
      marks <= marks & ~slot_onehot;
    end else if (bin_last) begin
      marks <= marks | slot_onehot;
    end
  end

  // READ SELECTION
  // Empty slots and inactive partitions are not read, and their select stays
  // zero, so that the data reads as zero.
  logic [3:1]       partition_on;
  logic [SLOTS-1:0] select_age1;
  logic [SLOTS-1:0] select_age2;
  logic [SLOTS-1:0] select_age3;
  logic [SLOTS-1:0] select_feed;
  logic [SLOTS-1:0] write_slot;

  assign partition_on[1] = bin_accept && bin_active != 2'd0;
  assign partition_on[2] = bin_accept && bin_active[1];
  assign partition_on[3] = bin_accept && bin_active == 2'd3;
  assign select_age1 = older(slot_onehot, 1) & read_marks & {SLOTS{partition_on[1]}};
  assign select_age2 = older(slot_onehot, 2) & read_marks & {SLOTS{partition_on[2]}};
  assign select_age3 = older(slot_onehot, 3) & read_marks & {SLOTS{partition_on[3]}};
  assign select_feed = feed_onehot & read_marks & {SLOTS{pass_bin}};
  assign write_slot = slot_onehot & {SLOTS{bin_accept}};

  // PIPELINE
  logic [CONTROL_WIDTH-1:0] control_next;
  logic [CONTROL_WIDTH-1:0] control_stage [1:2];
  logic [SLOTS-1:0]         age1_stage [1:3];
  logic [SLOTS-1:0]         feed_stage [1:3];
  logic [SLOTS-1:0]         age2_stage [1:4];
  logic [SLOTS-1:0]         age3_stage [1:4];
  logic [3:1]               feed_read;
  logic                     phase_b;
  logic [SLOTS-1:0]         write_edge1;
  logic [BIN_BITS-1:0]      bin_edge1;

  assign control_next = {bin_accept, bin_first, bin_index, pass_update, pass_part, pass_leak, bin_active};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_stage[1] <= '0;
      control_stage[2] <= '0;
      {spec_valid, spec_first, spec_bin, spec_update, spec_part, spec_leak, spec_active} <= '0;
      feed_read <= '0;
      phase_b <= 1'b0;
      write_edge1 <= '0;
      for (int edge_index = 1; edge_index <= 3; edge_index++) begin
        age1_stage[edge_index] <= '0;
        feed_stage[edge_index] <= '0;
      end
      for (int edge_index = 1; edge_index <= 4; edge_index++) begin
        age2_stage[edge_index] <= '0;
        age3_stage[edge_index] <= '0;
      end
    end else begin
      control_stage[1] <= control_next;
      control_stage[2] <= control_stage[1];
      {spec_valid, spec_first, spec_bin, spec_update, spec_part, spec_leak, spec_active} <= control_stage[2];
      feed_read <= {feed_read[2:1], pass_bin};
      phase_b <= spec_valid;
      write_edge1 <= write_slot;
      age1_stage[1] <= select_age1;
      feed_stage[1] <= select_feed;
      age2_stage[1] <= select_age2;
      age3_stage[1] <= select_age3;
      for (int edge_index = 2; edge_index <= 3; edge_index++) begin
        age1_stage[edge_index] <= age1_stage[edge_index - 1];
        feed_stage[edge_index] <= feed_stage[edge_index - 1];
      end
      for (int edge_index = 2; edge_index <= 4; edge_index++) begin
        age2_stage[edge_index] <= age2_stage[edge_index - 1];
        age3_stage[edge_index] <= age3_stage[edge_index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_accept) begin
      bin_edge1 <= bin_index;
    end
  end

  // MACROS
  // Phase A (filter age 1 and the feed) is requested in the decode cycle and
  // phase B (ages 2 and 3 and the write) one cycle later, and the two never
  // share a cycle because bins are two cycles apart.
  logic [SLOTS-1:0]    request;
  logic [SLOTS-1:0]    write;
  logic [BIN_BITS-1:0] address;
  logic [IN_WIDTH-1:0] read_data [SLOTS];

  assign request = select_age1 | select_feed | age2_stage[1] | age3_stage[1] | write_edge1;
  assign write = write_edge1;
  assign address = bin_accept ? bin_index : bin_edge1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    sram_256x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(test_enable),
      .request(request[slot]),
      .write(write[slot]),
      .address(address),
      .write_data(data_edge1),
      .read_data(read_data[slot])
    );
  end

`ifndef SYNTHESIS
  // The check waits for the first reset, so that a random start state does not trip it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_one_access
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        $onehot0({select_age1[slot], select_feed[slot], age2_stage[1][slot], age3_stage[1][slot], write_edge1[slot]}))
      else $error("delay-line slot %0d has two requests in one cycle", slot);
  end
`endif

  // BROADCAST DATA
  // The age-1 and age-3 selects are never non-zero in the same cycle, so the
  // upper half needs no phase multiplexer.
  logic [SLOTS-1:0]      upper_select;
  logic [IN_WIDTH-1:0]   upper_data;
  logic [IN_WIDTH-1:0]   lower_data;
  logic [IN_WIDTH-1:0]   feed_next;
  logic                  broadcast_load;
  logic                  broadcast_clk;
  logic                  feed_clk;

  assign upper_select = age1_stage[3] | age3_stage[4];

  always_comb begin
    upper_data = '0;
    lower_data = '0;
    feed_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      upper_data = upper_data | (read_data[slot] & {IN_WIDTH{upper_select[slot]}});
      lower_data = lower_data | (read_data[slot] & {IN_WIDTH{age2_stage[4][slot]}});
      feed_next = feed_next | (read_data[slot] & {IN_WIDTH{feed_stage[3][slot]}});
    end
  end

  assign broadcast_load = spec_valid || phase_b;

  clock_gate u_broadcast_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(broadcast_load),
    .test_enable(test_enable),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    spec_data <= {upper_data, spec_valid ? data_edge3 : lower_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_data_loaded <= 1'b0;
      feed_loaded <= 1'b0;
    end else begin
      spec_data_loaded <= broadcast_load;
      feed_loaded <= feed_read[3];
    end
  end

  // FEED
  clock_gate u_feed_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(feed_read[3]),
    .test_enable(test_enable),
    .gated_clk(feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_data <= feed_next;
  end

endmodule
