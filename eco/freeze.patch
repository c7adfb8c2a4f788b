diff -ruN a/model/__init__.py b/model/__init__.py
--- a/model/__init__.py
+++ b/model/__init__.py
@@ -1,5 +1,5 @@
 from .gadolinite_model import (
-    ACTIVE, CLEAR_CYCLES, DELAY, ERRDROP, LATENCY, LEAK, PASSES, STEP,
+    ACTIVE, CLEAR_CYCLES, DELAY, ERRDROP, FREEZE, LATENCY, LEAK, PASSES, STEP,
     OP_COEFFICIENT_READ, OP_COEFFICIENT_WRITE,
     GadoliniteModel, Inputs, OutsideSpecification, Result, Stimulus,
     coefficient_header, filter_bin, increment, leak_update,
@@ -8,7 +8,7 @@
 )
 
 __all__ = [
-    "ACTIVE", "CLEAR_CYCLES", "DELAY", "ERRDROP", "LATENCY", "LEAK", "PASSES", "STEP",
+    "ACTIVE", "CLEAR_CYCLES", "DELAY", "ERRDROP", "FREEZE", "LATENCY", "LEAK", "PASSES", "STEP",
     "OP_COEFFICIENT_READ", "OP_COEFFICIENT_WRITE",
     "GadoliniteModel", "Inputs", "OutsideSpecification", "Result", "Stimulus",
     "coefficient_header", "filter_bin", "increment", "leak_update",
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -6,7 +6,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model.gadolinite_model import (  # noqa: E402
-    ACTIVE, BINS, CLEAR_CYCLES, DELAY, ERRDROP, LATENCY, LEAK, PASSES, RESET_MIN_CYCLES, STEP,
+    ACTIVE, BINS, CLEAR_CYCLES, DELAY, ERRDROP, FREEZE, LATENCY, LEAK, PASSES, RESET_MIN_CYCLES, STEP,
     OP_COEFFICIENT_READ, OP_COEFFICIENT_WRITE,
     Inputs, Stimulus, coefficient_header, pack, register_read, register_write, run,
 )
@@ -646,8 +646,184 @@
     return case
 
 
+def freeze_boundary():
+    case = Case("freeze_boundary", 1010, "FREEZE written in the last cycle before a bin 0 and in the cycle after one at "
+                "D = 2 with two active partitions, errors every block and wide values, error blocks that start with "
+                "a bin 0, and D raised to 4 by a write of 9.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, STEP, 7)
+    case.register_write(FIRST_READY + 3, ACTIVE, 1)
+    starts = full_blocks(case, 21)
+    case.load_coefficients(starts[0] + 1, 40, partitions=(0, 1))
+
+    # E_4 and E_8 end in the cycle of the FREEZE write right before the bin 0 that they are due at
+    for number in range(20):
+        if number in (4, 8):
+            case.error_block(starts[number + 1] + 1, spacing=2)
+        elif number == 14:
+            case.error_block(starts[16])
+        elif number == 15:
+            case.error_block(starts[16] + 260)
+        else:
+            case.error_block(starts[number + 1] + 40)
+    case.register_read(starts[1] + 301, FREEZE)
+
+    # seen by block 6, which empties E_4, so E_5 is not taken
+    case.register_write(starts[6] - 1, FREEZE, 1)
+    case.register_read(starts[6] + 301, FREEZE)
+    case.register_read(starts[6] + 303, PASSES)
+    case.register_read(starts[6] + 305, ERRDROP)
+
+    # not seen by block 7, which empties E_5
+    case.register_write(starts[7] + 1, FREEZE, 0xFFFFFFFE)
+    case.register_read(starts[7] + 301, FREEZE)
+    case.register_read(starts[7] + 303, ERRDROP)
+
+    # a second block numbered 5 starts with that bin 0 and is dropped, because E_5 still covers block 7
+    case.error_block(starts[7], count=40)
+
+    # not seen by block 8, whose pass on E_6 finishes in frozen block 9
+    case.register_write(starts[8] + 1, FREEZE, 0x3)
+    case.register_read(starts[8] + 301, FREEZE)
+    case.register_read(starts[9] + 301, PASSES)
+    case.register_read(starts[9] + 303, ERRDROP)
+
+    # seen by block 10, whose pass on E_8 takes partition 1 after the partition 0 of block 8
+    case.register_write(starts[10] - 1, FREEZE, 0)
+    case.register_read(starts[10] + 301, FREEZE)
+    case.register_read(starts[10] + 303, PASSES)
+
+    # a write of 9 gives D = 4 from block 11 on
+    case.register_write(starts[10] + 305, DELAY, 9)
+    case.register_read(starts[11] + 301, DELAY)
+
+    # E_14 starts with the bin 0 of block 16, which ends the pass on E_10 and starts one on E_12. E_14 finds no
+    # free half and is dropped, and E_15 serves block 19.
+    case.register_read(starts[16] + 201, ERRDROP)
+    case.register_read(starts[18] + 301, PASSES)
+    case.register_read(starts[19] + 301, PASSES)
+
+    end = starts[20] + BLOCK_CYCLES
+    cycle = end + 1
+    for target in ((0, 0, 9), (1, 0, 77), (2, 0, 130), (3, 0, 255), (0, 1, 1), (1, 1, 100), (2, 1, 200), (3, 1, 254)):
+        cycle = case.coefficient_read(cycle, *target) + 1
+    case.register_read(cycle + 1, PASSES)
+    case.register_read(cycle + 3, ERRDROP)
+    case.register_read(cycle + 5, FREEZE)
+    finish(case, cycle + 5)
+    return case
+
+
+def freeze_hold():
+    case = Case("freeze_hold", 1111, "FREEZE set in mid-traffic during the first block of a pass at D = 3, several frozen "
+                "blocks with errors every block and a burst of error blocks, and a reset while frozen.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 3)
+    case.register_write(FIRST_READY + 3, STEP, 7)
+    case.register_write(FIRST_READY + 5, LEAK, 1)
+
+    # block 6 has a gap of three cycles after bins 50, 70 and 90
+    gaps = {50: 3, 70: 3, 90: 3}
+    starts = full_blocks(case, 6)
+    starts[6] = starts[5] + BLOCK_CYCLES
+    bins = case.block(starts[6], spacing=lambda index: gaps.get(index, 2))
+    starts.update(full_blocks(case, 3, start=bins[-1] + 2, first_block=7))
+    readback = [(0, 1, 14), (1, 1, 140), (2, 1, 141), (3, 1, 250), (2, 0, 60), (1, 2, 61)]
+    case.load_coefficients(starts[0] + 1, 30, targets=readback)
+    for number in range(9):
+        if number != 7:
+            case.error_block(starts[number + 1] + 40)
+
+    # the pass at block 5 still updates slices 2 and 3 in block 6
+    case.register_write(starts[5] + 201, FREEZE, 1)
+    case.register_read(starts[6] + 301, FREEZE)
+    case.register_read(starts[6] + 303, PASSES)
+
+    # partition 0 of slice 3 written between the read and the write of updates to partition 1
+    for index, distance in ((10, 1), (20, 3), (30, 5), (40, 7), (50, 2), (70, 4), (90, 6)):
+        case.coefficient_write(bins[index] + distance, 3, 0, index, last=True)
+
+    # every first word is discarded, because the ready E_6 covers block 10, and ERRDROP wraps
+    for cycle in range(starts[8] + 40, starts[8] + 340):
+        case.error(cycle, first=1)
+
+    # no coefficient changes between blocks 7 and 9
+    for block in (7, 9):
+        cycle = starts[block] + 301
+        for target in readback[:4]:
+            cycle = case.coefficient_read(cycle, *target) + 1
+    for block in (7, 8, 9):
+        case.register_read(starts[block] + 401, PASSES)
+        case.register_read(starts[block] + 403, ERRDROP)
+
+    # reset in frozen block 10, while an error block arrives
+    block_ten = starts[9] + BLOCK_CYCLES
+    case.block(block_ten, count=100)
+    case.error_block(block_ten + 40, count=150)
+    reset_start = block_ten + 230
+    ready = case.reset(reset_start)
+
+    # ignored, because in_ready is 0, and bin 0 in the first cycle after the clear
+    case.config(ready - 1, register_write(FREEZE, 1))
+    starts = full_blocks(case, 5, start=ready)
+    case.load_coefficients(starts[0] + 1, 10, partitions=(0, 1))
+    for number in range(4):
+        case.error_block(starts[number + 1] + 40)
+    case.register_read(starts[0] + 301, FREEZE)
+    case.register_read(starts[2] + 301, PASSES)
+    end = starts[4] + BLOCK_CYCLES
+    cycle = end + 1
+    for target in ((0, 0, 3), (2, 0, 200), (3, 1, 100)):
+        cycle = case.coefficient_read(cycle, *target) + 1
+    for address in (PASSES, ERRDROP, FREEZE, DELAY):
+        cycle = case.register_read(cycle + 1, address)
+    finish(case, cycle)
+    return case
+
+
+def freeze_release():
+    case = Case("freeze_release", 1212, "FREEZE from reset at D = 4, ready halves kept over frozen blocks, "
+                "and ACTIVE cut while frozen below the partition after the last updated one.")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 4)
+    case.register_write(FIRST_READY + 3, STEP, 6)
+    case.register_write(FIRST_READY + 5, FREEZE, 1)
+    starts = full_blocks(case, 17)
+    readback = [(0, 0, 30), (1, 0, 31), (2, 0, 32), (3, 0, 33), (0, 1, 34), (3, 1, 35)]
+    case.load_coefficients(starts[0] + 1, 30, partitions=(0, 1), targets=readback)
+    for number in range(16):
+        case.error_block(starts[number + 1] + 40)
+    case.register_read(starts[1] + 301, FREEZE)
+    case.register_read(starts[5] + 301, PASSES)
+    case.register_read(starts[5] + 303, ERRDROP)
+
+    # E_2, ready since block 3, serves block 6 as the first pass since reset
+    case.register_write(starts[6] - 1, FREEZE, 1 << 31)
+    case.register_read(starts[6] + 301, FREEZE)
+
+    # the pass at block 8 updates partition 1 and runs to its end
+    case.register_write(starts[8] + 301, FREEZE, 0xFFFFFFFF)
+    case.register_write(starts[10] + 301, ACTIVE, 1)
+    case.register_read(starts[11] + 301, ACTIVE)
+    case.register_read(starts[12] + 301, PASSES)
+    case.register_read(starts[12] + 303, ERRDROP)
+
+    # block 13 still empties E_9, and the pass on E_11 at block 15 returns to partition 0
+    case.register_write(starts[13] + 1, FREEZE, 2)
+    case.register_read(starts[13] + 301, FREEZE)
+
+    end = starts[16] + BLOCK_CYCLES
+    cycle = end + 1
+    for target in readback + [(2, 1, 250), (1, 1, 0)]:
+        cycle = case.coefficient_read(cycle, *target) + 1
+    case.register_read(cycle + 1, PASSES)
+    case.register_read(cycle + 3, ERRDROP)
+    finish(case, cycle + 3)
+    return case
+
+
 CASES = (workload, adapt_d4, error_phase, config_pass, reset_mid, malformed, odd_gaps,
-         continuous_errors, partition_rotation)
+         continuous_errors, partition_rotation, freeze_boundary, freeze_hold, freeze_release)
 
 
 # MAIN
@@ -655,8 +831,10 @@
 def describe(case, result):
     stats = result.stats
     passes = " ".join(f"{block}:p{partition}" for _, block, _, partition in result.passes)
+    frozen = " ".join(str(block) for _, block, _ in result.frozen)
     return (f"{case.name:20} {case.length:6} cycles {stats['bins']:5} bins {len(result.outputs):5} out "
             f"{stats['responses']:3} resp  passes {passes or '-'}  drops {len(result.drops)}  "
+            f"frozen {frozen or '-'}  "
             f"updates {stats['updates_landed']}/{stats['updates_dropped_slot']}/"
             f"{stats['updates_dropped_config_write']} moved {stats['updates_moved']}  "
             f"saturated out {stats['output_samples_saturated']} inc {stats['increment_saturated']} "
diff -ruN a/model/gadolinite_model.py b/model/gadolinite_model.py
--- a/model/gadolinite_model.py
+++ b/model/gadolinite_model.py
@@ -17,10 +17,10 @@
 
 # REGISTERS
 
-STEP, LEAK, ACTIVE, DELAY, PASSES, ERRDROP = range(6)
-REGISTER_BITS = {STEP: 4, LEAK: 4, ACTIVE: 2, DELAY: 3, PASSES: 8, ERRDROP: 8}
-REGISTER_RESET = {STEP: 8, LEAK: 0, ACTIVE: 3, DELAY: 2, PASSES: 0, ERRDROP: 0}
-WRITABLE = (STEP, LEAK, ACTIVE, DELAY)
+STEP, LEAK, ACTIVE, DELAY, PASSES, ERRDROP, FREEZE = range(7)
+REGISTER_BITS = {STEP: 4, LEAK: 4, ACTIVE: 2, DELAY: 3, PASSES: 8, ERRDROP: 8, FREEZE: 1}
+REGISTER_RESET = {STEP: 8, LEAK: 0, ACTIVE: 3, DELAY: 2, PASSES: 0, ERRDROP: 0, FREEZE: 0}
+WRITABLE = (STEP, LEAK, ACTIVE, DELAY, FREEZE)
 
 OP_REGISTER_WRITE = 1
 OP_REGISTER_READ = 2
@@ -183,6 +183,7 @@
     drops: list
     stats: dict
     coefficients: dict
+    frozen: list = field(default_factory=list)
 
 
 # INTERNAL RECORDS
@@ -266,6 +267,7 @@
         self.responses = []
         self.pass_log = []
         self.drop_log = []
+        self.frozen_log = []
         self.stats = {
             "bins": 0, "discarded_words": 0, "error_words": 0,
             "blocks_complete": 0, "blocks_short": 0,
@@ -287,7 +289,7 @@
         coefficients = {key: list(words) for key, words in self.words.items()}
         figures = {"latency_cycles": LATENCY, "latency_min_cycles": LATENCY}
         return Result(self.length, QUIET_AFTER_RESET, self.ready, outputs, figures,
-                      self.pass_log, self.drop_log, self.stats, coefficients)
+                      self.pass_log, self.drop_log, self.stats, coefficients, self.frozen_log)
 
     # RESET
 
@@ -299,6 +301,7 @@
         self.stored = {}
         self.active = 0
         self.delay = 0
+        self.freeze = 0
         self.halves = [Half(), Half()]
         self.running = None
         self.last_partition = None
@@ -380,6 +383,7 @@
         self.next_index = 0
         self.active = self.registers[ACTIVE] + 1
         self.delay = self.registers[DELAY]
+        self.freeze = self.registers[FREEZE]
         uncertain = [half.uncertain for half in self.halves]
 
         # end of a pass
@@ -392,13 +396,15 @@
             if half.state == "ready" and half.number + self.delay < block:
                 self.halves[h] = Half()
 
-        # pass start
+        # pass start, or the due half emptied while frozen
         for h, half in enumerate(self.halves):
             if half.state != "ready" or half.number + self.delay != block:
                 continue
-            if self.running is None:
+            if self.running is None and not self.freeze:
                 self._start_pass(cycle, block, h)
             else:
+                if self.freeze:
+                    self.frozen_log.append((cycle, block, half.number))
                 self.halves[h] = Half()
 
         for h, half in enumerate(self.halves):
@@ -472,11 +478,12 @@
         if before.block is None:
             raise OutsideSpecification(f"error block at {cycle} before any input block")
         number = before.block - 1
-        after = self._view()
-        decisions = {self._place(number, view) for view in self._variants(before) + self._variants(after)}
+
+        # The steps read the halves as they were before a bin 0 in the same cycle, which has already acted on them.
+        decisions = {self._place(number, view) for view in self._variants(before)}
         if len(decisions) > 1:
-            raise OutsideSpecification(f"error block at {cycle} meets a bin 0 in the same cycle")
-        decision = self._place(number, self._variants(before)[0])
+            raise OutsideSpecification(f"error block at {cycle} meets a half completed in the cycle of a bin 0")
+        decision = decisions.pop()
 
         for h, half in enumerate(self.halves):
             if half.state == "filling":
@@ -555,10 +562,9 @@
     def _register_write(self, cycle, address, value):
         if address not in WRITABLE:
             return
-        if value >> REGISTER_BITS[address]:
-            raise OutsideSpecification(f"register write at {cycle} wider than its register")
         if address == DELAY:
             value = min(4, max(2, value))
+        value &= (1 << REGISTER_BITS[address]) - 1
         self._set_register(cycle, address, value)
 
     def _set_register(self, cycle, address, value):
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
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -4,7 +4,7 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model import (  # noqa: E402
-    DELAY, ERRDROP, PASSES, increment, leak_update, pack_coefficient, run,
+    ACTIVE, DELAY, ERRDROP, FREEZE, PASSES, increment, leak_update, pack_coefficient, run,
 )
 from model.cases import FIRST_READY, Case, full_blocks  # noqa: E402
 from model.gadolinite_model import pack  # noqa: E402
@@ -62,3 +62,152 @@
     assert [partition for *_, partition in result.passes] == [0, 1, 2]
     assert result.outputs[end + 20].data == 2 << 92 | PASSES << 80 | 3
     assert result.outputs[end + 21].data == 2 << 92 | ERRDROP << 80 | 3
+
+
+def frozen_run(blocks, writes, delay=2, active=None, reset_block=None):
+    """Errors every block; writes are (block, offset from its bin 0, address, value)."""
+    case = Case("freeze", 3, "")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, delay)
+    starts = full_blocks(case, blocks)
+    for number in range(blocks - 1):
+        case.error_block(starts[number + 1] + 40)
+    for block, offset, address, value in writes:
+        case.register_write(starts[block] + offset, address, value)
+    end = starts[blocks - 1] + 512
+    for position, address in enumerate((PASSES, ERRDROP, FREEZE)):
+        case.register_read(end + position, address)
+    case.length = end + 40
+    result = run(case.stimulus())
+    registers = [result.outputs[end + position + 20].data & 0xFF for position in range(3)]
+    return result, registers
+
+
+def test_freeze_register_stores_bit_0():
+    case = Case("freeze_register", 4, "")
+    case.reset(0)
+    case.spectrum(FIRST_READY, first=1)
+    cycle = FIRST_READY + 1
+    reads = []
+    for value in (None, 0x3, 0xFFFFFFFE, 1 << 31, 0xFFFFFFFF):
+        if value is not None:
+            case.register_write(cycle, FREEZE, value)
+            cycle += 30
+        case.register_read(cycle, FREEZE)
+        reads.append(cycle)
+        cycle += 30
+    case.length = cycle + 30
+    result = run(case.stimulus())
+    assert [result.outputs[read + 20].data for read in reads] == [2 << 92 | FREEZE << 80 | value
+                                                                   for value in (0, 1, 0, 0, 1)]
+
+
+def test_delay_write_compares_the_whole_value():
+    case = Case("wide_delay", 5, "")
+    case.reset(0)
+    case.spectrum(FIRST_READY, first=1)
+    cycle = FIRST_READY + 1
+    reads = []
+    for value in (9, 3, 0x80000003, 1, 0xFFFFFFFF):
+        case.register_write(cycle, DELAY, value)
+        reads.append(case.register_read(cycle + 30, DELAY))
+        cycle += 60
+    case.length = cycle + 30
+    result = run(case.stimulus())
+    assert [result.outputs[read + 20].data for read in reads] == [2 << 92 | DELAY << 80 | value
+                                                                   for value in (4, 3, 4, 2, 4)]
+
+
+def test_error_block_with_a_bin_0_sees_the_halves_before_it():
+    # frozen block 4 empties E_2, which still covers block 4 for the block numbered 2 that starts with its bin 0
+    case = Case("same_cycle_frozen", 7, "")
+    case.reset(0)
+    starts = full_blocks(case, 6)
+    for number in range(5):
+        case.error_block(starts[number + 1] + 40)
+    case.error_block(starts[4], count=20)
+    case.register_write(starts[4] - 1, FREEZE, 1)
+    case.length = starts[5] + 560
+    result = run(case.stimulus())
+    assert [(block, number) for _, block, number in result.frozen] == [(4, 2), (5, 3)]
+    assert [(cycle, number) for cycle, number, _ in result.drops] == [(starts[2] + 40, 1), (starts[4], 2)]
+
+    # at D = 4 block 6 ends the pass on E_0 and starts one on E_2, so no half is free for E_4 at that bin 0
+    case = Case("same_cycle_pass_end", 8, "")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, DELAY, 4)
+    starts = full_blocks(case, 11)
+    for number in range(10):
+        if number == 4:
+            case.error_block(starts[6])
+        elif number == 5:
+            case.error_block(starts[6] + 260)
+        else:
+            case.error_block(starts[number + 1] + 40)
+    case.length = starts[10] + 560
+    result = run(case.stimulus())
+    assert (starts[6], 4, "full") in result.drops
+    assert [(block, number) for _, block, number, _ in result.passes] == [(4, 0), (6, 2), (9, 5)]
+
+
+def test_freeze_write_before_and_after_bin_0():
+    # seen by block 4 from the cycle before its bin 0, not by block 5 from the cycle after
+    result, registers = frozen_run(9, [(4, -1, FREEZE, 1), (5, 1, FREEZE, 0)])
+    assert [(block, number) for _, block, number in result.frozen] == [(4, 2), (5, 3)]
+    assert [(block, number, partition) for _, block, number, partition in result.passes] == \
+        [(2, 0, 0), (6, 4, 1), (8, 6, 2)]
+    assert [number for _, number, _ in result.drops] == [1, 5, 7]
+    assert registers == [3, 3, 0]
+
+
+def test_started_pass_runs_to_its_end():
+    result, registers = frozen_run(5, [(2, 1, FREEZE, 1)])
+    assert [block for _, block, _, _ in result.passes] == [2]
+    assert [block for _, block, _ in result.frozen] == [4]
+    for channel in range(4):
+        assert any(word != ((0, 0),) * 4 for word in result.coefficients[(channel, 0)])
+        for partition in (1, 2, 3):
+            assert all(word == ((0, 0),) * 4 for word in result.coefficients[(channel, partition)])
+    assert registers == [1, 1, 1]
+
+
+def test_frozen_half_still_takes_a_later_block():
+    # at D = 3 the ready E_4 covers block 8, so E_5 is dropped although block 7 empties E_4
+    result, registers = frozen_run(10, [(5, 201, FREEZE, 1)], delay=3)
+    assert [(block, number) for _, block, number in result.frozen] == [(7, 4), (9, 6)]
+    assert [(number, reason) for _, number, reason in result.drops] == [(1, "taken"), (3, "taken"), (5, "taken"), (7, "taken")]
+    assert registers == [2, 4, 1]
+
+
+def test_rotation_does_not_move_while_frozen():
+    result, _ = frozen_run(12, [(3, 1, FREEZE, 1), (8, -1, FREEZE, 0)])
+    assert [(block, partition) for _, block, _, partition in result.passes] == [(2, 0), (8, 1), (10, 2)]
+
+    # ACTIVE cut under the next partition while frozen
+    result, _ = frozen_run(12, [(3, 1, FREEZE, 1), (5, 1, ACTIVE, 0), (8, -1, FREEZE, 0)])
+    assert [(block, partition) for _, block, _, partition in result.passes] == [(2, 0), (8, 0), (10, 0)]
+
+    # frozen since reset
+    result, _ = frozen_run(8, [(0, 1, FREEZE, 1), (4, -1, FREEZE, 0)], delay=4)
+    assert [(block, partition) for _, block, _, partition in result.passes] == [(4, 0), (6, 1)]
+
+
+def test_reset_clears_freeze():
+    case = Case("freeze_reset", 6, "")
+    case.reset(0)
+    case.register_write(FIRST_READY + 1, FREEZE, 1)
+    starts = full_blocks(case, 3)
+    case.error_block(starts[1] + 40)
+    ready = case.reset(starts[2] + 540)
+    starts = full_blocks(case, 4, start=ready + 2)
+    for number in range(3):
+        case.error_block(starts[number + 1] + 40)
+    end = starts[3] + 512
+    case.register_read(end, FREEZE)
+    case.register_read(end + 1, PASSES)
+    case.length = end + 40
+    result = run(case.stimulus())
+    assert [block for _, block, _ in result.frozen] == [2]
+    assert [(block, partition) for _, block, _, partition in result.passes] == [(2, 0)]
+    assert result.outputs[end + 20].data == 2 << 92 | FREEZE << 80
+    assert result.outputs[end + 21].data == 2 << 92 | PASSES << 80 | 1
