diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -293,7 +293,8 @@
 
 
 def error_phase():
-    case = Case("error_phase", 303, "Error blocks at several phases against the input blocks after a stretch without errors.")
+    case = Case("error_phase", 303, "Error blocks at several phases against the input blocks after a stretch without "
+                "errors, then error blocks trickled over many input blocks at D = 3, 2 and 4, each after a reset.")
     case.reset(0)
     case.register_write(FIRST_READY + 1, LEAK, 2)
     case.register_write(FIRST_READY + 3, STEP, 7)
@@ -343,7 +344,47 @@
         cycle = case.coefficient_read(cycle, channel, partition, index) + 1
     case.register_read(cycle + 1, PASSES)
     case.register_read(cycle + 3, ERRDROP)
-    finish(case, cycle + 3)
+
+    # Each trickled segment runs to block s + 16 of its late block, where a 4-bit block number comes due again.
+    def trickle_segment(reset_start, delay, count):
+        ready = case.reset(reset_start)
+        case.register_write(ready + 1, DELAY, delay)
+        case.register_write(ready + 3, STEP, 2)
+        starts = full_blocks(case, count, start=ready + 8)
+        for start in starts.values():
+            case.register_read(start + 21, PASSES)
+            case.register_read(start + 23, ERRDROP)
+        return starts
+
+    def read_back(starts):
+        cycle = starts[len(starts) - 1] + BLOCK_CYCLES + 1
+        for target in ((0, 0, 0), (1, 0, 100), (2, 0, 200), (3, 0, 255), (0, 1, 50), (1, 1, 150), (2, 1, 10),
+                       (3, 1, 250)):
+            cycle = case.coefficient_read(cycle, *target) + 1
+        case.register_read(cycle + 1, PASSES)
+        return case.register_read(cycle + 3, ERRDROP)
+
+    # D = 3, 31 cycles a word, completes 13 blocks after s, so empty
+    starts = trickle_segment(cycle + 3 + LATENCY + 8, 3, 22)
+    case.error_block(starts[2] + 82, spacing=31)
+    cycle = read_back(starts)
+
+    # D = 2, 24 cycles a word, completes 11 blocks after s, so empty
+    starts = trickle_segment(cycle + LATENCY + 8, 2, 18)
+    case.error_block(starts[0] + 82, spacing=24)
+
+    # 6 cycles a word, completes 2 blocks after s, so empty
+    case.error_block(starts[12] + 101, spacing=6)
+    cycle = read_back(starts)
+
+    # D = 4, 24 cycles a word, completes 10 blocks after s, so empty
+    starts = trickle_segment(cycle + LATENCY + 8, 4, 19)
+    case.error_block(starts[0] + 25, spacing=24)
+
+    # 4 cycles a word, last word in the cycle before bin 0 of s = 14, serves the pass there
+    case.error_block(starts[12] + 3, spacing=4)
+    cycle = read_back(starts)
+    finish(case, cycle)
     return case
 
 
diff -ruN a/rtl/pass_scheduler.sv b/rtl/pass_scheduler.sv
--- a/rtl/pass_scheduler.sv
+++ b/rtl/pass_scheduler.sv
@@ -248,6 +248,7 @@
   logic                 error_choice;
   logic [BLOCK_NUMBER_BITS-1:0] completion_distance;
   logic                         completion_later;
+  logic [1:0]                   half_expired;     // the half's block is five or more blocks old
 
   assign first_word = error_valid && error_first && started;
   assign next_word = error_valid && !error_first && error_open;
@@ -270,7 +271,23 @@
   // Every decision reads the state at the start of the cycle, so a bin 0 in
   // the same cycle as the last error word is not yet the current block.
   assign completion_distance = half_tag[error_half] + BLOCK_NUMBER_BITS'(delay_latched) - block_number;
-  assign completion_later = !completion_distance[BLOCK_NUMBER_BITS-1] && (|completion_distance);
+  assign completion_later = !half_expired[error_half]
+      && !completion_distance[BLOCK_NUMBER_BITS-1] && (|completion_distance);
+
+  // A block five blocks old is past its block s at every D. The half is
+  // marked then, because the distance above wraps for a block that is still
+  // filling nine blocks after s, and a slow error block must not turn ready.
+  always_ff @(posedge clk) begin
+    for (int half = 0; half < 2; half++) begin
+      if (!rst_n) begin
+        half_expired[half] <= 1'b0;
+      end else if (error_accept && error_choice == half[0]) begin
+        half_expired[half] <= 1'b0;
+      end else if (bin_first && next_block - half_tag[half] == BLOCK_NUMBER_BITS'(5)) begin
+        half_expired[half] <= 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
