// Top level of Gadolinite-FDE with ports, delay line, stations and partitions.
module gadolinite
  import gadolinite_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_kind,
  input  logic                 in_first,
  input  logic [IN_WIDTH-1:0]  in_data,
  output logic                 in_ready,

  output logic                 out_valid,
  output logic                 out_kind,
  output logic                 out_first,
  output logic [OUT_WIDTH-1:0] out_data,

  input  logic                 err_valid,
  input  logic                 err_first,
  input  logic [OUT_WIDTH-1:0] err_data,

  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]          scan_in,        // [23:20] are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]          scan_out
);

  // PORTS AND RESET
  logic                 reset_sample;
  logic                 top_rst_n;
  logic [SLICES-1:0]    slice_rst_n;
  logic                 gradient_rst_n;
  logic                 word_valid;
  logic                 word_kind;
  logic                 word_first;
  logic [IN_WIDTH-1:0]  word_data;
  logic                 error_valid;
  logic                 error_first;
  logic [OUT_WIDTH-1:0] error_data;

  input_port u_input_port (
    .clk(clk),
    .rst_n(rst_n),
    .top_rst_n(top_rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .err_valid(err_valid),
    .err_first(err_first),
    .err_data(err_data),
    .reset_sample(reset_sample),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_first(word_first),
    .word_data(word_data),
    .error_valid(error_valid),
    .error_first(error_first),
    .error_data(error_data)
  );

  reset_pipeline u_reset_pipeline (
    .clk(clk),
    .reset_sample(reset_sample),
    .top_rst_n(top_rst_n),
    .slice_rst_n(slice_rst_n),
    .gradient_rst_n(gradient_rst_n)
  );

  // DECODE
  logic [3:0]           step;
  logic [3:0]           leak;
  logic [1:0]           active;
  logic [2:0]           delay;
  logic [1:0]           active_next;
  logic [2:0]           delay_next;
  logic [7:0]           passes;
  logic [7:0]           errdrop;
  logic                 bin_accept;
  logic                 bin_first;
  logic                 bin_last;
  logic [BIN_BITS-1:0]  bin_index;
  logic [SLOTS-1:0]     slot_onehot;
  logic [1:0]           bin_active;
  logic                 beat_load;
  logic                 header_select;
  logic [IN_WIDTH-1:0]  header_word;
  logic                 beat_valid;
  logic [1:0]           beat_op;
  logic [1:0]           beat_hop;
  logic [1:0]           beat_part;
  logic [BIN_BITS-1:0]  beat_bin;
  logic                 response_valid;
  logic [7:0]           response_address;
  logic [7:0]           response_value;

  top_block_counter u_block_counter (
    .clk(clk),
    .rst_n(top_rst_n),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_first(word_first),
    .active_register(active),
    .bin_accept(bin_accept),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .slot_onehot(slot_onehot),
    .bin_active(bin_active)
  );

  config_unit u_config_unit (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_data(word_data),
    .passes(passes),
    .errdrop(errdrop),
    .step(step),
    .leak(leak),
    .active(active),
    .delay(delay),
    .active_next(active_next),
    .delay_next(delay_next),
    .beat_load(beat_load),
    .header_select(header_select),
    .header_word(header_word),
    .beat_valid(beat_valid),
    .beat_op(beat_op),
    .beat_hop(beat_hop),
    .beat_part(beat_part),
    .beat_bin(beat_bin),
    .response_valid(response_valid),
    .response_address(response_address),
    .response_value(response_value)
  );

  // PASS SCHEDULE
  logic                 pass_bin;
  logic [SLOTS-1:0]     feed_onehot;
  logic [3:0]           pass_update;
  logic [1:0]           pass_part;
  logic [3:0]           pass_leak;
  logic                 feed_valid;
  logic [BIN_BITS-1:0]  feed_bin;
  logic                 feed_half;
  logic                 feed_pair;
  logic [3:0]           feed_step;
  logic                 err_write_valid;
  logic                 err_write_half;
  logic [BIN_BITS-1:0]  err_write_bin;
  logic [OUT_WIDTH-1:0] err_write_data;

  pass_scheduler u_pass_scheduler (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .bin_accept(bin_accept),
    .bin_first(bin_first),
    .bin_index(bin_index),
    .step(step),
    .leak(leak),
    .delay(delay),
    .active_next(active_next),
    .delay_next(delay_next),
    .error_valid(error_valid),
    .error_first(error_first),
    .error_data(error_data),
    .pass_bin(pass_bin),
    .feed_onehot(feed_onehot),
    .pass_update(pass_update),
    .pass_part(pass_part),
    .pass_leak(pass_leak),
    .feed_valid(feed_valid),
    .feed_bin(feed_bin),
    .feed_half(feed_half),
    .feed_pair(feed_pair),
    .feed_step(feed_step),
    .err_write_valid(err_write_valid),
    .err_write_half(err_write_half),
    .err_write_bin(err_write_bin),
    .err_write_data(err_write_data),
    .passes(passes),
    .errdrop(errdrop)
  );

  // DELAY LINE
  logic [IN_WIDTH-1:0]   data_edge1;
  logic [IN_WIDTH-1:0]   data_edge3;
  logic                  spec_valid;
  logic                  spec_first;
  logic [BIN_BITS-1:0]   spec_bin;
  logic [3:0]            spec_update;
  logic [1:0]            spec_part;
  logic [3:0]            spec_leak;
  logic [1:0]            spec_active;
  logic                  spec_data_loaded;
  logic [COEF_WIDTH-1:0] spec_data;
  logic                  feed_loaded;
  logic [IN_WIDTH-1:0]   feed_data;

  top_word_pipeline u_word_pipeline (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(bin_accept || beat_load),
    .header_select(header_select),
    .word_data(word_data),
    .header_word(header_word),
    .data_edge1(data_edge1),
    .data_edge3(data_edge3)
  );

  delay_line u_delay_line (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .bin_accept(bin_accept),
    .bin_first(bin_first),
    .bin_last(bin_last),
    .bin_index(bin_index),
    .slot_onehot(slot_onehot),
    .bin_active(bin_active),
    .pass_bin(pass_bin),
    .feed_onehot(feed_onehot),
    .pass_update(pass_update),
    .pass_part(pass_part),
    .pass_leak(pass_leak),
    .data_edge1(data_edge1),
    .data_edge3(data_edge3),
    .spec_valid(spec_valid),
    .spec_first(spec_first),
    .spec_bin(spec_bin),
    .spec_update(spec_update),
    .spec_part(spec_part),
    .spec_leak(spec_leak),
    .spec_active(spec_active),
    .spec_data_loaded(spec_data_loaded),
    .spec_data(spec_data),
    .feed_loaded(feed_loaded),
    .feed_data(feed_data)
  );

  // SLICE CHAINS
  // Index c is the input of slice c. Slice 3's spectra and configuration
  // outputs are left without a reader.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES:0]       chain_spec_valid;
  logic [SLICES:0]       chain_spec_first;
  logic [BIN_BITS-1:0]   chain_spec_bin [SLICES+1];
  logic [3:0]            chain_spec_update [SLICES+1];
  logic [1:0]            chain_spec_part [SLICES+1];
  logic [3:0]            chain_spec_leak [SLICES+1];
  logic [1:0]            chain_spec_active [SLICES+1];
  logic [COEF_WIDTH-1:0] chain_spec_data [SLICES+1];
  logic [SLICES:0]       chain_cfg_valid;
  logic [1:0]            chain_cfg_hop [SLICES+1];
  logic [1:0]            chain_cfg_op [SLICES+1];
  logic [1:0]            chain_cfg_part [SLICES+1];
  logic [BIN_BITS-1:0]   chain_cfg_bin [SLICES+1];
  logic [IN_WIDTH-1:0]   chain_cfg_data [SLICES+1];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES:0]       chain_result_valid;
  logic [SLICES:0]       chain_result_kind;
  logic [SLICES:0]       chain_result_first;
  logic [OUT_WIDTH-1:0]  chain_result_data [SLICES+1];
  logic [SLICES-1:0]     slice_inc_valid;
  logic [COEF_WIDTH-1:0] slice_inc_data [SLICES];

  // WEST STRIP
  bus_station #(.WIDTH(22), .RESET(1'b1)) u_west_spec_control (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(1'b1),
    .data_in({spec_valid, spec_first, spec_bin, spec_update, spec_part, spec_leak, spec_active}),
    .data_out({chain_spec_valid[0], chain_spec_first[0], chain_spec_bin[0], chain_spec_update[0],
               chain_spec_part[0], chain_spec_leak[0], chain_spec_active[0]})
  );

  bus_station #(.WIDTH(COEF_WIDTH), .GATED(1'b1)) u_west_spec_data (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(spec_data_loaded),
    .data_in(spec_data),
    .data_out(chain_spec_data[0])
  );

  bus_station #(.WIDTH(15), .RESET(1'b1)) u_west_cfg_control (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(1'b1),
    .data_in({beat_valid, beat_hop, beat_op, beat_part, beat_bin}),
    .data_out({chain_cfg_valid[0], chain_cfg_hop[0], chain_cfg_op[0], chain_cfg_part[0], chain_cfg_bin[0]})
  );

  bus_station #(.WIDTH(IN_WIDTH), .GATED(1'b1)) u_west_cfg_data (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(beat_valid),
    .data_in(data_edge3),
    .data_out(chain_cfg_data[0])
  );

  assign chain_result_valid[0] = 1'b0;
  assign chain_result_kind[0] = 1'b0;
  assign chain_result_first[0] = 1'b0;
  assign chain_result_data[0] = '0;

  // SLICES
  gadolinite_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .spec_in_valid(chain_spec_valid[0]),
    .spec_in_first(chain_spec_first[0]),
    .spec_in_bin(chain_spec_bin[0]),
    .spec_in_update(chain_spec_update[0]),
    .spec_in_part(chain_spec_part[0]),
    .spec_in_leak(chain_spec_leak[0]),
    .spec_in_active(chain_spec_active[0]),
    .spec_in_data(chain_spec_data[0]),
    .spec_out_valid(chain_spec_valid[1]),
    .spec_out_first(chain_spec_first[1]),
    .spec_out_bin(chain_spec_bin[1]),
    .spec_out_update(chain_spec_update[1]),
    .spec_out_part(chain_spec_part[1]),
    .spec_out_leak(chain_spec_leak[1]),
    .spec_out_active(chain_spec_active[1]),
    .spec_out_data(chain_spec_data[1]),
    .result_in_valid(chain_result_valid[0]),
    .result_in_kind(chain_result_kind[0]),
    .result_in_first(chain_result_first[0]),
    .result_in_data(chain_result_data[0]),
    .result_out_valid(chain_result_valid[1]),
    .result_out_kind(chain_result_kind[1]),
    .result_out_first(chain_result_first[1]),
    .result_out_data(chain_result_data[1]),
    .cfg_in_valid(chain_cfg_valid[0]),
    .cfg_in_hop(chain_cfg_hop[0]),
    .cfg_in_op(chain_cfg_op[0]),
    .cfg_in_part(chain_cfg_part[0]),
    .cfg_in_bin(chain_cfg_bin[0]),
    .cfg_in_data(chain_cfg_data[0]),
    .cfg_out_valid(chain_cfg_valid[1]),
    .cfg_out_hop(chain_cfg_hop[1]),
    .cfg_out_op(chain_cfg_op[1]),
    .cfg_out_part(chain_cfg_part[1]),
    .cfg_out_bin(chain_cfg_bin[1]),
    .cfg_out_data(chain_cfg_data[1]),
    .inc_valid(slice_inc_valid[0]),
    .inc_data(slice_inc_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  gadolinite_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .spec_in_valid(chain_spec_valid[1]),
    .spec_in_first(chain_spec_first[1]),
    .spec_in_bin(chain_spec_bin[1]),
    .spec_in_update(chain_spec_update[1]),
    .spec_in_part(chain_spec_part[1]),
    .spec_in_leak(chain_spec_leak[1]),
    .spec_in_active(chain_spec_active[1]),
    .spec_in_data(chain_spec_data[1]),
    .spec_out_valid(chain_spec_valid[2]),
    .spec_out_first(chain_spec_first[2]),
    .spec_out_bin(chain_spec_bin[2]),
    .spec_out_update(chain_spec_update[2]),
    .spec_out_part(chain_spec_part[2]),
    .spec_out_leak(chain_spec_leak[2]),
    .spec_out_active(chain_spec_active[2]),
    .spec_out_data(chain_spec_data[2]),
    .result_in_valid(chain_result_valid[1]),
    .result_in_kind(chain_result_kind[1]),
    .result_in_first(chain_result_first[1]),
    .result_in_data(chain_result_data[1]),
    .result_out_valid(chain_result_valid[2]),
    .result_out_kind(chain_result_kind[2]),
    .result_out_first(chain_result_first[2]),
    .result_out_data(chain_result_data[2]),
    .cfg_in_valid(chain_cfg_valid[1]),
    .cfg_in_hop(chain_cfg_hop[1]),
    .cfg_in_op(chain_cfg_op[1]),
    .cfg_in_part(chain_cfg_part[1]),
    .cfg_in_bin(chain_cfg_bin[1]),
    .cfg_in_data(chain_cfg_data[1]),
    .cfg_out_valid(chain_cfg_valid[2]),
    .cfg_out_hop(chain_cfg_hop[2]),
    .cfg_out_op(chain_cfg_op[2]),
    .cfg_out_part(chain_cfg_part[2]),
    .cfg_out_bin(chain_cfg_bin[2]),
    .cfg_out_data(chain_cfg_data[2]),
    .inc_valid(slice_inc_valid[1]),
    .inc_data(slice_inc_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  gadolinite_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .spec_in_valid(chain_spec_valid[2]),
    .spec_in_first(chain_spec_first[2]),
    .spec_in_bin(chain_spec_bin[2]),
    .spec_in_update(chain_spec_update[2]),
    .spec_in_part(chain_spec_part[2]),
    .spec_in_leak(chain_spec_leak[2]),
    .spec_in_active(chain_spec_active[2]),
    .spec_in_data(chain_spec_data[2]),
    .spec_out_valid(chain_spec_valid[3]),
    .spec_out_first(chain_spec_first[3]),
    .spec_out_bin(chain_spec_bin[3]),
    .spec_out_update(chain_spec_update[3]),
    .spec_out_part(chain_spec_part[3]),
    .spec_out_leak(chain_spec_leak[3]),
    .spec_out_active(chain_spec_active[3]),
    .spec_out_data(chain_spec_data[3]),
    .result_in_valid(chain_result_valid[2]),
    .result_in_kind(chain_result_kind[2]),
    .result_in_first(chain_result_first[2]),
    .result_in_data(chain_result_data[2]),
    .result_out_valid(chain_result_valid[3]),
    .result_out_kind(chain_result_kind[3]),
    .result_out_first(chain_result_first[3]),
    .result_out_data(chain_result_data[3]),
    .cfg_in_valid(chain_cfg_valid[2]),
    .cfg_in_hop(chain_cfg_hop[2]),
    .cfg_in_op(chain_cfg_op[2]),
    .cfg_in_part(chain_cfg_part[2]),
    .cfg_in_bin(chain_cfg_bin[2]),
    .cfg_in_data(chain_cfg_data[2]),
    .cfg_out_valid(chain_cfg_valid[3]),
    .cfg_out_hop(chain_cfg_hop[3]),
    .cfg_out_op(chain_cfg_op[3]),
    .cfg_out_part(chain_cfg_part[3]),
    .cfg_out_bin(chain_cfg_bin[3]),
    .cfg_out_data(chain_cfg_data[3]),
    .inc_valid(slice_inc_valid[2]),
    .inc_data(slice_inc_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  gadolinite_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .spec_in_valid(chain_spec_valid[3]),
    .spec_in_first(chain_spec_first[3]),
    .spec_in_bin(chain_spec_bin[3]),
    .spec_in_update(chain_spec_update[3]),
    .spec_in_part(chain_spec_part[3]),
    .spec_in_leak(chain_spec_leak[3]),
    .spec_in_active(chain_spec_active[3]),
    .spec_in_data(chain_spec_data[3]),
    .spec_out_valid(chain_spec_valid[4]),
    .spec_out_first(chain_spec_first[4]),
    .spec_out_bin(chain_spec_bin[4]),
    .spec_out_update(chain_spec_update[4]),
    .spec_out_part(chain_spec_part[4]),
    .spec_out_leak(chain_spec_leak[4]),
    .spec_out_active(chain_spec_active[4]),
    .spec_out_data(chain_spec_data[4]),
    .result_in_valid(chain_result_valid[3]),
    .result_in_kind(chain_result_kind[3]),
    .result_in_first(chain_result_first[3]),
    .result_in_data(chain_result_data[3]),
    .result_out_valid(chain_result_valid[4]),
    .result_out_kind(chain_result_kind[4]),
    .result_out_first(chain_result_first[4]),
    .result_out_data(chain_result_data[4]),
    .cfg_in_valid(chain_cfg_valid[3]),
    .cfg_in_hop(chain_cfg_hop[3]),
    .cfg_in_op(chain_cfg_op[3]),
    .cfg_in_part(chain_cfg_part[3]),
    .cfg_in_bin(chain_cfg_bin[3]),
    .cfg_in_data(chain_cfg_data[3]),
    .cfg_out_valid(chain_cfg_valid[4]),
    .cfg_out_hop(chain_cfg_hop[4]),
    .cfg_out_op(chain_cfg_op[4]),
    .cfg_out_part(chain_cfg_part[4]),
    .cfg_out_bin(chain_cfg_bin[4]),
    .cfg_out_data(chain_cfg_data[4]),
    .inc_valid(slice_inc_valid[3]),
    .inc_data(slice_inc_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // GRADIENT
  logic                  gradient_feed_valid;
  logic [BIN_BITS-1:0]   gradient_feed_bin;
  logic                  gradient_feed_half;
  logic                  gradient_feed_pair;
  logic [3:0]            gradient_feed_step;
  logic [IN_WIDTH-1:0]   gradient_feed_data;
  logic                  gradient_err_valid;
  logic                  gradient_err_half;
  logic [BIN_BITS-1:0]   gradient_err_bin;
  logic [OUT_WIDTH-1:0]  gradient_err_data;
  logic [SLICES-1:0]     gradient_inc_valid;
  logic [COEF_WIDTH-1:0] gradient_inc_data [SLICES];

  bus_station #(.WIDTH(15), .RESET(1'b1)) u_feed_control_station (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(1'b1),
    .data_in({feed_valid, feed_bin, feed_half, feed_pair, feed_step}),
    .data_out({gradient_feed_valid, gradient_feed_bin, gradient_feed_half, gradient_feed_pair, gradient_feed_step})
  );

  bus_station #(.WIDTH(IN_WIDTH), .GATED(1'b1)) u_feed_data_station (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(feed_loaded),
    .data_in(feed_data),
    .data_out(gradient_feed_data)
  );

  bus_station #(.WIDTH(10), .RESET(1'b1)) u_error_control_station (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(1'b1),
    .data_in({err_write_valid, err_write_half, err_write_bin}),
    .data_out({gradient_err_valid, gradient_err_half, gradient_err_bin})
  );

  bus_station #(.WIDTH(OUT_WIDTH), .GATED(1'b1)) u_error_data_station (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(err_write_valid),
    .data_in(err_write_data),
    .data_out(gradient_err_data)
  );

  gadolinite_gradient u_gradient (
    .clk(clk),
    .rst_n(gradient_rst_n),
    .feed_valid(gradient_feed_valid),
    .feed_bin(gradient_feed_bin),
    .feed_half(gradient_feed_half),
    .feed_pair(gradient_feed_pair),
    .feed_step(gradient_feed_step),
    .feed_data(gradient_feed_data),
    .err_valid(gradient_err_valid),
    .err_half(gradient_err_half),
    .err_bin(gradient_err_bin),
    .err_data(gradient_err_data),
    .inc0_valid(gradient_inc_valid[0]),
    .inc0_data(gradient_inc_data[0]),
    .inc1_valid(gradient_inc_valid[1]),
    .inc1_data(gradient_inc_data[1]),
    .inc2_valid(gradient_inc_valid[2]),
    .inc2_data(gradient_inc_data[2]),
    .inc3_valid(gradient_inc_valid[3]),
    .inc3_data(gradient_inc_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  // INCREMENT STATIONS
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_increment
    bus_station #(.WIDTH(1), .RESET(1'b1)) u_valid_station (
      .clk(clk),
      .rst_n(top_rst_n),
      .test_enable(scan_en),
      .load(1'b1),
      .data_in(gradient_inc_valid[slice]),
      .data_out(slice_inc_valid[slice])
    );

    bus_station #(.WIDTH(COEF_WIDTH), .GATED(1'b1)) u_data_station (
      .clk(clk),
      .rst_n(top_rst_n),
      .test_enable(scan_en),
      .load(gradient_inc_valid[slice]),
      .data_in(gradient_inc_data[slice]),
      .data_out(slice_inc_data[slice])
    );
  end

  // EAST STRIP
  // A register-read response takes the result slot of its header, which
  // carries no bin and no slice response.
  logic                 east_valid;
  logic                 east_kind;
  logic                 east_first;
  logic [OUT_WIDTH-1:0] east_data;
  logic                 output_valid;
  logic                 output_kind;
  logic                 output_first;
  logic [OUT_WIDTH-1:0] output_data;
  logic [OUT_WIDTH-1:0] response_word;

  assign response_word = {OP_REG_READ, 4'd0, response_address, 72'd0, response_value};
  assign east_valid = chain_result_valid[SLICES] || response_valid;
  assign east_kind = chain_result_kind[SLICES] || response_valid;
  assign east_first = chain_result_first[SLICES] && !response_valid;
  assign east_data = response_valid ? response_word : chain_result_data[SLICES];

  bus_station #(.WIDTH(3), .RESET(1'b1)) u_east_control (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(1'b1),
    .data_in({east_valid, east_kind, east_first}),
    .data_out({output_valid, output_kind, output_first})
  );

  bus_station #(.WIDTH(OUT_WIDTH), .GATED(1'b1)) u_east_data (
    .clk(clk),
    .rst_n(top_rst_n),
    .test_enable(scan_en),
    .load(east_valid),
    .data_in(east_data),
    .data_out(output_data)
  );

  output_port u_output_port (
    .clk(clk),
    .rst_n(top_rst_n),
    .chain_valid(output_valid),
    .chain_kind(output_kind),
    .chain_first(output_first),
    .chain_data(output_data),
    .out_valid(out_valid),
    .out_kind(out_kind),
    .out_first(out_first),
    .out_data(out_data)
  );

  // SCAN
  // The top's own chains are stitched in the layout.
  assign scan_out[23:20] = '0;

endmodule
