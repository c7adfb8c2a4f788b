diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -17,6 +17,7 @@
 START = 288
 BLOCK_CYCLES = 512
 DRAIN = 48
+CHAIN_GAP = 16
 
 
 # DATA
@@ -58,6 +59,7 @@
         self.spans = []
         self.length = 0
         self.figures = {}
+        self.parts = []
 
     def row(self, cycle):
         return self.rows.setdefault(cycle, Inputs())
@@ -192,6 +194,7 @@
 
     def stim_text(self):
         lines = [GENERATED, f"# {self.summary}"]
+        lines += [f"# {name} from cycle {offset}: {summary}" for name, offset, summary in self.parts]
         for cycle in sorted(self.rows):
             row = self.rows[cycle]
             if row.idle():
@@ -265,17 +268,17 @@
     case.register_write(FIRST_READY + 1, DELAY, 4)
     case.register_write(FIRST_READY + 3, STEP, 6)
 
-    starts = full_blocks(case, 13)
+    starts = full_blocks(case, 12)
     case.load_coefficients(starts[0] + 1, 24)
 
-    # E_5 and E_7 serve the passes at blocks 9 and 11, whose increments must not saturate
-    small = {5: 8, 7: 10}
-    for number in range(12):
-        case.error_block(starts[number + 1] + 40, bits=small.get(number, 12))
-    case.register_write(starts[8] + 301, STEP, 0)
-    case.register_write(starts[10] + 301, STEP, 2)
+    # E_n arrives in block n + 2. E_4 and E_6 serve the passes at blocks 8 and 10, whose increments must not saturate.
+    small = {4: 8, 6: 10}
+    for number in range(10):
+        case.error_block(starts[number + 2] + 40, bits=small.get(number, 12))
+    case.register_write(starts[7] + 301, STEP, 0)
+    case.register_write(starts[9] + 301, STEP, 2)
 
-    end = starts[12] + BLOCK_CYCLES
+    end = starts[11] + BLOCK_CYCLES
     cycle = end + 1
     readback = [(2, 3, 0), (3, 3, 17), (2, 3, 128), (3, 3, 255), (0, 3, 64),
                 (1, 2, 200), (2, 1, 99), (0, 0, 5), (3, 0, 250)]
@@ -636,6 +639,52 @@
     return case
 
 
+# (phase, spacing) of E_0, E_1, ...: the first word comes `phase` cycles after the bin 0 of block n + 2 at D = 4,
+# of block n + 1 at D = 3. Phase 512 puts it in the cycle of the next bin 0, and every block starts after the last
+# word of the one before.
+ERROR_STREAM = [(1, 1), (300, 2), (300, 1), (44, 2), (43, 2), (200, 1), (512, 2), (512, 1), (256, 1), (1, 2),
+                (1, 1), (400, 1), (512, 1), (300, 2), (299, 2), (450, 1), (200, 2), (511, 1), (300, 1)]
+
+
+def error_stream(case, starts, window, pattern=ERROR_STREAM):
+    """One error block per input block from block `window` on, E_n in the window that opens at block n + window."""
+    last = None
+    for number, block in enumerate(range(window, len(starts))):
+        phase, spacing = pattern[number]
+        cycles = case.error_block(starts[block] + phase, spacing=spacing)
+        assert last is None or cycles[0] > last, f"{case.name}: E_{number} overlaps the block before"
+        last = cycles[-1]
+
+
+def continuous_errors_d4():
+    case = Case("continuous_errors_d4", 1616, "D = 4 with four active partitions and an error block every input "
+                "block, paced and in bursts at phases across the window, so that a pass starts every two blocks and "
+                "every partition is refreshed every eight blocks.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 4)
+    case.register_write(FIRST_READY + 3, STEP, 7)
+    case.register_write(FIRST_READY + 5, LEAK, 2)
+    starts = full_blocks(case, 20)
+    readback = [(channel, partition, index) for partition in range(4) for channel in range(4)
+                for index in (partition * 60 + channel, 255 - partition * 40 - channel)]
+    case.load_coefficients(starts[0] + 1, 48, targets=readback[::2])
+
+    # E_0 serves block 4, every odd-numbered error block is dropped, and passes start at blocks 4, 6, ..., 18
+    error_stream(case, starts, 2)
+    for block in range(1, 20):
+        case.register_read(starts[block] + 21, PASSES)
+        case.register_read(starts[block] + 23, ERRDROP)
+
+    end = starts[19] + BLOCK_CYCLES
+    cycle = end + 1
+    for target in readback:
+        cycle = case.coefficient_read(cycle, *target) + 1
+    case.register_read(cycle + 1, PASSES)
+    case.register_read(cycle + 3, ERRDROP)
+    finish(case, cycle + 3)
+    return case
+
+
 def partition_rotation():
     case = Case("partition_rotation", 909, "Passes skipped for lack of error blocks and ACTIVE cut below the next partition.")
     case.reset(0)
@@ -668,16 +717,19 @@
     starts = full_blocks(case, 21)
     case.load_coefficients(starts[0] + 1, 40, partitions=(0, 1))
 
-    # E_4 and E_8 end in the cycle of the FREEZE write right before the bin 0 that they are due at
-    for number in range(20):
+    # E_n arrives in block n + 1 up to block 10 and in block n + 2 from block 11 on, where D is 4, so blocks 10
+    # and 11 both carry an E_9. E_4 and E_8 end in the cycle of the FREEZE write right before the bin 0 that they
+    # are due at.
+    for block in range(1, 21):
+        number = block - 1 if block <= 10 else block - 2
         if number in (4, 8):
-            case.error_block(starts[number + 1] + 1, spacing=2)
+            case.error_block(starts[block] + 1, spacing=2)
         elif number == 14:
-            case.error_block(starts[16])
+            case.error_block(starts[17])
         elif number == 15:
-            case.error_block(starts[16] + 260)
+            case.error_block(starts[17] + 260)
         else:
-            case.error_block(starts[number + 1] + 40)
+            case.error_block(starts[block] + 40)
     case.register_read(starts[1] + 301, FREEZE)
 
     # seen by block 6, which empties E_4, so E_5 is not taken
@@ -705,13 +757,13 @@
     case.register_read(starts[10] + 301, FREEZE)
     case.register_read(starts[10] + 303, PASSES)
 
-    # a write of 9 gives D = 4 from block 11 on
+    # a write of 9 gives D = 4 from block 11 on, where the E_9 of block 11 serves block 13
     case.register_write(starts[10] + 305, DELAY, 9)
     case.register_read(starts[11] + 301, DELAY)
 
-    # E_14 starts with the bin 0 of block 16, which ends the pass on E_10 and starts one on E_12. E_14 finds no
-    # free half and is dropped, and E_15 serves block 19.
-    case.register_read(starts[16] + 201, ERRDROP)
+    # E_14 starts with the bin 0 of block 17, which ends the pass on E_11 and starts one on E_13. E_14 is numbered
+    # from block 16 and dropped, because E_13 covers block 18, and E_15 takes the freed half and serves block 19.
+    case.register_read(starts[17] + 201, ERRDROP)
     case.register_read(starts[18] + 301, PASSES)
     case.register_read(starts[19] + 301, PASSES)
 
@@ -800,16 +852,18 @@
     case.register_write(FIRST_READY + 1, DELAY, 4)
     case.register_write(FIRST_READY + 3, STEP, 6)
     case.register_write(FIRST_READY + 5, FREEZE, 1)
-    starts = full_blocks(case, 17)
+    starts = full_blocks(case, 16)
     readback = [(0, 0, 30), (1, 0, 31), (2, 0, 32), (3, 0, 33), (0, 1, 34), (3, 1, 35)]
     case.load_coefficients(starts[0] + 1, 30, partitions=(0, 1), targets=readback)
-    for number in range(16):
-        case.error_block(starts[number + 1] + 40)
+
+    # E_n arrives in block n + 2
+    for number in range(14):
+        case.error_block(starts[number + 2] + 40)
     case.register_read(starts[1] + 301, FREEZE)
     case.register_read(starts[5] + 301, PASSES)
     case.register_read(starts[5] + 303, ERRDROP)
 
-    # E_2, ready since block 3, serves block 6 as the first pass since reset
+    # E_2 arrives after frozen block 4 has emptied E_0, and serves block 6 as the first pass since reset
     case.register_write(starts[6] - 1, FREEZE, 1 << 31)
     case.register_read(starts[6] + 301, FREEZE)
 
@@ -820,11 +874,11 @@
     case.register_read(starts[12] + 301, PASSES)
     case.register_read(starts[12] + 303, ERRDROP)
 
-    # block 13 still empties E_9, and the pass on E_11 at block 15 returns to partition 0
-    case.register_write(starts[13] + 1, FREEZE, 2)
-    case.register_read(starts[13] + 301, FREEZE)
+    # block 12 still empties E_8, and the pass on E_10 at block 14 returns to partition 0
+    case.register_write(starts[12] + 1, FREEZE, 2)
+    case.register_read(starts[12] + 305, FREEZE)
 
-    end = starts[16] + BLOCK_CYCLES
+    end = starts[15] + BLOCK_CYCLES
     cycle = end + 1
     for target in readback + [(2, 1, 250), (1, 1, 0)]:
         cycle = case.coefficient_read(cycle, *target) + 1
@@ -1036,9 +1090,36 @@
     return case
 
 
+# CHAINED CASES
+
+def chain(name, builders):
+    names = [build.__name__ for build in builders]
+    case = Case(name, 0, f"Parts played in turn, each from its own reset: {', '.join(names)}.")
+    offset = 0
+    for build in builders:
+        part = build()
+        assert part.rows[0].rst_n == 0, f"{part.name}: a chained part must start in reset"
+        for cycle, row in part.rows.items():
+            case.rows[cycle + offset] = row
+        case.spans += [(low + offset, high + offset) for low, high in part.spans]
+        for figure, value in part.figures.items():
+            assert case.figures.setdefault(figure, value) == value, f"{name}: parts differ on {figure}"
+        case.parts.append((part.name, offset, part.summary))
+        case.length = offset + part.length
+        offset = case.length + CHAIN_GAP
+    return case
+
+
+def freeze():
+    return chain("freeze", (freeze_boundary, freeze_hold, freeze_release))
+
+
+def errdrop():
+    return chain("errdrop", (errdrop_saturate, errdrop_clear, errdrop_reads))
+
+
 CASES = (workload, adapt_d4, error_phase, config_pass, reset_mid, malformed, odd_gaps,
-         continuous_errors, partition_rotation, freeze_boundary, freeze_hold, freeze_release,
-         errdrop_saturate, errdrop_clear, errdrop_reads)
+         continuous_errors, continuous_errors_d4, partition_rotation, freeze, errdrop)
 
 
 # MAIN
@@ -1047,13 +1128,15 @@
     stats = result.stats
     passes = " ".join(f"{block}:p{partition}" for _, block, _, partition in result.passes)
     frozen = " ".join(str(block) for _, block, _ in result.frozen)
-    return (f"{case.name:20} {case.length:6} cycles {stats['bins']:5} bins {len(result.outputs):5} out "
-            f"{stats['responses']:3} resp  passes {passes or '-'}  drops {len(result.drops)}  "
-            f"frozen {frozen or '-'}  "
-            f"updates {stats['updates_landed']}/{stats['updates_dropped_slot']}/"
-            f"{stats['updates_dropped_config_write']} moved {stats['updates_moved']}  "
-            f"saturated out {stats['output_samples_saturated']} inc {stats['increment_saturated']} "
-            f"w {stats['weights_saturated']}")
+    lines = [f"{case.name:20} {case.length:6} cycles {stats['bins']:5} bins {len(result.outputs):5} out "
+             f"{stats['responses']:3} resp  passes {passes or '-'}  drops {len(result.drops)}  "
+             f"frozen {frozen or '-'}  "
+             f"updates {stats['updates_landed']}/{stats['updates_dropped_slot']}/"
+             f"{stats['updates_dropped_config_write']} moved {stats['updates_moved']}  "
+             f"saturated out {stats['output_samples_saturated']} inc {stats['increment_saturated']} "
+             f"w {stats['weights_saturated']}"]
+    lines += [f"  {name:18} from cycle {offset}" for name, offset, _ in case.parts]
+    return "\n".join(lines)
 
 
 def main():
@@ -1063,7 +1146,8 @@
     parser.add_argument("names", nargs="*")
     arguments = parser.parse_args()
 
-    stale = []
+    problems = []
+    written = set()
     for build in CASES:
         if arguments.names and build.__name__ not in arguments.names:
             continue
@@ -1072,15 +1156,30 @@
         print(describe(case, result))
         for suffix, text in ((".stim", case.stim_text()), (".exp", case.exp_text(result))):
             path = arguments.out / (case.name + suffix)
-            if arguments.check:
-                if not path.exists() or path.read_text() != text:
-                    stale.append(path)
-            else:
+            written.add(path)
+            if not arguments.check:
                 path.parent.mkdir(parents=True, exist_ok=True)
                 path.write_text(text)
-    for path in stale:
-        print(f"out of date: {path}")
-    return 1 if stale else 0
+            elif not path.exists():
+                problems.append(f"missing: {path}")
+            elif path.read_text() != text:
+                problems.append(f"out of date: {path}")
+
+    # Leftover case files are removed only when they carry the generated header, so that nothing else in the
+    # folder is lost.
+    if not arguments.names and arguments.out.is_dir():
+        for path in sorted(arguments.out.glob("*.stim")) + sorted(arguments.out.glob("*.exp")):
+            if path in written:
+                continue
+            if arguments.check:
+                problems.append(f"written by no case: {path}")
+            elif path.read_text().startswith(GENERATED):
+                path.unlink()
+                print(f"removed: {path}")
+
+    for problem in problems:
+        print(problem)
+    return 1 if problems else 0
 
 
 if __name__ == "__main__":
diff -ruN a/model/gadolinite_model.py b/model/gadolinite_model.py
--- a/model/gadolinite_model.py
+++ b/model/gadolinite_model.py
@@ -484,7 +484,10 @@
         if before.block is None:
             self.stats["error_blocks_ignored"] += 1
             return
-        number = before.block - 1
+
+        # At D = 4 the block is numbered one lower, so that a half is held for four blocks at most and the two
+        # halves carry a pass every two blocks.
+        number = before.block - (2 if before.delay == 4 else 1)
 
         # The steps read the halves as they were before a bin 0 in the same cycle, which has already acted on them.
         decisions = {self._place(number, view) for view in self._variants(before)}
diff -ruN a/rtl/pass_scheduler.sv b/rtl/pass_scheduler.sv
--- a/rtl/pass_scheduler.sv
+++ b/rtl/pass_scheduler.sv
@@ -56,10 +56,14 @@
   logic                         started;
   logic [BLOCK_NUMBER_BITS-1:0] block_number;
   logic [BLOCK_NUMBER_BITS-1:0] next_block;
-  logic [BLOCK_NUMBER_BITS-1:0] error_tag;         // b - 1
+  logic [BLOCK_NUMBER_BITS-1:0] error_tag;          // b - 1
   logic [BLOCK_NUMBER_BITS-1:0] error_tag_previous; // b - 2
+  logic [BLOCK_NUMBER_BITS-1:0] error_number;       // n of an error block starting now
+  logic [BLOCK_NUMBER_BITS-1:0] error_number_previous; // n - 1
   logic [2:0]                   delay_latched;
 
+  // At D = 4 an error block is numbered b - 2, so that a half is held for
+  // four blocks at most and two halves carry a pass every two blocks.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       started <= 1'b0;
@@ -67,6 +71,8 @@
       next_block <= '0;
       error_tag <= BLOCK_NUMBER_BITS'(14);
       error_tag_previous <= BLOCK_NUMBER_BITS'(13);
+      error_number <= BLOCK_NUMBER_BITS'(14);
+      error_number_previous <= BLOCK_NUMBER_BITS'(13);
       delay_latched <= DELAY_RESET;
     end else if (bin_first) begin
       started <= 1'b1;
@@ -74,6 +80,8 @@
       next_block <= next_block + 1'b1;
       error_tag <= block_number;
       error_tag_previous <= error_tag;
+      error_number <= (delay == 3'd4) ? error_tag : block_number;
+      error_number_previous <= (delay == 3'd4) ? error_tag_previous : error_tag;
       delay_latched <= delay;
     end
   end
@@ -248,7 +256,7 @@
   always_comb begin
     for (int half = 0; half < 2; half++) begin
       taken_by_half[half] = half_state[half] == HALF_READY
-          && (half_tag[half] == error_tag || half_tag[half] == error_tag_previous);
+          && (half_tag[half] == error_number || half_tag[half] == error_number_previous);
       free[half] = half_state[half] == HALF_EMPTY || half_state[half] == HALF_FILLING;
     end
   end
@@ -332,8 +340,8 @@
         half_tag[half] <= '0;
         half_slot[half] <= '0;
       end else if (error_accept && error_choice == half[0]) begin
-        half_tag[half] <= error_tag;
-        half_slot[half] <= SLOTS'(1) << error_tag[2:0];
+        half_tag[half] <= error_number;
+        half_slot[half] <= SLOTS'(1) << error_number[2:0];
       end
     end
   end
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -8,8 +8,11 @@
 from model import (  # noqa: E402
     ACTIVE, DELAY, ERRDROP, FREEZE, PASSES, OutsideSpecification, increment, leak_update, pack_coefficient, run,
 )
-from model.cases import FIRST_READY, START, Case, full_blocks  # noqa: E402
-from model.gadolinite_model import BINS, pack  # noqa: E402
+from model.cases import (  # noqa: E402
+    CHAIN_GAP, ERROR_STREAM, FIRST_READY, START, Case, continuous_errors_d4, errdrop, errdrop_clear, errdrop_reads,
+    errdrop_saturate, error_stream, freeze, freeze_boundary, freeze_hold, freeze_release, full_blocks,
+)
+from model.gadolinite_model import BINS, Output, pack  # noqa: E402
 
 
 def test_filter_bin():
@@ -66,14 +69,50 @@
     assert result.outputs[end + 21].data == 2 << 92 | ERRDROP << 80 | 3
 
 
+# one word every two cycles from the bin 0, or bursts, every block ending before the next bin 0
+D2_STREAM = [(1, 2), (256, 1), (1, 1), (128, 1), (1, 2), (200, 1)] * 4
+
+
+def continuous_run(delay, pattern):
+    """The stimulus shape of continuous_errors_d4, at D = 2 or 3 with E_n in block n + 1."""
+    case = Case("continuous", 14, "")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, delay)
+    starts = full_blocks(case, 20)
+    error_stream(case, starts, 1, pattern)
+    case.length = starts[19] + 560
+    return run(case.stimulus())
+
+
+def test_error_block_every_block_serves_a_pass_every_two_blocks():
+    # D = 4, with E_n in block n + 2, and every partition refreshed every eight blocks
+    result = run(continuous_errors_d4().stimulus())
+    assert [(block, number) for _, block, number, _ in result.passes] == [(4 + 2 * j, 2 * j) for j in range(8)]
+    assert [partition for *_, partition in result.passes] == [0, 1, 2, 3] * 2
+    assert [(number, reason) for _, number, reason in result.drops] == [(n, "taken") for n in range(1, 18, 2)]
+    assert result.stats["error_blocks_ready"] == 9
+    assert result.stats["error_blocks_late"] == result.stats["error_blocks_abandoned"] == 0
+
+    for delay, pattern in ((3, ERROR_STREAM), (2, D2_STREAM)):
+        result = continuous_run(delay, pattern)
+        blocks = list(range(delay, 20, 2))
+        assert [(block, number) for _, block, number, _ in result.passes] == [(b, b - delay) for b in blocks]
+        assert [partition for *_, partition in result.passes] == [j % 4 for j in range(len(blocks))]
+        assert [(number, reason) for _, number, reason in result.drops] == [(n, "taken") for n in range(1, 19, 2)]
+        assert result.stats["error_blocks_late"] == result.stats["error_blocks_abandoned"] == 0
+
+
 def frozen_run(blocks, writes, delay=2, active=None, reset_block=None):
-    """Errors every block; writes are (block, offset from its bin 0, address, value)."""
+    """Errors every block, E_n in block n + 1, or in block n + 2 at D = 4.
+
+    Writes are (block, offset from its bin 0, address, value)."""
     case = Case("freeze", 3, "")
     case.reset(0)
     case.register_write(FIRST_READY + 1, DELAY, delay)
     starts = full_blocks(case, blocks)
-    for number in range(blocks - 1):
-        case.error_block(starts[number + 1] + 40)
+    window = 2 if delay == 4 else 1
+    for number in range(blocks - window):
+        case.error_block(starts[number + window] + 40)
     for block, offset, address, value in writes:
         case.register_write(starts[block] + offset, address, value)
     end = starts[blocks - 1] + 512
@@ -134,22 +173,39 @@
     assert [(block, number) for _, block, number in result.frozen] == [(4, 2), (5, 3)]
     assert [(cycle, number) for cycle, number, _ in result.drops] == [(starts[2] + 40, 1), (starts[4], 2)]
 
-    # at D = 4 block 6 ends the pass on E_0 and starts one on E_2, so no half is free for E_4 at that bin 0
+    # at D = 4 block 6 ends the pass on E_0 and starts one on E_2. A block that starts with that bin 0 is numbered
+    # from block 5, so it is E_3 and is dropped, because E_2 covers block 7, although E_0's half is free after it.
     case = Case("same_cycle_pass_end", 8, "")
     case.reset(0)
     case.register_write(FIRST_READY + 1, DELAY, 4)
     starts = full_blocks(case, 11)
-    for number in range(10):
-        if number == 4:
+    for number in range(9):
+        if number == 3:
             case.error_block(starts[6])
-        elif number == 5:
+        elif number == 4:
             case.error_block(starts[6] + 260)
         else:
-            case.error_block(starts[number + 1] + 40)
+            case.error_block(starts[number + 2] + 40)
     case.length = starts[10] + 560
     result = run(case.stimulus())
-    assert (starts[6], 4, "full") in result.drops
-    assert [(block, number) for _, block, number, _ in result.passes] == [(4, 0), (6, 2), (9, 5)]
+    assert (starts[6], 3, "taken") in result.drops
+    assert [(block, number) for _, block, number, _ in result.passes] == [(4, 0), (6, 2), (8, 4), (10, 6)]
+
+    # D set to 3 by that bin 0 does not number the block, so it is E_4 and too late for block 7
+    case = Case("same_cycle_delay", 9, "")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 4)
+    starts = full_blocks(case, 11)
+    for number in range(4):
+        case.error_block(starts[number + 2] + 40)
+    case.register_write(starts[7] - 1, DELAY, 3)
+    case.error_block(starts[7])
+    case.error_block(starts[8] + 40)
+    case.length = starts[10] + 560
+    result = run(case.stimulus())
+    assert result.stats["error_blocks_late"] == 1
+    assert [(number, reason) for _, number, reason in result.drops] == [(1, "taken"), (3, "taken")]
+    assert [(block, number) for _, block, number, _ in result.passes] == [(4, 0), (6, 2), (10, 7)]
 
 
 def test_freeze_write_before_and_after_bin_0():
@@ -389,3 +445,41 @@
     assert [(block, number) for _, block, number, _ in result.passes] == [(2, 0)]
     assert result.outputs[starts[2] + 321].data & 0xFF == 1
     assert result.outputs[read + 20].data & 0xFF == 0
+
+
+@pytest.mark.parametrize("chained, builders", [
+    (freeze, (freeze_boundary, freeze_hold, freeze_release)),
+    (errdrop, (errdrop_saturate, errdrop_clear, errdrop_reads)),
+])
+def test_chained_case_plays_every_part_as_alone(chained, builders):
+    case = chained()
+    whole = run(case.stimulus())
+    assert [name for name, _, _ in case.parts] == [build.__name__ for build in builders]
+
+    rows = {}
+    ready = []
+    outputs = {}
+    passes = []
+    drops = []
+    frozen = []
+    for build, (_, offset, _) in zip(builders, case.parts):
+        part = build()
+        alone = run(part.stimulus())
+        assert offset == len(ready)
+        rows.update({cycle + offset: row for cycle, row in part.rows.items()})
+        ready += alone.ready + [alone.ready[-1]] * CHAIN_GAP
+        for cycle, output in alone.outputs.items():
+            outputs[cycle + offset] = Output(output.kind, output.first, output.data, output.source + offset)
+        passes += [(cycle + offset, *rest) for cycle, *rest in alone.passes]
+        drops += [(cycle + offset, *rest) for cycle, *rest in alone.drops]
+        frozen += [(cycle + offset, *rest) for cycle, *rest in alone.frozen]
+    assert whole.figures == alone.figures
+
+    # the last part has no gap after it
+    assert case.length == len(ready) - CHAIN_GAP
+    assert case.rows == rows
+    assert whole.ready == ready[:case.length]
+    assert whole.outputs == outputs
+    assert whole.passes == passes
+    assert whole.drops == drops
+    assert whole.frozen == frozen
