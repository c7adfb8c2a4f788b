// Coefficient macros of one slice with their access arbitration, update and clear.
module coefficient_bank
  import gadolinite_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              bin_valid,      // control word register
  input  logic [7:0]        bin,
  input  logic [1:0]        active,
  input  logic              update,
  input  logic [1:0]        update_part,
  input  logic [3:0]        leak,

  input  logic              cfg_here,       // configuration beat register
  input  logic [1:0]        cfg_op,
  input  logic [1:0]        cfg_part,
  input  logic [7:0]        cfg_bin,
  input  logic [63:0]       cfg_data,

  input  logic              inc_valid,
  input  logic [127:0]      inc_data,

  output logic [3:0][127:0] coefficient     // read data of each macro
);

  // CLEAR AFTER RESET
  logic       clear_active;
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clear_active <= 1'b0;
      end
    end
  end

  // FILTER READS
  // Partitions 2 and 3 are read one cycle after partitions 0 and 1.
  logic       bin_valid_late;
  logic [7:0] bin_late;
  logic [1:0] active_late;
  logic [3:0] filter_read;
  logic [3:0][7:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_late <= 1'b0;
    end else begin
      bin_valid_late <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_late <= bin;
    active_late <= active;
  end

  assign filter_read[0] = bin_valid;
  assign filter_read[1] = bin_valid && (active != 2'd0);
  assign filter_read[2] = bin_valid_late && active_late[1];
  assign filter_read[3] = bin_valid_late && (active_late == 2'd3);
  assign read_address[0] = bin;
  assign read_address[1] = bin;
  assign read_address[2] = bin_late;
  assign read_address[3] = bin_late;

  // CONFIGURATION ACCESS
  logic        cfg_access;
  logic        cfg_write;
  logic        cfg_access_late;
  logic        cfg_write_late;
  logic [1:0]  cfg_part_late;
  logic [7:0]  cfg_bin_late;
  logic        cfg_late_clk;
  logic [63:0] cfg_data_late;
  logic        cfg_low_clk;
  logic [63:0] cfg_low;
  logic [3:0]  cfg_request;
  logic [3:0]  cfg_request_write;
  logic [3:0][7:0]   cfg_address;
  logic [3:0][127:0] cfg_word;

  assign cfg_access = cfg_here && ((cfg_op == BEAT_READ) || (cfg_op == BEAT_WRITE));
  assign cfg_write = cfg_here && (cfg_op == BEAT_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_access_late <= 1'b0;
      cfg_write_late <= 1'b0;
    end else begin
      cfg_access_late <= cfg_access && cfg_part[1];
      cfg_write_late <= cfg_write && cfg_part[1];
    end
  end

  always_ff @(posedge clk) begin
    cfg_part_late <= cfg_part;
    cfg_bin_late <= cfg_bin;
  end

  clock_gate u_cfg_late_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_write && cfg_part[1]),
    .test_enable(scan_en),
    .gated_clk(cfg_late_clk)
  );

  always_ff @(posedge cfg_late_clk) begin
    cfg_data_late <= cfg_data;
  end

  clock_gate u_cfg_low_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(cfg_here && (cfg_op == BEAT_WRITE_LOW)),
    .test_enable(scan_en),
    .gated_clk(cfg_low_clk)
  );

  always_ff @(posedge cfg_low_clk) begin
    cfg_low <= cfg_data;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cfg_request[p] = cfg_access && (cfg_part == 2'(p));
      cfg_request_write[p] = cfg_write;
      cfg_address[p] = cfg_bin;
      cfg_word[p] = {cfg_data, cfg_low};
    end
    for (int p = 2; p < PARTITIONS; p++) begin
      cfg_request[p] = cfg_access_late && (cfg_part_late == 2'(p));
      cfg_request_write[p] = cfg_write_late;
      cfg_address[p] = cfg_bin_late;
      cfg_word[p] = {cfg_data_late, cfg_low};
    end
  end

  // UPDATE PIPELINE
  // Stage s holds the update of the bin whose control word was registered s - 5 cycles ago.
  logic [12:6]      update_request;     // as sent, for the increment check
  logic [13:6]      update_alive;       // not yet cancelled
  logic [13:6][1:0] update_stage_part;
  logic [13:6][7:0] update_stage_bin;
  logic [9:6][3:0]  update_stage_leak;
  logic [12:6]      update_cancel;

  // A configuration write that lands between an update's read and its write wins. The write is
  // seen here a cycle before it lands for partitions 2 and 3, which is still before the update.
  always_comb begin
    for (int s = 6; s <= 12; s++) begin
      update_cancel[s] = cfg_write && (cfg_part == update_stage_part[s]) && (cfg_bin == update_stage_bin[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_request <= '0;
      update_alive <= '0;
    end else begin
      update_request <= {update_request[11:6], bin_valid && update};
      update_alive <= {update_alive[12:6] & ~update_cancel, bin_valid && update};
    end
  end

  always_ff @(posedge clk) begin
    update_stage_part <= {update_stage_part[12:6], update_part};
    update_stage_bin <= {update_stage_bin[12:6], bin};
    update_stage_leak <= {update_stage_leak[8:6], leak};
  end

  // UPDATE READ HOLD
  // A configuration read in the next input cycle replaces the read data of partitions 0 and 1 one
  // cycle after it arrives, so it is taken at stage 8 and that of partitions 2 and 3 at stage 9.
  // The leak term is taken off here, so the add with the increment has two inputs.
  logic         hold_early;
  logic         hold_late;
  logic [1:0]   hold_part;
  logic [3:0]   hold_leak;
  logic [127:0] hold_word;
  logic [127:0] decayed_next;
  logic         decayed_clk;
  logic [127:0] decayed_q;
  logic         waiting_clk;
  logic [127:0] waiting_q;

  assign hold_early = update_alive[8] && !update_stage_part[8][1];
  assign hold_late = update_alive[9] && update_stage_part[9][1];
  assign hold_part = hold_late ? update_stage_part[9] : update_stage_part[8];
  assign hold_leak = hold_late ? update_stage_leak[9] : update_stage_leak[8];
  assign hold_word = coefficient[hold_part];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [15:0] weight;
      weight = hold_word[16*k +: 16];
      if (hold_leak == 4'd0) begin
        decayed_next[16*k +: 16] = weight;
      end else begin
        decayed_next[16*k +: 16] = weight - (weight >>> hold_leak);
      end
    end
  end

  clock_gate u_decayed_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(hold_early || hold_late),
    .test_enable(scan_en),
    .gated_clk(decayed_clk)
  );

  always_ff @(posedge decayed_clk) begin
    decayed_q <= decayed_next;
  end

  clock_gate u_waiting_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_alive[10]),
    .test_enable(scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_q <= decayed_q;
  end

  // INCREMENT REGISTER
  logic         inc_valid_q;
  logic         inc_clk;
  logic [127:0] inc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid_q <= 1'b0;
    end else begin
      inc_valid_q <= inc_valid;
    end
  end

  clock_gate u_inc_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_alive[11]),
    .test_enable(scan_en),
    .gated_clk(inc_clk)
  );

  always_ff @(posedge inc_clk) begin
    inc_q <= inc_data;
  end

`ifndef SYNTHESIS
  // The checks wait for the first reset, so that a random start state does not trip them.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) inc_valid_q == update_request[12]);
`endif

  // UPDATED WORD
  logic [127:0] update_sum;
  logic         update_word_clk;
  logic [127:0] update_word_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic signed [16:0] total;
      total = 17'(signed'(waiting_q[16*k +: 16])) + 17'(signed'(inc_q[16*k +: 16]));
      if (total[16] != total[15]) begin
        update_sum[16*k +: 16] = total[16] ? 16'h8000 : 16'h7fff;
      end else begin
        update_sum[16*k +: 16] = total[15:0];
      end
    end
  end

  clock_gate u_update_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(update_alive[12]),
    .test_enable(scan_en),
    .gated_clk(update_word_clk)
  );

  always_ff @(posedge update_word_clk) begin
    update_word_q <= update_sum;
  end

  // UPDATE WRITE
  // A bin seven input cycles later takes the write slot with its filter read, so the write
  // moves one cycle. It moves for any such bin, even one that does not read this partition.
  // The moved write can still lose its slot to a configuration access.
  logic       due_early;
  logic       due_late;
  logic       due;
  logic [1:0] due_part;
  logic [7:0] due_bin;
  logic       due_blocked;
  logic       moved_valid;
  logic [1:0] moved_part;
  logic [7:0] moved_bin;
  logic [3:0] moved_here;
  logic [3:0] due_here;
  logic [3:0] update_write;
  logic [3:0][7:0]   update_address;
  logic [3:0][127:0] update_data;

  assign due_early = update_alive[12] && !update_stage_part[12][1];
  assign due_late = update_alive[13] && update_stage_part[13][1];
  assign due = due_early || due_late;
  assign due_part = due_late ? update_stage_part[13] : update_stage_part[12];
  assign due_bin = due_late ? update_stage_bin[13] : update_stage_bin[12];
  assign due_blocked = due_late ? bin_valid_late : bin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_valid <= 1'b0;
    end else begin
      moved_valid <= due && due_blocked;
    end
  end

  always_ff @(posedge clk) begin
    moved_part <= due_part;
    moved_bin <= due_bin;
  end

  // An unmoved write to partition 0 or 1 takes the sum in the cycle it is formed, and every
  // later write takes it from update_word_q.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      moved_here[p] = moved_valid && (moved_part == 2'(p));
      due_here[p] = due && !due_blocked && (due_part == 2'(p));
      update_write[p] = (moved_here[p] || due_here[p]) && !cfg_request[p];
      update_address[p] = moved_here[p] ? moved_bin : due_bin;
      if (p < 2 && !moved_here[p]) begin
        update_data[p] = update_sum;
      end else begin
        update_data[p] = update_word_q;
      end
    end
  end

  // MACROS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_macro
    logic         request;
    logic         write;
    logic [7:0]   address;
    logic [127:0] write_data;

    always_comb begin
      request = clear_active || filter_read[p] || cfg_request[p] || update_write[p];
      write = clear_active || (cfg_request[p] && cfg_request_write[p]) || update_write[p];
      if (clear_active) begin
        address = clear_address;
      end else if (filter_read[p]) begin
        address = read_address[p];
      end else if (cfg_request[p]) begin
        address = cfg_address[p];
      end else begin
        address = update_address[p];
      end
      if (clear_active) begin
        write_data = '0;
      end else if (cfg_request[p]) begin
        write_data = cfg_word[p];
      end else begin
        write_data = update_data[p];
      end
    end

    sram_256x128 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request(request),
      .write(write),
      .address(address),
      .write_data(write_data),
      .read_data(coefficient[p])
    );

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      $onehot0({clear_active, filter_read[p], cfg_request[p], update_write[p]}));
`endif
  end

endmodule
