diff -ruN a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -17,6 +17,7 @@
   output logic [2:0]          delay,
   output logic [1:0]          active_next,    // values after this cycle's write
   output logic [2:0]          delay_next,
+  output logic                freeze_next,    // FREEZE after this cycle's write
 
   output logic                beat_load,      // the word pipeline carries a beat
   output logic                header_select,  // ... with the stored header as data
@@ -34,6 +35,7 @@
 );
 
   localparam int RESPONSE_EDGE = LATENCY - 3;
+  localparam logic [7:0] REG_FREEZE = 8'h06;
 
   typedef enum logic [1:0] {
     EXPECT_HEADER,
@@ -99,12 +101,14 @@
   // REGISTERS
   logic [3:0] step_next;
   logic [3:0] leak_next;
+  logic       freeze;
 
   always_comb begin
     step_next = step;
     leak_next = leak;
     active_next = active;
     delay_next = delay;
+    freeze_next = freeze;
     if (register_write) begin
       case (address)
         REG_STEP: step_next = value[3:0];
@@ -119,6 +123,7 @@
             delay_next = value[2:0];
           end
         end
+        REG_FREEZE: freeze_next = value[0];
         default: ;
       endcase
     end
@@ -130,11 +135,13 @@
       leak <= LEAK_RESET;
       active <= ACTIVE_RESET;
       delay <= DELAY_RESET;
+      freeze <= 1'b0;
     end else begin
       step <= step_next;
       leak <= leak_next;
       active <= active_next;
       delay <= delay_next;
+      freeze <= freeze_next;
     end
   end
 
@@ -146,6 +153,7 @@
       REG_DELAY: read_value = {5'b0, delay};
       REG_PASSES: read_value = passes;
       REG_ERRDROP: read_value = errdrop;
+      REG_FREEZE: read_value = {7'b0, freeze};
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/gadolinite.sv b/rtl/gadolinite.sv
--- a/rtl/gadolinite.sv
+++ b/rtl/gadolinite.sv
@@ -77,6 +77,7 @@
   logic [2:0]           delay;
   logic [1:0]           active_next;
   logic [2:0]           delay_next;
+  logic                 freeze_next;
   logic [7:0]           passes;
   logic [7:0]           errdrop;
   logic                 bin_accept;
@@ -127,6 +128,7 @@
     .delay(delay),
     .active_next(active_next),
     .delay_next(delay_next),
+    .freeze_next(freeze_next),
     .beat_load(beat_load),
     .header_select(header_select),
     .header_word(header_word),
@@ -168,6 +170,7 @@
     .delay(delay),
     .active_next(active_next),
     .delay_next(delay_next),
+    .freeze_next(freeze_next),
     .error_valid(error_valid),
     .error_first(error_first),
     .error_data(error_data),
diff -ruN a/rtl/pass_scheduler.sv b/rtl/pass_scheduler.sv
--- a/rtl/pass_scheduler.sv
+++ b/rtl/pass_scheduler.sv
@@ -15,6 +15,7 @@
   input  logic [2:0]             delay,
   input  logic [1:0]             active_next,    // register values of the next cycle
   input  logic [2:0]             delay_next,
+  input  logic                   freeze_next,
 
   input  logic                   error_valid,
   input  logic                   error_first,
@@ -140,10 +141,12 @@
     end
   end
 
+  // A frozen bin 0 finds its due half overdue instead, so the half is
+  // emptied and no pass starts, without a longer path to the start decision.
   always_ff @(posedge clk) begin
     for (int half = 0; half < 2; half++) begin
-      due[half] <= due_next[half];
-      overdue[half] <= overdue_next[half];
+      due[half] <= due_next[half] && !freeze_next;
+      overdue[half] <= overdue_next[half] || (due_next[half] && freeze_next);
       case (partition_ahead)
         2'd0: upcoming_slot[half] <= half_slot[half];
         2'd1: upcoming_slot[half] <= {half_slot[half][0], half_slot[half][SLOTS-1:1]};
