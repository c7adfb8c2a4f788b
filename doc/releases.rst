Gadolinite-FDE releases
=======================

Each release of Gadolinite-FDE is one commit, and its release runs built every
view and figure from a clean clone of that commit with an empty build folder.
Figures keep the run that made them. The clock insertion at SS has stayed open
against the specification's 350 ps in every release.

Release 1.7
-----------

Release 1.7 is commit ccec333, from which run R24 made every view and figure;
later commits change documents and records only. It mends two faults of
Release 1.6:

* An error block that completes nine or more blocks after its start block s
  is emptied, as the interface says (*Gadolinite-FDE interface*, section
  Error blocks). Release 1.6 compared block numbers modulo 16 at the last
  word, could make such a block ready and start a pass on it up to seven
  blocks later, on another block's spectra. Each error-buffer half now has an
  expired bit (``eco/late_completion.patch``, a fourth patch after the
  numbering patch), and the case ``error_phase`` plays such blocks at D = 2, 3
  and 4.
* The top's clock tree pairs its region roots on each side of the port and
  sizes its two side buffers against the partitions. Insertion at SS falls
  from 376.9 to 420.6 ps to 375.4 to 408.7 ps, and the top's port registers
  move by at most 7.8 ps from SS to FF against its mean (13.2 ps before).

What a chip that used Release 1.6 must do:

* Balance its clock tree again: the mean arrival at the top, from which the
  port budgets count, is 4.8 ps earlier at SS and 9.7 ps earlier at FF
  (integration notes, section Clock).
* Nothing else changes at the ports: pins, outline, supply straps, latency,
  registers and every other rule are Release 1.6's, and the top's LEF is the
  same bytes.

R24 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder. Every level passed every check of the sign-off command
but its power goal, and the top also ``levels``, so the verdict is SIGNOFF
FAIL at every level. Of the own checks, ``make boundary-timing`` fails as
before (-21.0 ps against -20 ps). Every other own check passed, ``make
clock-report`` with the insertion open. Its layouts are the same bytes as
those of the working build that R23 signed off with ``--record``.

Four figures came out slightly worse, each from the new placement and its
repair, not from the changes themselves: setup at the top, set by the port
path from ``rst_n`` to ``in_ready`` whose input buffer the repair sized
BUFx3 where it had been BUFx6f; power, where the routed repair put 868
repeaters into the channels between the slices against 399; the skew at FF,
now between slice 3's result chain and the east strip; and the partition
models' hold bound on the same chain hops.

==================================  ======================  ======================
Figure                              Release 1.6 (R20)       Release 1.7 (R24)
==================================  ======================  ======================
power_mw, top                       184.56                  184.63
clock_power_mw, top                 2.515                   2.474
Setup at SS, top                    +63.2 ps                +62.1 ps
Hold at FF, top                     +15.0 ps                +18.9 ps
Flat setup / hold                   +28.7 / +12.4 ps        +28.7 / +12.4 ps
Insertion at SS / FF                376.9-420.6 /           375.4-408.7 /
                                    240.0-278.8 ps          231.2-273.4 ps
Skew at SS / FF                     27.8 / 28.1 ps          27.8 / 28.3 ps
Top's port registers, SS to FF      13.2 ps                 7.8 ps
Partition models, hold at SS        -20.8 ps                -21.0 ps
Cells placed, flat                  133,621                 133,861
IR drop, top                        1.23%                   1.23%
``make bus-plan``                   passes                  passes
==================================  ======================  ======================

Release 1.6
-----------

Release 1.6 is commit a48420c, from which runs R20 and R22 made every view
and figure. It numbers an error block b - 2 at an error-loop delay of 4, so
that with one error block every input block a pass starts every two blocks at
every D, as it did only at D = 2 and 3 (*Gadolinite-FDE interface*, section
Error blocks). Before, two passes
started in five blocks at D = 4, and a partition waited up to ten blocks for
its update.

What a chip that used Release 1.5.1 must do:

* At D = 4 the error loop must now take 1,005 to 1,516 cycles from an output
  bin to its error bin, paced, one block later than at D = 3 (integration
  notes, section Latency and throughput). A loop of 493 to 1,004 cycles, which
  Release 1.5.1 took at D = 4, must use D = 3. Left at D = 4, its error blocks
  are numbered one too low and every pass pairs E_n with the spectra of block
  n - 1, while PASSES and ERRDROP look normal.
* Nothing else changes at the ports: pins, outline, supply straps, latency,
  registers and every rule at D = 2 and 3 are Release 1.5.1's.

What changed:

* The change is a third patch, ``eco/numbering.patch``, on a copy of the
  frozen RTL after the FREEZE and ERRDROP patches. It adds two 4-bit
  registers to the pass scheduler, with the model, the cases and the model's
  tests. The frozen RTL and its locked cases stay as they were.
* The top is laid out again from that copy, so its netlist holds FREEZE,
  ERRDROP and the new numbering, and it carries no ECO. The FREEZE and ERRDROP
  ECO scripts and their sign-off configurations are no longer in the build;
  they run at commit 01316f6. The partitions' sources and settings are
  Release 1.5.1's, and so are their sign-off figures.
* The top's clock tree step derates a partition's view insertion as it
  derates the pin's arrival before it compares the groups (run C18).
* The cases at D = 4 send their errors in the new window, a case of one error
  block every input block at D = 4 is new, and the FREEZE and ERRDROP cases
  play in two chained runs, so the top's bench runs every case in the twelve
  runs that the sign-off command allows.

R20 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder in 75 minutes. Every level passed every check of the
sign-off command but its power goal, and the top also ``levels`` and
``record``, whose rows the commit lacked (run R21 recorded them), so the
verdict is SIGNOFF FAIL at every level. Of the own checks, ``make
boundary-timing`` fails as before (-20.8 ps against -20 ps), and ``make
clock-report`` failed on the new top's insertion and on its output port
registers, which now stand in ``signoff/pending`` with R20's figures. Every
other own check passed. A second build of the same commit gave the same
bytes in all 59 layouts, views and hand-off files (run R22).

==================================  ======================  ======================
Figure                              Release 1.5.1 (R17)     Release 1.6 (R20)
==================================  ======================  ======================
power_mw, top                       184.42                  184.56
clock_power_mw, top                 2.466                   2.515
Setup at SS, top                    +46.5 ps (ERRDROP)      +63.2 ps
Hold at FF, top                     +8.4 ps                 +15.0 ps
Flat setup / hold                   +28.7 / +8.4 ps         +28.7 / +12.4 ps
Insertion at SS / FF                366.8-407.6 /           376.9-420.6 /
                                    230.4-275.1 ps          240.0-278.8 ps
Skew at SS / FF                     32.2 / 33.9 ps          27.8 / 28.1 ps
Top's port registers, SS to FF      9.8 ps                  13.2 ps
Cells placed, flat                  132,711                 133,621
IR drop, top                        1.23%                   1.23%
``make bus-plan``                   passes                  passes
==================================  ======================  ======================

Release 1.5.1
-------------

Release 1.5.1 is commit 904e54a, from which runs R17 and R18 made every view
and figure; later commits change documents and records only. It lays out
Release 1.5's top again so that its bus plan passes. The RTL, constraints,
partitions and pins are Release 1.5's, and both partitions' layouts and views
and every LEF abstract are the same bytes.

What changed:

* The pass scheduler's ``err_write`` registers are stations of the error bus
  in the flow's table, so the slew buffer on ``err_write_valid`` stands beside
  its register and keeps to the bus's layers, and a bus net that the detailed
  router took off its layers is routed once more before the flow's check
  (run B3). In Release 1.5 that buffer's net ran 48.6 um on M2.
* The top's own SRAM clock gates stand in for their leaf buffers, as the
  slices' do. With B3 alone the top's registers came about 8 ps later and the
  insertion reached 425.3 ps (run I5). With both, the insertion reads 366.8
  to 407.6 ps at SS (run B4).
* The FREEZE and ERRDROP tops were recorded on these layouts (run I6).

R17 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder in 70 minutes. As in Release 1.5, every level passed every
check of the sign-off command, its record included, but its power goal, and
the tops also ``levels``, which follows the partitions, so the verdict is
SIGNOFF FAIL at every level and SIGNOFF OPEN without ``--release`` (run I6).
Every own check passed, ``make bus-plan`` among them, but ``make
boundary-timing``, which reads -21.0 ps against -20 ps on the result chain
hops as in Release 1.5 (``signoff/pending``). A second build of the same
commit gave the same bytes in all 36 layouts and views (run R18).

==================================  ======================  ======================
Figure                              Release 1.5 (R15)       Release 1.5.1 (R17)
==================================  ======================  ======================
power_mw: FREEZE, ERRDROP top       184.56, 184.56          184.42, 184.42
power_mw on partition_rotation,     183.92 (I4)             183.78 (I6)
FREEZE top
clock_power_mw, top                 2.479                   2.466
Setup at SS: FREEZE, ERRDROP top    +63.7, +63.7 ps         +63.6, +46.5 ps
Hold at FF, top                     +18.2 ps                +8.4 ps
Flat setup / hold                   +28.7 / +12.4 ps        +28.7 / +8.4 ps
Insertion at SS / FF                374.7-410.4 /           366.8-407.6 /
                                    236.5-277.7 ps          230.4-275.1 ps
Skew at SS / FF                     27.8 / 30.6 ps          32.2 / 33.9 ps
Cells placed, flat                  132,641                 132,711
IR drop, top                        1.23%                   1.23%
FREEZE ECO added / removed / nets   19 / 0 / 51             19 / 0 / 71
ERRDROP ECO added / removed /       0 / 0 / 0 / 69          0 / 0 / 0 / 69
moved / nets
ERRDROP's own check, setup          +123.0 ps               +25.4 ps
``make bus-plan``                   fails (48.6 um on M2)   passes
==================================  ======================  ======================

The partitions' figures are Release 1.5's (slice 33.062 mW, gradient 14.928
mW, setup +4.9 and +28.8 ps, hold +5.4 and +13.3 ps). The flat hold and the
top's hold at FF fell to +8.4 ps, on the scan hop from the east strip's
station to ``out_data[72]``'s port register.

Release 1.5
-----------

Release 1.5 is commit dc0fde6, from which runs R15 and R16 made every view and
figure; later commits change documents and records only. It cuts the block's
power at Release 1.4's function. Every output port carries the same value in
every cycle as in Release 1.4 on every committed case of the base, FREEZE and
ERRDROP tops (``make compare-outputs``), and the pins, outline, latency and
locked testbench are unchanged.

What changed:

* ``make power-breakdown`` reads sign-off's power table back by group, unit,
  cell, net and clock gate on the workload and partition_rotation runs (run
  A1), and the plan's Power section gives each candidate measure with its
  predicted saving and each level's power goal.
* Each SRAM wrapper gates its macro's clock with the registered request and
  loads its write data register on writes alone (runs L1 and L2). The
  macros' Liberty views charge their clock pin on every edge, which was 74
  of the 138 mW above the assumed macro power.
* The lanes and the gradient form complex products with three multipliers
  (run L3), and a stage after routing swaps cells with more than 66 ps of
  setup slack at SS to a higher threshold (runs D1 and L4).
* Bus cells are placed beside their station or pin after every repair, and
  the flow stops where a bus cell or wire is off the plan (run B2).
* A slice's SRAM clock gates stand in for the SRAMs' leaf buffers, the
  slice's region roots stand nearer its clock pin, and the top takes out a
  group pad that overshoots (runs K1 and K2). The new gates had made every
  slice register about 16 ps later (run I2).
* FREEZE was re-applied by its script and ERRDROP made again as a metal-only
  change on the new top's spares, which the top now clusters 6 um apart
  around the control logic (run I1).
* Design review rows W1 to W10 and K-W1 to K-W6, and runs A1, O1, D1, B2, G1
  to G3, L1 to L4, I1 to I5, K1, K2, B3, B4 and R13 to R16 are recorded.

R15 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder in 92 minutes. Every level passed every check of the
sign-off command, its record against ``runs/signoff.csv`` included, but its
power goal, and the tops also ``levels``, which follows the partitions. A
release run allows nothing open, so the verdict is SIGNOFF FAIL at every
level, and no level is signed off. Without ``--release`` the same items read
SIGNOFF OPEN (run I4, which wrote the record on the same layouts in the
working build). The goals, Release 1.4's figures less the plan's predicted
savings, are missed by 0.17 mW a slice, 0.52 mW in the gradient and 2.18 mW
for the tops, and ``signoff/pending`` gives each miss its cause. Of the
project's own checks, ``make bus-plan`` fails on a slew buffer of the error
flags' path routed 48.6 um on M2, and ``make boundary-timing`` by 1.0 ps on
the models' hold at SS, and both stand in ``signoff/pending``. Every other own
check passes, the clock insertion open within its row. A second build of the
same commit gave the same bytes in all 36 layouts and views (run R16).

==================================  ======================  ======================
Figure                              Release 1.4 (R11)       Release 1.5 (R15)
==================================  ======================  ======================
power_mw: slice, gradient           39.240, 19.042          33.062, 14.928
power_mw: FREEZE, ERRDROP top       229.84, 229.85          184.56, 184.56
power_mw on partition_rotation:     39.23, 18.87, 229.53    32.52, 14.61, 183.92
slice, gradient, FREEZE top                                 (run I4)
clock_power_mw: slice, gradient,    1.927, 0.675, 2.556     1.850, 0.629, 2.479
top
Setup at SS: slice, gradient, top   +4.7, +37.7, +61.3 ps   +4.9, +28.8, +63.7 ps
Hold at FF: slice, gradient, top    +5.1, +12.9, +18.2 ps   +5.4, +13.3, +18.2 ps
Flat setup / hold                   +33.5 / +12.9 ps        +28.7 / +12.4 ps
Insertion at SS, flat               372.2 to 408.0 ps       374.7 to 410.4 ps
Skew at SS / FF                     29.7 / 27.2 ps          27.8 / 30.6 ps
Cells placed, flat                  137,609                 132,641
SLVT share: slice, gradient, top    9.3, 8.7, 2.7%          9.1, 5.5, 2.3%
IR drop: top, slice, gradient       1.46, 0.79, 0.60%       1.23, 0.43, 0.57%
FREEZE ECO added / removed / nets   19 / 0 / 70             19 / 0 / 51
ERRDROP ECO added / removed /       0 / 0 / 0 / 69          0 / 0 / 0 / 69
moved / nets
==================================  ======================  ======================

The partition_rotation figures are ``make power-breakdown``'s, run A1 on
R11's layouts and run I4 on the layouts that R15 rebuilt.

Release 1.4
-----------

Release 1.4 is commit f54af09, from which runs R11 and R12 made every
view and figure; later commits change documents and records only. The RTL,
the locked testbench, the committed cases and the FREEZE patch are Release
1.3's. It adds clusters of spare cells to every level's base layout and makes
``ERRDROP`` stop at 255 and clear on a register write to 0x05, as a
metal-only ECO on the FREEZE top (*Gadolinite-FDE plan*, sections Spare cells
and Metal-only ECO: ERRDROP).

What changed:

* Every level carries spare clusters of 14 gates, a scan flop and two tie
  cells: 24 in each slice, 12 in the gradient and 138 in the top, 16 of them
  dense around the top's control logic. Every register lies within 30 um of
  a cluster, the flops are in the scan chains, and the gates are tied off
  under dont_touch.
* The ERRDROP change (``eco/errdrop.patch``, after FREEZE's) is wired into
  32 spares of the FREEZE top by ``eco/errdrop.tcl``. No cell was added,
  removed or moved, 69 nets changed as predicted, and the masks from V6 up
  and the base layers are the FREEZE top's. The touched nets are routed in a
  scratch copy where every other net's wires are special wiring (run M1).
* The top's clock trunk keeps to M6 and M7, and the gradient's node hangs on
  the east top buffer, so the slices' clock pins see the clock within 2.1 ps
  at SS (run S4; 6.6 ps in Release 1.3).
* The specification gives ERRDROP's limit, its clear, its own read rule and
  the outcome where a write, a discard and a read meet, and says that an error
  block starting before the first bin 0 after reset is ignored. Three new
  cases run on the ERRDROP copy, and two older ones expect new values there.
* Design review rows D1 to D13 and runs S1 to S4, M1 and H7 are recorded.

R11 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder in 76 minutes. Every level passes the sign-off command with
``--release``: SIGNOFF PASS at ``gadolinite_slice``, ``gadolinite_gradient``,
the FREEZE top under ``gadolinite_freeze`` and the ERRDROP top under
``gadolinite_errdrop``, each matching its record in ``runs/signoff.csv``,
which the command had written with ``--record`` on the same layouts in the
working build. Every check of the project's own passes but ``make bus-plan``,
which finds the error port register's data input 15.4 um on M3 and stands in
``signoff/pending``, so the target ended with ``failed: bus-plan``. A second
build of the same commit gave the same bytes in all 36 layouts and views (run
R12). Against Release 1.3 the LEF abstracts of all three levels are the same
bytes, and every other view is new.

==================================  ====================  ====================
Figure                              Release 1.3 (R9)      Release 1.4 (R11)
==================================  ====================  ====================
Setup at SS: slice, gradient, top   +6.9, +32.1, +63.9    +4.7, +37.7,
                                    ps                    +61.3 ps
Hold at FF: slice, gradient, top    +9.4, +13.1, +18.5    +5.1, +12.9,
                                    ps                    +18.2 ps
Flat setup / hold                   +34.1 / +12.6 ps      +33.5 / +12.9 ps
Insertion at SS                     371.7 to 412.1 ps     372.2 to 408.0 ps
Skew at SS / FF                     34.5 / 22.3 ps        29.7 / 27.2 ps
power_mw: slice, gradient, top      39.213, 18.975,       39.240, 19.042,
                                    228.77                229.85
clock_power_mw: slice, gradient,    1.919, 0.666, 1.918   1.927, 0.675, 2.555
top
Spare clusters: slice, gradient,    none                  24, 12, 138
top
Spare area: slice, gradient, top    none                  44.1, 22.0, 253.5 um2
Utilization placed: slice,          57.5%, 57.7%, 60.6%   57.8%, 58.0%, 60.8%
gradient, top
FREEZE ECO added / removed / nets   19 / 0 / 53           19 / 0 / 70
ERRDROP ECO added / removed /       not made              0 / 0 / 0 / 69
moved / nets
==================================  ====================  ====================

Release 1.3
-----------

Release 1.3 is commit 9c358fd, from which runs R9 and R10 made every view and
figure; later commits change documents and records only. The RTL, testbench,
cases and FREEZE patch are Release 1.2's. It keeps Release 1.2's function and
replaces the clock tree of every level with a structure of the project's own
design, which cuts the flat insertion at SS from 420.0-466.3 ps to
371.7-412.1 ps and the clock power of every level and of the whole instance.

Every level is routed to GDS and passes the sign-off command with
``--release`` (SIGNOFF PASS at ``gadolinite_slice``, ``gadolinite_gradient``
and the changed top under ``gadolinite_freeze``), and every check of the
project's own passes. R9 ran ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone with an empty build folder: every level's layout with the designed
clock trees, the FREEZE ECO on the top, the sign-off command at both
partitions and at the changed top, and every own check including the hand-off
views and both model checks. Everything passed in 52 minutes. The sign-off
command does not release and record in one run, so ``runs/signoff.csv`` was
written with ``--record`` on the same layouts in the working build before R9,
and R9 matched that record. The hand-off timing models of both partitions and
of the top agree with the routed layouts within 5 ps on the optimistic side
and 20 ps on the pessimistic side, and a second build of the same commit gave
the same bytes in every layout and view (run R10).

What changed:

* Every level's clock tree is built by the project's own scripts
  (*Gadolinite-FDE plan*, section Clocking): a trunk of seven placed BUFx24 from the clock pin
  to the channel under the slices and out to a node at each partition's pin,
  and in every partition and below the top's own region roots a buffer in
  front of each clock gate, copies of the gates near their leaves, an ungated
  branch of two levels that stands for them, and leaf clusters, all sized to
  one target at SS and FF. The tree builder keeps the tree and adds nothing.
  Runs C1 to C17, whose record is in ``runs/``, tried six trunks at global
  route and seventeen routed designs, and C16 is released.
* The top's cells stop at BUFx12 (BUFx4 for a gate buffer), and an early gate
  buffer is padded in front of its branch, which brought the top's own clock
  power under Release 1.2's (run C16).
* The top's floorplan removes the nets of partition outputs that nothing reads,
  so the base top has no buffer that drives nothing, and the FREEZE ECO no
  longer removes 51 of them. Its prediction and goals were counted again.
* The partitions' timing models give their clock pin 0.7 of its inner wire,
  which brought ``make boundary-timing`` back within its bounds (run H6).
* ``make clock-report`` prints the tree's structure by part, judges the skew
  at SS and FF and the port registers' offset at both, and fails above the
  figure that the ``clock_insertion`` row states.

================================================  ========================  ========================
Figure                                            Release 1.2 (run R5)      Release 1.3 (run R9)
================================================  ========================  ========================
Insertion at SS, flat                             420.0 to 466.3 ps         371.7 to 412.1 ps
Insertion at FF, flat                             258.1 to 303.0 ps         230.8 to 270.7 ps
Skew between registers that talk, SS / FF         30.1 / -28.2 ps           -34.5 / 22.3 ps
Worst clock pin slew at typical                   42.9 ps                   45.1 ps
``clock_power_mw``, top                           1.971                     1.918
``clock_power_mw``, slice / gradient              2.004 / 0.730             1.919 / 0.666
Instance clock power                              10.717 mW                 10.260 mW
``power_mw``, slice / gradient / top              39.404 / 18.991 / 229.41  39.213 / 18.975 / 228.77
Setup at SS, slice / gradient / top               +1.1 / +25.2 / +63.7 ps   +6.9 / +32.1 / +63.9 ps
Hold at FF, slice / gradient / top                +13.0 / +13.9 / +10.9 ps  +9.4 / +13.1 / +18.5 ps
Flat setup at SS / hold at FF                     +30.8 / +6.2 ps           +34.1 / +12.6 ps
Partition models less flat timing                 -15.5 to +4.5 ps          -19.4 to +3.2 ps
FREEZE ECO, cells added / removed, nets rerouted  19 / 51, 110              19 / 0, 53
Top's signal wire                                 379,104 um                399,263 um
================================================  ========================  ========================

The plan predicted the instance's clock power about 0.45 mW under Release
1.2's, and R9 measures 0.457 mW. The clock insertion stays open at 412.1 ps
against 350 ps after seventeen recorded designs (``signoff/pending``), so
Release 1.3, like Release 1.2, passes the sign-off command at every level
without closing the whole specification. The chip's tree must be balanced again for the
new insertion (*Gadolinite-FDE integration notes*, section Clock).
``runs/c16_gadolinite_clock.png`` shows the top's clock nets alone.

Release 1.2
-----------

Release 1.2 is commit 61f1249, from which runs R5 and R6 made every view and
figure; later commits change documents only. Release 1.1's RTL, testbench and
scripts are unchanged and still rebuild its top. What changed:

* Register ``FREEZE`` (0x06) stops gradient passes from starting while error
  blocks are still received (*Gadolinite-FDE interface*, section Freezing
  adaptation). The RTL, model, cases and unit tests are a patch in ``eco/``
  that make applies to a copy. The changed top's bench plays three more cases,
  and its mutants and coverage pass (runs E1 and R5).
* ``eco/freeze.tcl`` adds the register, its decode and read-back and the gating
  of the pass start to Release 1.1's routed top with every existing cell
  locked, reroutes only the touched nets, and removes the 51 buffers that drove
  nothing on slice 3's unused chain outputs. The plan predicted 19 cells added
  and 96 nets rerouted; sign-off measured 19 and 110, with no cell moved (run
  E1, again in R5). The changed top signs off under its own configuration,
  ``signoff/gadolinite_freeze.toml``, with the top's limits, a ``[frozen]``
  table from Release 1.1's routed top and these goals.
* Top setup at SS +63.7 ps and hold at FF +10.9 ps, flat hold +6.2 ps (was
  +5.5 ps), insertion and skew unchanged at SS (run R5). Both partitions and
  all their views are the same bytes as Release 1.1's (R5 and R6 against R3).
  The top's LEF is unchanged, and its netlist, Liberty, SPEF, SDC and GDS are
  new.
* A stage is redone when the content of its inputs or scripts changes, not
  their dates. A fresh checkout over a kept build folder redoes nothing, and a
  one-line change to a stage's script redoes that stage and the ones after it
  only (run B1).
* Two clean builds of the commit gave the same bytes in all 35 files of
  layouts and views, the changed top's GDS included (runs R5 and R6).

The clock insertion stays open as before (420.0 to 466.3 ps at SS, run R5).

Release 1.1
-----------

Release 1.1 is commit a9ba2e4, from which runs R3 and R4 made every view and
figure; later commits change documents and the report reader of ``make
plan-tables`` only. Its RTL and layouts are those of Release 1.0. What
changed:

* The hand-off parasitics are extracted as sign-off extracts them, net for net
  the same; the router's own extraction had given about 11% more wire
  capacitance.
* The Liberty models are timed on them. The top's model is timed on the whole
  hierarchy, so its clock pin carries the partitions' trees, and each input's
  early capacitance counts half of its inner wire.
* ``make boundary-timing`` holds every partition pin, and the new ``make
  top-model`` every port of the top and its insertion, to the layouts within
  5 ps above and 20 ps below; both pass (-15.5 to +4.5 ps and -11.6 to
  +1.1 ps).
* Flat timing, the clock report and the boundary comparison count the
  coupling capacitance of the nets that cross a partition edge, which the
  joined parasitics had dropped. Flat timing, insertion and skew are R3's.
* Every GDS has its dates cleared, and two builds from clean checkouts gave the
  same bytes in every view (runs R3 and R4), so a rebuilt partition keeps its
  sign-off.
* *Gadolinite-FDE integration notes*, section Timing models, says how to load
  the models at each corner and which derates they leave to the user.

Figures that did not change keep their run (R1). The clock insertion stays
open as in Release 1.0.

Release 1.0
-----------

Release 1.0 is commit 882c0a4, the design of commit 749c8de with the record of
run R1, from which run R2 made every figure of the release. ``make handoff``
builds its views. Every level passes ``signoff run --release``, and every own
check passes. It is released with one target of the specification open, the
clock insertion (417.6 to 466.3 ps at SS against 350 ps, as read then), so the
design is not signed off against its whole specification: the sign-off
command's own targets all pass, and the chip's clock tree must allow for the
longer insertion (see *Gadolinite-FDE integration notes*, section Clock).
