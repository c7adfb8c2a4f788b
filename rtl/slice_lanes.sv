// Eight complex multiply-accumulate lanes and the adder tree of one output channel.
module slice_lanes
  import gadolinite_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bin_valid,       // control word register
  input  logic             bin_first,
  input  logic [1:0]       bin_active,
  input  logic [127:0]     spectrum,        // spectra chain register
  input  logic [3:0][79:0] coefficient,     // per input: Q in [20i+19:20i+10], I in [20i+9:20i]

  output logic             channel_valid,
  output logic             channel_first,
  output logic [23:0]      channel_data     // Q in [23:12], I in [11:0]
);

  localparam int KINDS = 3;                 // xr (wr + wi), wi (xr + xi), wr (xi - xr)

  // BIN PIPELINE
  logic [12:6]      valid;
  logic [12:6]      first;
  logic [8:6][1:0]  active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[11:6], bin_valid};
      first <= {first[11:6], bin_first};
    end
  end

  always_ff @(posedge clk) begin
    active <= {active[7:6], bin_active};
  end

  // SPECTRA STAGING
  logic         staged_clk;
  logic [127:0] staged;

  clock_gate u_staged_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[6] || valid[7]),
    .test_enable(scan_en),
    .gated_clk(staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged <= spectrum;
  end

  // LANE OPERANDS
  // Partitions at or above the active count get zero samples and a zero coefficient, so stale
  // read data and unused spectra never reach the sum. Each lane has its own select flops to
  // keep the coefficient multiplexer off a high-fanout net. The sample side of the three-multiplier
  // product is added here, ahead of the operand registers, so each operand bit drives one multiplier.
  logic                   operand_clk;
  logic [3:0]             loading;                    // partitions whose words feed the lanes next
  logic [LANES-1:0][15:0] lane_sample;                // Q in [15:8], I in [7:0]
  logic signed [7:0]      sample_real [LANES];        // xr
  logic signed [8:0]      sample_sum [LANES];         // xr + xi
  logic signed [8:0]      sample_difference [LANES];  // xi - xr
  logic [LANES-1:0][1:0]  select;                     // phase B word, phase A word

  assign loading = valid[8] ? {active[8] == 2'd3, active[8][1], 2'b00} : {2'b00, active[7] != 2'd0, 1'b1};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sample
    assign lane_sample[lane] = staged[64*(lane / 4) + 16*(lane % 4) +: 16]
                             & {16{loading[lane / 4] || loading[lane / 4 + 2]}};
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[7] || valid[8]),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample_real[lane] <= lane_sample[lane][7:0];
      sample_sum[lane] <= 9'($signed(lane_sample[lane][7:0])) + 9'($signed(lane_sample[lane][15:8]));
      sample_difference[lane] <= 9'($signed(lane_sample[lane][15:8])) - 9'($signed(lane_sample[lane][7:0]));
      select[lane] <= {loading[lane / 4 + 2], loading[lane / 4]};
    end
  end

  // PRODUCTS
  logic                     product_clk;
  logic signed [18:0]       product [KINDS][LANES];

  clock_gate u_product_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[8] || valid[9]),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / 4;        // first or second partition of the phase
    localparam int INPUT = lane % 4;

    logic [19:0] weight;

    assign weight = (coefficient[GROUP][20*INPUT +: 20] & {20{select[lane][0]}})
                  | (coefficient[GROUP + 2][20*INPUT +: 20] & {20{select[lane][1]}});

    complex_multiplier u_multiplier (
      .clk(product_clk),
      .coefficient(weight),
      .sample_real(sample_real[lane]),
      .sample_sum(sample_sum[lane]),
      .sample_difference(sample_difference[lane]),
      .common(product[0][lane]),
      .real_term(product[1][lane]),
      .imag_term(product[2][lane][17:0])
    );

    assign product[2][lane][18] = product[2][lane][17];
  end

  // PARTIAL SUMS
  // Three-input adds only: lanes 0 to 2, 3 to 5 and 6 to 7 of each product kind. A product lies in
  // [-130816, 131072], so 20 bits hold each partial exactly.
  logic                     partial_clk;
  logic signed [19:0]       partial [KINDS][3];

  clock_gate u_partial_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[9] || valid[10]),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int k = 0; k < KINDS; k++) begin
      partial[k][0] <= 20'(product[k][0]) + 20'(product[k][1]) + 20'(product[k][2]);
      partial[k][1] <= 20'(product[k][3]) + 20'(product[k][4]) + 20'(product[k][5]);
      partial[k][2] <= 20'(product[k][6]) + 20'(product[k][7]);
    end
  end

  // KIND SUMS
  // Eight lanes of the first two kinds reach 2^20, so each kind sum has 22 bits.
  logic                     kind_clk;
  logic signed [21:0]       kind_sum [KINDS];

  clock_gate u_kind_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(valid[10] || valid[11]),
    .test_enable(scan_en),
    .gated_clk(kind_clk)
  );

  always_ff @(posedge kind_clk) begin
    for (int k = 0; k < KINDS; k++) begin
      kind_sum[k] <= 22'(partial[k][0]) + 22'(partial[k][1]) + 22'(partial[k][2]);
    end
  end

  // PHASE A SUM
  // The rounding constant of the output is added here.
  logic signed [21:0] phase_a_real;
  logic signed [21:0] phase_a_imag;

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      phase_a_real <= kind_sum[0] - kind_sum[1] + 22'sd32;
      phase_a_imag <= kind_sum[0] + kind_sum[2] + 22'sd32;
    end
  end

  // OUTPUT BIN
  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value[16:11] == {6{value[11]}}) begin
      return value[11:0];
    end
    return value[16] ? 12'h800 : 12'h7ff;
  endfunction

  logic signed [16:0] scaled_real;
  logic signed [16:0] scaled_imag;

  assign scaled_real = 17'((23'(kind_sum[0]) - 23'(kind_sum[1]) + 23'(phase_a_real)) >>> 6);
  assign scaled_imag = 17'((23'(kind_sum[0]) + 23'(kind_sum[2]) + 23'(phase_a_imag)) >>> 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
      channel_first <= 1'b0;
    end else begin
      channel_valid <= valid[12];
      channel_first <= first[12];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[12]) begin
      channel_data <= {saturate(scaled_imag), saturate(scaled_real)};
    end
  end

endmodule
