diff -ruN a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -18,6 +18,7 @@
   output logic [1:0]          active_next,    // values after this cycle's write
   output logic [2:0]          delay_next,
   output logic                freeze_next,    // FREEZE after this cycle's write
+  output logic                errdrop_clear,  // write to ERRDROP this cycle
 
   output logic                beat_load,      // the word pipeline carries a beat
   output logic                header_select,  // ... with the stored header as data
@@ -129,6 +130,9 @@
     end
   end
 
+  // ERRDROP is counted in the pass scheduler, and a write of any value clears it.
+  assign errdrop_clear = register_write && address == REG_ERRDROP;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       step <= STEP_RESET;
diff -ruN a/rtl/gadolinite.sv b/rtl/gadolinite.sv
--- a/rtl/gadolinite.sv
+++ b/rtl/gadolinite.sv
@@ -78,6 +78,7 @@
   logic [1:0]           active_next;
   logic [2:0]           delay_next;
   logic                 freeze_next;
+  logic                 errdrop_clear;
   logic [7:0]           passes;
   logic [7:0]           errdrop;
   logic                 bin_accept;
@@ -129,6 +130,7 @@
     .active_next(active_next),
     .delay_next(delay_next),
     .freeze_next(freeze_next),
+    .errdrop_clear(errdrop_clear),
     .beat_load(beat_load),
     .header_select(header_select),
     .header_word(header_word),
@@ -171,6 +173,7 @@
     .active_next(active_next),
     .delay_next(delay_next),
     .freeze_next(freeze_next),
+    .errdrop_clear(errdrop_clear),
     .error_valid(error_valid),
     .error_first(error_first),
     .error_data(error_data),
diff -ruN a/rtl/pass_scheduler.sv b/rtl/pass_scheduler.sv
--- a/rtl/pass_scheduler.sv
+++ b/rtl/pass_scheduler.sv
@@ -16,6 +16,7 @@
   input  logic [1:0]             active_next,    // register values of the next cycle
   input  logic [2:0]             delay_next,
   input  logic                   freeze_next,
+  input  logic                   errdrop_clear,
 
   input  logic                   error_valid,
   input  logic                   error_first,
@@ -280,7 +281,9 @@
       if (error_accept) begin
         error_half <= error_choice;
       end
-      if (error_drop) begin
+      if (errdrop_clear) begin
+        errdrop <= '0;
+      end else if (error_drop && !(&errdrop)) begin
         errdrop <= errdrop + 1'b1;
       end
     end
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -139,11 +139,21 @@
             self.config(cycle, word)
         return cycles[-1]
 
-    def register_write(self, cycle, address, value):
-        return self.packet(self.free_after(cycle, 1), [register_write(address, value)])
+    def register_write(self, cycle, address, value, exact=False):
+        cycles = self.free_after(cycle, 1)
+        if exact:
+            assert cycles[0] == cycle, f"{self.name}: cycle {cycle} is not free"
+        return self.packet(cycles, [register_write(address, value)])
 
-    def register_read(self, cycle, address):
-        return self.packet(self.free_after(cycle, 1), [register_read(address)])
+    def register_read(self, cycle, address, exact=False):
+        cycles = self.free_after(cycle, 1)
+        if exact:
+            assert cycles[0] == cycle, f"{self.name}: cycle {cycle} is not free"
+        return self.packet(cycles, [register_read(address)])
+
+    def error_firsts(self, cycles):
+        for cycle in cycles:
+            self.error(cycle, first=1)
 
     def coefficient_write(self, cycle, channel, partition, index, word=None, last=False):
         """Place a write from `cycle` on, or ending exactly at `cycle` when `last` is set."""
@@ -157,12 +167,14 @@
         header = coefficient_header(OP_COEFFICIENT_WRITE, channel, partition, index)
         return self.packet(cycles, [header, word & (1 << 64) - 1, word >> 64])
 
-    def coefficient_read(self, cycle, channel, partition, index, exact=False):
+    def coefficient_read(self, cycle, channel, partition, index, exact=False, second=None):
         cycles = self.free_after(cycle, 2)
         if exact:
             assert cycles[0] == cycle, f"{self.name}: cycle {cycle} is not free"
         header = coefficient_header(OP_COEFFICIENT_READ, channel, partition, index)
-        return self.packet(cycles, [header, self.random.getrandbits(64)])
+        if second is None:
+            second = self.random.getrandbits(64)
+        return self.packet(cycles, [header, second])
 
     def load_coefficients(self, cycle, count, partitions=range(4), targets=()):
         targets = list(targets)
@@ -743,7 +755,7 @@
     for index, distance in ((10, 1), (20, 3), (30, 5), (40, 7), (50, 2), (70, 4), (90, 6)):
         case.coefficient_write(bins[index] + distance, 3, 0, index, last=True)
 
-    # every first word is discarded, because the ready E_6 covers block 10, and ERRDROP wraps
+    # every first word is discarded, because the ready E_6 covers block 10, and ERRDROP saturates
     for cycle in range(starts[8] + 40, starts[8] + 340):
         case.error(cycle, first=1)
 
@@ -822,8 +834,211 @@
     return case
 
 
+def spaced_blocks(case, count, gap, start=START):
+    starts = {}
+    for block in range(count):
+        starts[block] = start + (BLOCK_CYCLES + gap) * block
+        case.block(starts[block])
+    return starts
+
+
+def errdrop_saturate():
+    case = Case("errdrop_saturate", 1313, "ERRDROP driven past 255 by one-word error blocks that a ready half and "
+                "then its pass cover, read at 250, 254 and 255 while it counts, then cleared from 255.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, STEP, 6)
+    starts = full_blocks(case, 4)
+    case.load_coefficients(starts[0] + 1, 12)
+
+    # E_0 is ready from the cycle after its bin 255 and covers blocks 2 and 3
+    case.error_block(starts[1] + 1)
+
+    # 255 drops numbered 0 up to the bin 0 of block 2, then drops numbered 1 that the pass at block 2 covers
+    first_drop = starts[1] + 257
+    case.error_firsts(range(first_drop, starts[2]))
+    case.error_firsts(range(starts[2] + 1, starts[2] + 41))
+    # reads 250, 252, 254, 255 and 255
+    for offset in (250, 252, 254, 256, 258):
+        case.register_read(first_drop + offset, ERRDROP, exact=True)
+    case.register_read(starts[2] + 101, ERRDROP)
+    case.register_read(starts[2] + 201, PASSES)
+
+    # E_2 is ready and covers block 4, so these drops stay at 255 until the write
+    case.error_block(starts[3] + 1)
+    case.error_firsts(range(starts[3] + 260, starts[3] + 281))
+    case.register_read(starts[3] + 291, ERRDROP)
+    case.register_write(starts[3] + 301, ERRDROP, 0xFF)
+    case.register_read(starts[3] + 303, ERRDROP)
+    case.error_firsts((starts[3] + 305, starts[3] + 306))
+    case.register_read(starts[3] + 307, ERRDROP)
+    case.register_read(starts[3] + 309, ERRDROP)
+
+    end = starts[3] + BLOCK_CYCLES
+    cycle = end + 1
+    for address in (PASSES, ERRDROP):
+        cycle = case.register_read(cycle + 1, address)
+    finish(case, cycle)
+    return case
+
+
+def errdrop_clear():
+    case = Case("errdrop_clear", 1414, "ERRDROP writes with a drop in the same cycle, the cycle before and the cycle "
+                "after, reads in the cycle after a write, a write during a pass and writes while frozen, coefficient "
+                "words that look like a write to 0x05, and error blocks before and with the first bin 0 after a "
+                "reset, which are not counted.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, STEP, 7)
+    case.register_write(FIRST_READY + 3, LEAK, 2)
+
+    # 64 free cycles after each block
+    gap = 64
+    starts = spaced_blocks(case, 6, gap)
+    case.load_coefficients(starts[0] + 1, 16)
+    case.error_block(starts[1] + 1)
+    case.error_firsts(range(starts[1] + 260, starts[1] + 280))
+
+    # clears while E_0 is ready, in the gap after block 1
+    free = starts[1] + BLOCK_CYCLES
+    case.register_read(free + 1, ERRDROP, exact=True)
+    case.error_firsts((free + 9, free + 10, free + 11, free + 12))
+    case.register_write(free + 10, ERRDROP, 0xFFFFFFFF, exact=True)
+    case.register_read(free + 11, ERRDROP, exact=True)
+    case.register_read(free + 13, ERRDROP, exact=True)
+    case.register_write(free + 20, ERRDROP, ERRDROP, exact=True)
+    case.error_firsts((free + 21,))
+    case.register_read(free + 21, ERRDROP, exact=True)
+    case.register_read(free + 22, ERRDROP, exact=True)
+    case.error_firsts((free + 29,))
+    case.register_write(free + 30, ERRDROP, 0, exact=True)
+    case.register_read(free + 31, ERRDROP, exact=True)
+
+    # during the pass on E_0, whose second block covers these drops
+    base = starts[2]
+    case.error_firsts(range(base + 101, base + 122))
+    case.register_write(base + 111, ERRDROP, 1, exact=True)
+    case.register_read(base + 113, ERRDROP, exact=True)
+    case.register_read(base + 115, ERRDROP, exact=True)
+    case.register_read(base + 117, PASSES, exact=True)
+    case.register_read(base + 131, ERRDROP, exact=True)
+
+    # frozen from block 4 on; E_2 is ready for block 4 and is emptied there
+    base = starts[3]
+    case.error_block(base + 1)
+    case.register_write(base + 301, FREEZE, 1)
+    case.error_firsts(range(base + 341, base + 361))
+    case.register_read(base + 331, FREEZE)
+    case.register_write(base + 351, ERRDROP, 0x80000000, exact=True)
+    case.register_read(base + 353, ERRDROP, exact=True)
+    free = base + BLOCK_CYCLES
+    case.error_firsts(range(free + 1, free + 11))
+    case.register_read(free + 11, ERRDROP, exact=True)
+
+    # E_3 is ready in frozen block 4 and still covers block 5, so drops go on while frozen
+    base = starts[4]
+    case.error_block(base + 1)
+    case.error_firsts(range(base + 300, base + 330))
+    case.register_read(base + 311, ERRDROP, exact=True)
+    case.register_write(base + 321, ERRDROP, 0x55, exact=True)
+    case.register_read(base + 323, ERRDROP, exact=True)
+    case.register_read(base + 341, ERRDROP, exact=True)
+    case.register_read(base + 343, PASSES)
+
+    # FREEZE back to 0 before block 5, which starts a pass on E_3
+    case.register_write(base + 401, FREEZE, 0)
+    case.register_read(starts[5] + 301, PASSES)
+
+    end = starts[5] + BLOCK_CYCLES
+    cycle = end + 1
+    for target in ((0, 0, 40), (2, 0, 41), (1, 1, 42)):
+        cycle = case.coefficient_read(cycle, *target) + 1
+    for address in (PASSES, ERRDROP, FREEZE):
+        cycle = case.register_read(cycle + 1, address)
+
+    # coefficient words that look like a write to 0x05, while ERRDROP is 8
+    lookalikes = [register_write(ERRDROP, value) for value in (0, 0xFFFFFFFF, 5)]
+    low_half = (1 << 64) - 1
+    ordinary = coefficient_word(case.random)
+    targets = ((2, 3, 200), (1, 2, 201))
+    words = (ordinary & ~low_half | lookalikes[0], lookalikes[1] << 64 | ordinary & low_half)
+    for target, word in zip(targets, words):
+        cycle = case.coefficient_write(cycle + 2, *target, word=word)
+        cycle = case.register_read(cycle + 1, ERRDROP)
+    cycle = case.coefficient_read(cycle + 2, *targets[1], second=lookalikes[2])
+    cycle = case.register_read(cycle + 1, ERRDROP)
+    cycle = case.coefficient_read(cycle + 2, *targets[0])
+    cycle = case.register_read(cycle + 1, ERRDROP)
+
+    # after a reset, error blocks that start before and with the first bin 0 have no number
+    ready = case.reset(cycle + LATENCY + 8)
+    case.error_block(ready + 2)
+    case.error_firsts((ready + 270,))
+    starts = spaced_blocks(case, 2, 0, start=ready + 280)
+    case.error_block(starts[0])
+    case.register_read(starts[0] + 301, ERRDROP)
+
+    # E_0 then takes blocks 2 and 3, so the next first word is counted from 0
+    case.error_block(starts[1] + 1)
+    case.error_firsts((starts[1] + 300,))
+    case.register_read(starts[1] + 299, PASSES)
+    case.register_read(starts[1] + 301, ERRDROP)
+
+    cycle = starts[1] + BLOCK_CYCLES + 1
+    for address in (PASSES, ERRDROP):
+        cycle = case.register_read(cycle + 1, address)
+    finish(case, cycle)
+    return case
+
+
+def errdrop_reads():
+    case = Case("errdrop_reads", 1515, "D = 3 with one error block each block, every other one dropped, and ERRDROP "
+                "read from 20 cycles before to 20 cycles after a drop and a write, between blocks and amid bins.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 3)
+    case.register_write(FIRST_READY + 3, STEP, 7)
+    gap = 64
+    starts = spaced_blocks(case, 7, gap)
+    case.load_coefficients(starts[0] + 1, 16)
+
+    # E_1 and E_3 start after the last bin of their blocks and are cut short to leave the error port to the next
+    # block, E_5 starts amid the bins of block 6
+    drops = {1: starts[2] + BLOCK_CYCLES + 20, 3: starts[4] + BLOCK_CYCLES + 20, 5: starts[6] + 41}
+    for number in range(6):
+        if number in (1, 3):
+            case.error_block(drops[number], count=40)
+        else:
+            case.error_block(drops.get(number, starts[number + 1] + 41))
+
+    # around the drop of E_1
+    drop = drops[1]
+    for distance in (-20, -19, -2, -1, 0, 1, 2, 3, 19, 20, 21):
+        case.register_read(drop + distance, ERRDROP, exact=True)
+
+    # around a write and the drop of E_3 that follows it
+    drop = drops[3]
+    write = drop - 8
+    case.register_read(write - 19, ERRDROP, exact=True)
+    case.register_read(write - 1, ERRDROP, exact=True)
+    case.register_write(write, ERRDROP, 0xFFFFFFFF, exact=True)
+    for distance in (-7, -1, 0, 1, 12, 20):
+        case.register_read(drop + distance, ERRDROP, exact=True)
+
+    # amid the bins of block 6
+    drop = drops[5]
+    for distance in (-20, -2, 0, 2, 20):
+        case.register_read(drop + distance, ERRDROP, exact=True)
+    case.register_read(starts[6] + 301, PASSES)
+
+    end = starts[6] + BLOCK_CYCLES
+    cycle = end + 1
+    for address in (PASSES, ERRDROP):
+        cycle = case.register_read(cycle + 1, address)
+    finish(case, cycle)
+    return case
+
+
 CASES = (workload, adapt_d4, error_phase, config_pass, reset_mid, malformed, odd_gaps,
-         continuous_errors, partition_rotation, freeze_boundary, freeze_hold, freeze_release)
+         continuous_errors, partition_rotation, freeze_boundary, freeze_hold, freeze_release,
+         errdrop_saturate, errdrop_clear, errdrop_reads)
 
 
 # MAIN
diff -ruN a/model/gadolinite_model.py b/model/gadolinite_model.py
--- a/model/gadolinite_model.py
+++ b/model/gadolinite_model.py
@@ -21,6 +21,8 @@
 REGISTER_BITS = {STEP: 4, LEAK: 4, ACTIVE: 2, DELAY: 3, PASSES: 8, ERRDROP: 8, FREEZE: 1}
 REGISTER_RESET = {STEP: 8, LEAK: 0, ACTIVE: 3, DELAY: 2, PASSES: 0, ERRDROP: 0, FREEZE: 0}
 WRITABLE = (STEP, LEAK, ACTIVE, DELAY, FREEZE)
+ERRDROP_LIMIT = 255
+EXACT_READS = (ERRDROP,)        # read by the cycle rule, with no window
 
 OP_REGISTER_WRITE = 1
 OP_REGISTER_READ = 2
@@ -273,6 +275,7 @@
             "blocks_complete": 0, "blocks_short": 0,
             "increment_saturated": 0, "error_blocks_abandoned": 0,
             "error_blocks_ready": 0, "error_blocks_late": 0,
+            "drops_cleared": 0, "error_blocks_ignored": 0,
         }
         self.in_reset = False
         self.ready_from = None
@@ -310,6 +313,7 @@
         self.error_index = 0
         self.last_spectrum = None
         self.first_bin = None
+        self.errdrop_cleared = None
 
     def _cycle(self, cycle, inputs):
         if inputs.rst_n == 0:
@@ -327,6 +331,7 @@
             return
         self.ready[cycle] = 1
 
+        # The input word goes first, so a read does not see a drop of its own cycle and a clear wins over one.
         before = self._view()
         if inputs.in_valid:
             if inputs.in_kind == 0:
@@ -475,8 +480,10 @@
         self.error_half = None
 
     def _error_first(self, cycle, data, before):
+        # With no bin 0 before it, the block has no number and is ignored, its later words included.
         if before.block is None:
-            raise OutsideSpecification(f"error block at {cycle} before any input block")
+            self.stats["error_blocks_ignored"] += 1
+            return
         number = before.block - 1
 
         # The steps read the halves as they were before a bin 0 in the same cycle, which has already acted on them.
@@ -491,7 +498,7 @@
                 self.stats["error_blocks_abandoned"] += 1
         self.error_half = None
         if isinstance(decision, str):
-            self._set_register(cycle, ERRDROP, (self.registers[ERRDROP] + 1) & 0xFF)
+            self._count_drop(cycle)
             self.drop_log.append((cycle, number, decision))
             return
         half = self.halves[decision]
@@ -502,6 +509,12 @@
         self.error_half = decision
         self.error_index = 1
 
+    def _count_drop(self, cycle):
+        if self.errdrop_cleared == cycle:
+            self.stats["drops_cleared"] += 1
+            return
+        self._set_register(cycle, ERRDROP, min(ERRDROP_LIMIT, self.registers[ERRDROP] + 1))
+
     @staticmethod
     def _variants(view):
         views = [[]]
@@ -560,6 +573,10 @@
             self.packet = None
 
     def _register_write(self, cycle, address, value):
+        if address == ERRDROP:
+            self.errdrop_cleared = cycle
+            self._set_register(cycle, ERRDROP, 0)
+            return
         if address not in WRITABLE:
             return
         if address == DELAY:
@@ -578,6 +595,8 @@
 
     def _check_register_reads(self):
         for cycle, address in self.register_reads:
+            if address in EXACT_READS:
+                continue
             for change in self.register_changes.get(address, []):
                 if abs(change - cycle) <= REGISTER_READ_WINDOW:
                     raise OutsideSpecification(f"register read at {cycle} too close to a change at {change}")
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,13 +1,15 @@
 import sys
 from pathlib import Path
 
+import pytest
+
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model import (  # noqa: E402
-    ACTIVE, DELAY, ERRDROP, FREEZE, PASSES, increment, leak_update, pack_coefficient, run,
+    ACTIVE, DELAY, ERRDROP, FREEZE, PASSES, OutsideSpecification, increment, leak_update, pack_coefficient, run,
 )
-from model.cases import FIRST_READY, Case, full_blocks  # noqa: E402
-from model.gadolinite_model import pack  # noqa: E402
+from model.cases import FIRST_READY, START, Case, full_blocks  # noqa: E402
+from model.gadolinite_model import BINS, pack  # noqa: E402
 
 
 def test_filter_bin():
@@ -211,3 +213,179 @@
     assert [(block, partition) for _, block, _, partition in result.passes] == [(2, 0)]
     assert result.outputs[end + 20].data == 2 << 92 | FREEZE << 80
     assert result.outputs[end + 21].data == 2 << 92 | PASSES << 80 | 1
+
+
+def errdrop_run(drops=(), writes=(), reads=(), extra_reads=(), freeze=False):
+    """E_0 stays ready after block 1, so every first word from `base` on is dropped; offsets count from `base`."""
+    case = Case("errdrop", 9, "")
+    case.reset(0)
+    if freeze:
+        case.register_write(FIRST_READY + 1, FREEZE, 1)
+    starts = full_blocks(case, 2)
+    case.error_block(starts[1] + 1)
+    base = starts[1] + 520
+    case.error_firsts(base + offset for offset in drops)
+    for offset, value in writes:
+        case.register_write(base + offset, ERRDROP, value, exact=True)
+    for offset in reads:
+        case.register_read(base + offset, ERRDROP, exact=True)
+    for offset, address in extra_reads:
+        case.register_read(base + offset, address, exact=True)
+    case.length = base + max(list(reads) + [offset for offset, _ in extra_reads] + [0]) + 40
+    result = run(case.stimulus())
+    values = [result.outputs[base + offset + 20].data & 0xFF for offset in reads]
+    extra = [result.outputs[base + offset + 20].data & 0xFF for offset, _ in extra_reads]
+    return result, values, extra
+
+
+def test_errdrop_saturates_at_255():
+    result, values, _ = errdrop_run(drops=range(300), reads=(0, 1, 250, 254, 255, 256, 257, 300, 320))
+    assert values == [0, 1, 250, 254, 255, 255, 255, 255, 255]
+    assert len(result.drops) == 300
+
+
+def test_errdrop_write_clears_whatever_the_value():
+    values_written = (0, 5, 0xFF, 0x100, 1 << 31, 0xFFFFFFFF)
+    writes = [(40 + 20 * position, value) for position, value in enumerate(values_written)]
+    drops = [offset - 10 for offset, _ in writes] + [offset - 9 for offset, _ in writes]
+    reads = [offset + 1 for offset, _ in writes]
+    _, values, _ = errdrop_run(drops=[0, 1, 2] + drops, writes=writes, reads=[29] + reads)
+    assert values == [3] + [0] * len(values_written)
+
+
+def test_errdrop_write_leaves_other_registers():
+    others = [(200 + 2 * address, address) for address in (0, 1, 2, 3, 4, 6)]
+    _, _, before = errdrop_run(drops=range(5), extra_reads=others)
+    _, values, after = errdrop_run(drops=range(5), writes=[(100, 0xFFFFFFFF)], reads=(99, 101), extra_reads=others)
+    assert values == [5, 0]
+    assert after == before == [8, 0, 3, 2, 0, 0]
+
+
+def test_errdrop_write_wins_over_a_drop_in_its_cycle():
+    # drops one cycle before, in the cycle of the write, and one cycle after
+    result, values, _ = errdrop_run(drops=(0, 1, 9, 10, 11), writes=[(10, 0)], reads=(9, 11, 12, 13))
+    assert values == [2, 0, 1, 1]
+    assert result.stats["drops_cleared"] == 1
+    assert len(result.drops) == 5
+
+    result, values, _ = errdrop_run(drops=(10,), writes=[(10, 0)], reads=(11, 40))
+    assert values == [0, 0]
+
+
+def test_errdrop_write_at_255_and_counting_again():
+    _, values, _ = errdrop_run(drops=list(range(260)) + [271, 272], writes=[(270, 0)], reads=(269, 271, 272, 273))
+    assert values == [255, 0, 1, 2]
+
+
+def test_errdrop_read_sees_drops_of_earlier_cycles_only():
+    _, values, _ = errdrop_run(drops=(10, 11, 13), reads=(9, 10, 11, 12, 13, 14))
+    assert values == [0, 0, 1, 2, 2, 3]
+
+
+def test_errdrop_read_after_a_write():
+    _, values, _ = errdrop_run(drops=(0, 1, 2, 4, 6), writes=[(3, 7)], reads=(2, 4, 5, 6, 7))
+    assert values == [2, 0, 1, 1, 2]
+
+
+def test_errdrop_reads_have_no_window_but_other_registers_keep_theirs():
+    _, values, _ = errdrop_run(drops=(5,), writes=[(20, 0)], reads=(4, 5, 6, 19, 21, 22))
+    assert values == [0, 0, 1, 1, 0, 0]
+
+    case = Case("passes_window", 10, "")
+    case.reset(0)
+    starts = full_blocks(case, 3)
+    case.error_block(starts[1] + 1)
+    case.register_read(starts[2] + 19, PASSES)
+    case.length = starts[2] + 80
+    with pytest.raises(OutsideSpecification):
+        run(case.stimulus())
+
+
+def test_errdrop_write_while_frozen():
+    _, values, _ = errdrop_run(drops=range(10), writes=[(20, 0x3)], reads=(19, 21), freeze=True)
+    assert values == [10, 0]
+
+    # FREEZE changes no drop, and a write in frozen block 8 clears E_7's count
+    plain, registers = frozen_run(10, [(8, 201, ERRDROP, 0)], delay=3)
+    frozen, frozen_registers = frozen_run(10, [(5, 201, FREEZE, 1), (8, 201, ERRDROP, 0)], delay=3)
+    assert [drop[:2] for drop in frozen.drops] == [drop[:2] for drop in plain.drops]
+    assert registers[1:] == [0, 0]
+    assert frozen_registers[1:] == [0, 1]
+
+    frozen, frozen_registers = frozen_run(10, [(5, 201, FREEZE, 1), (7, 201, ERRDROP, 0)], delay=3)
+    assert frozen_registers[1:] == [1, 1]
+
+
+def test_errdrop_open_drop_is_refused():
+    # E_0 ends with the bin 0 that it is due at, so whether the next block is dropped is left open
+    case = Case("open_drop", 11, "")
+    case.reset(0)
+    starts = full_blocks(case, 3)
+    case.error_block(starts[2] - 255)
+    case.error(starts[2] + 5, first=1)
+    case.register_read(starts[2] + 101, ERRDROP)
+    case.length = starts[2] + 160
+    with pytest.raises(OutsideSpecification, match="half completed in the cycle of a bin 0"):
+        run(case.stimulus())
+
+
+def unnumbered_run(first_word, count=BINS, with_block=True):
+    """An error block from `first_word`, before or with the first bin 0 at START, then E_0 after block 1."""
+    case = Case("unnumbered", 12, "")
+    case.reset(0)
+    starts = full_blocks(case, 4)
+    case.error_block(starts[1] + 1)
+    case.error(starts[2] + 300, first=1)
+    reads = [starts[1] + 301, starts[2] + 301, starts[3] + 301]
+    for cycle in reads:
+        case.register_read(cycle, ERRDROP)
+    case.register_read(starts[3] + 303, PASSES)
+    if with_block:
+        case.error_block(first_word, count=count)
+    case.length = starts[3] + 400
+    result = run(case.stimulus())
+    registers = [result.outputs[cycle + 20].data & 0xFF for cycle in reads + [starts[3] + 303]]
+    return result, registers
+
+
+def test_error_block_before_the_first_bin_0_is_ignored():
+    plain, plain_registers = unnumbered_run(0, with_block=False)
+    assert plain_registers == [0, 1, 1, 1]
+    assert [(block, number) for _, block, number, _ in plain.passes] == [(2, 0)]
+
+    # six cycles before, in the first ready cycle with three words, and in the cycle of bin 0
+    for first_word, count in ((START - 6, BINS), (FIRST_READY, 3), (START, BINS)):
+        result, registers = unnumbered_run(first_word, count)
+        assert result.stats["error_blocks_ignored"] == 1
+        assert registers == plain_registers
+        assert result.drops == plain.drops
+        assert result.passes == plain.passes
+        assert result.outputs == plain.outputs
+
+    # one cycle after bin 0 the block is E_-1, which takes block 2 from E_0
+    result, registers = unnumbered_run(START + 1)
+    assert result.stats["error_blocks_ignored"] == 0
+    assert [(block, number) for _, block, number, _ in result.passes] == [(1, -1)]
+    assert registers == [1, 1, 1, 1]
+
+
+def test_error_block_before_the_first_bin_0_after_a_reset_is_ignored():
+    case = Case("unnumbered_reset", 13, "")
+    case.reset(0)
+    starts = full_blocks(case, 3)
+    case.error_block(starts[1] + 1)
+    case.error(starts[1] + 400, first=1)
+    restart = case.reset(starts[2] + 600)
+    case.error_block(restart + 2)
+    case.error(restart + 270, first=1)
+    case.error_block(restart + 280)
+    blocks = full_blocks(case, 2, start=restart + 280)
+    read = blocks[1] + 301
+    case.register_read(starts[2] + 301, ERRDROP)
+    case.register_read(read, ERRDROP)
+    case.length = read + 60
+    result = run(case.stimulus())
+    assert result.stats["error_blocks_ignored"] == 3
+    assert [(block, number) for _, block, number, _ in result.passes] == [(2, 0)]
+    assert result.outputs[starts[2] + 321].data & 0xFF == 1
+    assert result.outputs[read + 20].data & 0xFF == 0
