// Shared sizes, formats and configuration codes of every level.
package gadolinite_pkg;

  // LANES
  // Complex multiply-accumulate lanes per slice. The RTL is built for 8 only.
  localparam int LANES = 8;

  // BLOCK AND BIN SIZES
  localparam int BINS = 256;
  localparam int BIN_BITS = 8;
  localparam int PARTITIONS = 4;
  localparam int SLICES = 4;
  localparam int SLOTS = 8;                  // delay-line spectra
  localparam int BLOCK_NUMBER_BITS = 4;      // error tags compare modulo 16

  // SAMPLE FORMATS
  localparam int X_BITS = 8;                 // input I and Q
  localparam int W_BITS = 16;                // coefficient I and Q
  localparam int W_USED_BITS = 10;           // coefficient bits at the multipliers
  localparam int Y_BITS = 12;                // output and error I and Q
  localparam int Y_SHIFT = 6;                // filter sum to output
  localparam int ACC_BITS = 23;              // exact sum of 16 complex terms

  localparam int IN_WIDTH = 64;              // four inputs
  localparam int OUT_WIDTH = 96;             // four channels
  localparam int COEF_WIDTH = 128;           // four inputs of one channel

  // PIPELINE
  localparam int LATENCY = 20;               // input cycle to output cycle
  localparam int CLEAR_CYCLES = 272;         // reset release to in_ready

  // CONFIGURATION OPERATIONS
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_COEF_WRITE = 4'd3;
  localparam logic [3:0] OP_COEF_READ = 4'd4;

  // SLICE CONFIGURATION BEATS
  localparam logic [1:0] BEAT_READ = 2'd0;
  localparam logic [1:0] BEAT_READ_SECOND = 2'd1;
  localparam logic [1:0] BEAT_WRITE_LOW = 2'd2;
  localparam logic [1:0] BEAT_WRITE = 2'd3;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_STEP = 8'h00;
  localparam logic [7:0] REG_LEAK = 8'h01;
  localparam logic [7:0] REG_ACTIVE = 8'h02;
  localparam logic [7:0] REG_DELAY = 8'h03;
  localparam logic [7:0] REG_PASSES = 8'h04;
  localparam logic [7:0] REG_ERRDROP = 8'h05;

  // REGISTER RESET VALUES
  localparam logic [3:0] STEP_RESET = 4'd8;
  localparam logic [3:0] LEAK_RESET = 4'd0;
  localparam logic [1:0] ACTIVE_RESET = 2'd3;
  localparam logic [2:0] DELAY_RESET = 3'd2;

endpackage
