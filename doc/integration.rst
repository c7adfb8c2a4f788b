Gadolinite-FDE integration notes
================================

One Gadolinite-FDE instance is a hard block of 572.508 by 229.230 um
(131,236 um2, 2.498 to 1). The outline has been fixed since the RTL freeze at
run P4. The receiver DSP places 16 of them, each on a different interleave of
256 bins, in about 2.1 mm2. The block has two levels. The top (``gadolinite``)
holds four copies of the slice partition (``u_slice0`` to ``u_slice3``,
``gadolinite_slice``, 130.626 by 119.610 um, four 256x128 coefficient macros
each) in a row along the north edge, the gradient partition (``u_gradient``,
``gadolinite_gradient``, 82.728 by 97.200 um, two 256x128 error-buffer macros)
at the east end of the south band, and its own logic with the eight 256x64
delay-line macros (``u_delay_line``) in the rest of the band. The chip sees
only the top: its pins, its supply straps and its views. The ports are defined
in *Gadolinite-FDE interface* and the floorplan in *Gadolinite-FDE plan*,
section Floorplan.

Every figure below names the run that made it. The release run R1 signed off
every level and ran every check of the project's own. Its top differs from run
P14 only by one clock buffer in front of the gradient's clock pin, so figures
that the buffer does not touch (pins, port paths, power, wires) are given
from P14 and were not read again on R1; the clock figures and the flat
timing are R1's. The partitions have not changed since run P4 and gave the
same figures in R1. Figures that rest on the fakeram models, which have
abstract power and one typical timing view, are marked as estimates.

Release 1.2
-----------

Release 1.2 adds register ``FREEZE`` (address 0x06), which stops gradient
passes from starting while error blocks are still received, for instance
during a link retrain (*Gadolinite-FDE interface*, section Freezing
adaptation). Firmware writes 1 before the returned errors become unreliable
and 0 once they can be trusted again. STEP, the error stream and the filter
need no other handling. Earlier releases read 0 at this address and ignored
writes to it.

The change was made as a functional ECO on Release 1.1's routed top (run E1),
so the block drops into the same floorplan: outline, pins, pin order, supply
straps and every placed cell are those of Release 1.1, and the top's LEF is
the same file. The top's netlist, Liberty models, SPEF, SDC and GDS change.
Both partitions and all their views are the same bytes as in Release 1.1. One
top scan chain grows by one flop (section Scan). Sign-off of the changed top
(run R5) read setup +63.7 ps at SS, hold +10.9 ps at FF (+10.8 ps before),
229.4 mW and 1.46% of drop (estimates, as before), and 379.1 mm of signal
wire against 378.4 mm. The clock and timing-model figures below were read
again on the changed top in run R5. The other figures keep their run,
because the ECO touches none of the pins, port paths, supply straps or macros
that they describe.

Release 1.3
-----------

Release 1.3 keeps Release 1.2's function, pins, outline, supply straps and
macro placement, and replaces the clock tree of every level with the
structure of *Gadolinite-FDE plan*, section Clocking. Every level was laid out
again from its clock tree step, and the FREEZE register is added by the same
ECO on the new routed top. What the chip sees:

* The insertion at SS falls from 420.0 to 466.3 ps to 371.7 to 412.1 ps, and
  the mean clock arrival at the top, from which the port budgets count, from
  444.6 to 380.0 ps (section Clock). A chip tree balanced for Release 1.2 must
  be balanced again.
* The top's own clock power falls from 1.971 to 1.918 mW and the whole
  instance's from 10.717 to 10.260 mW. Sign-off's power of the top with its
  partitions' models falls from 229.41 to 228.77 mW (estimates, as before).
* The LEF abstracts of the top and of both partitions are the same bytes as
  Release 1.2's. The partitions' and the top's netlists, Liberty models, SPEF,
  SDC and GDS are new. The top's port budgets count from a new reference register,
  ``u_output_port.out_data[37]`` (section Timing models).
* The partitions' Liberty models give their clock pin 0.7 of its inner wire as
  capacitance instead of all of it (section Timing models).

The clock, model, power and drop figures below are Release 1.3's (runs C16,
H6 and the release run R9). Figures of the pins, port paths and scan chains
keep the run that made them and were not read again on Release 1.3's
layouts.

Release 1.7
-----------

Release 1.7 mends two faults of Release 1.6 and lays the top out again. Its
pins, outline, supply straps and partitions are Release 1.6's. What the chip
sees:

* An error block whose words trickle in over many input blocks, so that it
  completes nine or more blocks after its start block s, is now emptied, as
  *Gadolinite-FDE interface*, section Error blocks, always said. Release 1.6
  could make it ready and start a pass on it up to seven blocks later,
  pairing it with the spectra of another block. Error blocks that complete
  within eight blocks of s behave as before.
* The clock: insertion at SS is 375.4 to 408.7 ps and 231.2 to 273.4 ps at
  FF, with 27.8 ps of skew at SS and 28.3 ps at FF (run R24, Release 1.6:
  376.9 to 420.6 ps, 27.8 and 28.1 ps). The mean arrival at the top, from
  which the port budgets count, is 390.3 ps at SS (Release 1.6: 395.1 ps), so
  the block's registers now see ``clk`` 4.8 ps earlier behind the pin, and a
  chip tree balanced for Release 1.6 must be balanced again (section Clock).
* The top's GDS, netlist, Liberty models, SPEF and constraints are new. Its
  LEF abstract is the same bytes as Release 1.6's.
* Power: 184.63 mW (Release 1.6: 184.56 mW), an estimate, and the same
  static drop (1.23% at the top). Timing at the top: setup +62.1 ps at SS and
  hold +18.9 ps at FF (Release 1.6: +63.2 and +15.0 ps). Flat timing reads
  +28.7 ps of setup and +12.4 ps of hold, as before.
* Scan: the top's four chains hold 962 flops each (section Scan).

The sections below give Release 1.7's figures where they changed and name the
run of each.

Release 1.6
-----------

Release 1.6 changes the error numbering at D = 4 and lays the top out again.
Its pins, outline, supply straps and partitions are Release 1.5.1's. What the
chip sees:

* At D = 4 an error block is numbered two less than the latest input block
  before its first word, so the error loop must take 1,005 to 1,516 cycles at
  D = 4 (section Latency and throughput), and a pass starts every two blocks
  with one error block every input block. A chip that ran D = 4 with a loop
  of 493 to 1,004 cycles must now set D = 3.
* The top's GDS, netlist, Liberty models, SPEF and constraints are new, since
  its netlist now holds FREEZE, ERRDROP and the new numbering and its layout
  is new. Its LEF abstract is the same bytes as Release 1.5.1's top's, and the
  partitions' sources and settings are Release 1.5.1's.
* The clock: insertion at SS is 376.9 to 420.6 ps and 240.0 to 278.8 ps at
  FF, with 27.8 ps of skew at SS and 28.1 ps at FF (run R20, Release 1.5.1:
  366.8 to 407.6 ps, 32.2 and 33.9 ps). The mean arrival at the top, from
  which the port budgets count, is 395.1 ps at SS (Release 1.5.1: 382.1 ps),
  so a chip tree balanced for Release 1.5.1 must be balanced again: the
  block's registers now see ``clk`` 13.0 ps later behind the pin.
* Power: 184.56 mW with the four slices and the gradient (Release 1.5.1:
  184.42 mW), an estimate on the abstract SRAM models, and the same static
  drop as Release 1.5.1 (1.23% at the top, run R20).
* Timing at the top: setup +63.2 ps at SS and hold +15.0 ps at FF (Release
  1.5.1's ERRDROP top: +46.5 and +8.4 ps). Flat timing reads +28.7 ps of
  setup and +12.4 ps of hold.
* Scan: every chain is as long as before or shorter, and the top's four
  chains hold 961 or 962 flops (section Scan).

Release 1.6's figures were run R20's.

Release 1.5.1
-------------

Release 1.5.1 changes the top's layout alone. Its function, pins, outline,
supply straps and partitions are Release 1.5's, and both partitions' hand-off
views and every LEF abstract are the same bytes as Release 1.5's. The top's
GDS, netlist, Liberty models, SPEF and constraints are new. What the chip sees:

* The error flags' path through the pass scheduler is now laid out as a bus,
  so ``make bus-plan`` passes. The top's own SRAM clock gates stand in for
  their leaf buffers, as the slices' do.
* The clock: insertion at SS is 366.8 to 407.6 ps (Release 1.5: 374.7 to
  410.4 ps) and 230.4 to 275.1 ps at FF, with 32.2 ps of skew at SS and 33.9
  ps at FF between registers that talk (run R17). A chip tree balanced for
  Release 1.3 or 1.5 delivered ``clk`` 2 to 3 ps early against it.
* Power: 184.42 mW for the FREEZE and ERRDROP tops with their four slices
  and gradient (Release 1.5: 184.56 mW), an estimate on the abstract SRAM
  models. The static drop reads 1.23% at the top, 0.43% in a slice and 0.57%
  in the gradient (run R17).
* Timing at the top: setup +63.6 ps at SS for the FREEZE top and +46.5 ps for
  the ERRDROP top, and hold +8.4 ps at FF for both, on a scan hop from the
  east strip's station to the output port register ``out_data[72]`` (Release
  1.5: +63.7 and +18.2 ps). Flat timing reads +28.7 ps of setup and +8.4 ps of
  hold on the same hop.
* FREEZE was re-applied by its script (19 cells added, 71 nets), and ERRDROP
  made again on the new top's spares (0 cells added, 69 nets, 32 spares in 11
  clusters, its own check +25.4 ps of setup and +57.2 ps of hold).

Release 1.5
-----------

Release 1.5 cuts the block's power at the same function: every output port
carries the same value in every cycle as in Release 1.4 (``make
compare-outputs``, every case of the base, FREEZE and ERRDROP tops), the
latency stays 20 cycles, and the pins, outline, supply straps and macro
placement are Release 1.4's. What the chip sees:

* Power falls from 229.84 to 184.56 mW for the FREEZE top with its four
  slices and gradient, and from 39.24 to 33.06 mW a slice and 19.04 to 14.93
  mW for the gradient (run R15, sign-off's power check on the workload at
  typical). All are estimates: they include 92 mW assumed for the 26 macros
  and the macros' abstract Liberty power, which the release cuts most (the
  macros are now clocked only in the cycles of an access).
* The ports do nothing new. Each SRAM wrapper now gates its macro's clock and
  its write data register, the lanes and the gradient form complex products
  with three multipliers, and logic cells with more than 66 ps of setup slack
  at SS take a higher threshold. None of this shows at a pin.
* The spare cells stay as in Release 1.4, with the spare flops on ``clk``
  (their clock gates of runs G1 to G3 are not in the release). The top's 16
  clusters around the control registers now stand 6 um apart instead of 15.
* Every level was laid out again, so every hand-off view is new except the
  LEF abstracts, whose pins and outline are unchanged. FREEZE was re-applied
  by its script (19 cells added, 51 nets) and ERRDROP made again as a
  metal-only change on the new top's spares (0 cells added, 69 nets).
* The clock: insertion at SS is 374.7 to 410.4 ps (Release 1.4: 372.2 to
  408.0 ps) and 236.5 to 277.7 ps at FF, with 27.8 ps of skew at SS and 30.6
  ps at FF between registers that talk (run R15). A slice's timing view now
  gives its clock pin 27.6 fF at SS, and its shortest and longest rising clock
  tree paths are 163.7 and 203.5 ps at the fastest slew of its tables.
* The models' hold at SS on the slices' result chain hops reads up to 21.0
  ps less slack than flat timing, 1.0 ps beyond the 20 ps that the models
  are held to elsewhere, on paths with 126 ps of hold slack or more.

Release 1.4
-----------

Release 1.4 adds clusters of spare cells to every level and makes the
``ERRDROP`` change of *Gadolinite-FDE interface*, section Configuration, as a
metal-only ECO on the FREEZE top. ``ERRDROP`` now stops at 255 and clears on a
register write to 0x05, so firmware can poll it slowly: read it, and write
0x05 to restart the count. Discards from the read's cycle through the write's
cycle are cleared unread. A write and a discard in the same cycle leave 0.
Earlier releases wrapped at 256 and ignored the write. What the chip sees:

* Every level was laid out again with its spares, so all views of every
  level are new: GDS, netlists, Liberty models, SPEF and SDC. The pins,
  outline, supply straps and macro placement are Release 1.3's, and the LEF
  abstracts of all three levels are the same bytes as Release 1.3's
  (run S4's hand-off views against run R9's).
* The spares are 24 clusters in each slice, 12 in the gradient and 138 in the
  top's own logic, each 14 gates, a scan flop and two tie cells (*Gadolinite-FDE
  plan*, section Spare cells). Their flops are on ``clk`` and in the scan
  chains, so every chain is longer (section Scan).
* The ERRDROP change alters the top's masks V1 to M4, with M1 where a pin is
  reached, and V4 to M6 where a net that it taps already runs on M5 or M6.
  V6 to V8, M7 to M9 and the base layers are the FREEZE top's, and no cell
  was added, removed or moved (run M1, and the sign-off's ``[frozen]`` check
  in the release run). The partitions do not change with it. Of the hand-off
  views, the top's GDS, netlist, Liberty models, SPEF and SDC change with it,
  and its LEF does not.
* A later metal-only fix in a partition would change that partition's GDS
  and timing views, and the top would be streamed again with them.

Release 1.4's figures, from the layouts of runs S2 (partitions) and S4 (top),
against Release 1.3's run R9. The power and drop figures are estimates, as
before.

==================================  ====================  ====================
Figure                              Release 1.3 (R9)      Release 1.4
==================================  ====================  ====================
Insertion at SS                     371.7 to 412.1 ps     372.2 to 408.0 ps
Insertion at FF                     230.8 to 270.7 ps     233.6 to 270.4 ps
Skew at SS / FF                     34.5 / 22.3 ps        29.7 / 27.2 ps
Slices' clock pins apart, SS / FF   6.6 / 6.7 ps          2.1 / 1.5 ps
Setup at SS: slice, gradient, top   +6.9, +32.1, +63.9    +4.7, +37.7, +61.3
                                    ps                    ps
Hold at FF: slice, gradient, top    +9.4, +13.1, +18.5    +5.1, +12.9, +18.2
                                    ps                    ps
Flat setup / hold                   +34.1 / +12.6 ps      +33.5 / +12.9 ps
Power: slice, gradient, top         39.213, 18.975,       39.240, 19.042,
                                    228.77 mW             229.85 mW
Clock power: slice, gradient, top   1.919, 0.666, 1.918   1.927, 0.675, 2.555
                                    mW                    mW
IR drop: top, slice, gradient       1.46, 0.42, 0.42%     1.46, 0.79, 0.60%
Partition models against flat       -19.4 to +3.2 ps      -15.1 to +3.3 ps
Top model against the routed top    -9.9 to +0.4 ps       -10.1 to +0.3 ps
==================================  ====================  ====================

The top's clock power rose by 0.64 mW because its 138 spare flops need leaves
of their own across the strips, channels and band (*Gadolinite-FDE plan*,
section Spare cells). The chip's clock tree sees the same pin. The clock
report reads the mean arrival at the top's own registers as 385.0 ps at SS
and 244.7 ps at FF (run S4), 4.4 and 0.8 ps later than Release 1.3's 380.6
and 243.9 ps, so a chip tree balanced for Release 1.3 should be checked
against it. The Clock section below keeps Release 1.3's detailed figures.

Pins
----

All 316 signal pins sit on the outline, each on a layer whose preferred
direction runs into the block: M4 (horizontal) on the west and east edges, M5
and M7 (vertical) on the south edge. The north edge has no pins. M4 and M5
pins are 0.024 um wide and 0.084 um deep, and M7 pins 0.032 by 0.070 um.
Positions are taken along the edge from the south-west corner, in R0, from the
routed DEF of run P14.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 6 20 18

   * - Ports, in order along the edge
     - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - ``rst_n``, ``in_ready``, ``in_valid``, ``in_kind``, ``in_first``,
       ``in_data[0]`` to ``in_data[63]``
     - west
     - M4
     - 69
     - y 6.060 to 93.276
     - 1.28
   * - ``out_valid``, ``out_kind``, ``out_first``, ``out_data[0]`` to
       ``out_data[95]``
     - east
     - M4
     - 99
     - y 113.532 to 223.164
     - 1.12
   * - ``scan_in[15:0]`` and ``scan_out[15:0]`` (slice chains), eight under
       each slice, in and out alternating
     - south
     - M7
     - 32
     - x 18.000 to 554.448
     - 16.3 under a slice, 141.1 slice to slice
   * - ``scan_in[23:20]`` and ``scan_out[23:20]`` (the top's chains), in and
       out alternating
     - south
     - M5
     - 8
     - x 26.556 to 398.220
     - 53.1
   * - ``clk``
     - south
     - M5
     - 1
     - x 286.188
     -
   * - ``err_valid``, ``err_first``, ``err_data[0]`` to ``err_data[95]``
     - south
     - M5
     - 98
     - x 319.788 to 364.764
     - 0.46
   * - ``scan_in[19:16]`` and ``scan_out[19:16]`` (gradient chains), in and
       out alternating
     - south
     - M5
     - 8
     - x 462.780 to 473.292
     - 1.50
   * - ``scan_en``
     - south
     - M5
     - 1
     - x 474.780
     -

The input stream and reset enter in the south band beside the input port
registers, and the output leaves at the height of the slices' result chain.
``clk`` enters halfway between the clock pins of slices 0 and 3 (x = 75.084
and 497.292 um), so that the trunk reaches both far slices over the same
length. The error pins stand east of the delay line, about 110 um west of the
gradient, because the error port registers take each word's buffer half from
the pass scheduler in the same cycle. ``scan_en`` and the gradient's scan pins
stand just west of the gradient. The pins of the slice chains stand right
under the matching scan pins of each slice, because those chains have no
register at the top.

Clock
-----

``clk`` enters on the south edge, on M5 at x = 286.188 um (run P14). The block
has one clock domain and no generated clock. ``clk`` runs at 1.0 GHz in
``func`` and at 100 MHz in ``shift``. Its tree reaches 21,328 sinks in both
levels, 21,302 flops and the clock pins of the 26 macros (run R24).

From Release 1.3 the tree is of the project's own design (*Gadolinite-FDE
plan*, section Clocking). Seven placed BUFx24 carry the clock from the pin
north to the channel under the slices and out to a BUFx12 node 2 um from each
partition's clock pin, on M5 to M7. Below each partition's pin, and below the
top's own region roots, a buffer drives each clock gate, the gates are copied
near their leaves, the ungated registers get two branch levels, and leaf
buffers drive at most 48 registers. In the slices and at the top, each
SRAM's clock gate hangs on the ungated branches in place of a leaf buffer (at
the top since Release 1.5.1), while the gradient's SRAM gates stand as its
other gates do. The top's own clock cells are BUFx2 to BUFx12 and its gates
ICGx2 to ICGx8DC (run R17), with BUFx24 in the trunk but for the top's two
side buffers, which are BUFx12 (run R24). The partitions also use BUFx16f and
BUFx24. Every clock cell is LVT.

The chip's tree must treat each instance's ``clk`` pin as a sink with the
block's insertion delay behind it. The port budgets count from the mean clock
arrival at the top as sign-off takes it, so the chip should deliver ``clk`` to
the pin earlier than to the neighbours' registers by the first row of the
table, at every corner (run R24, the layouts of Release 1.7):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Figure (ps)
     - Slow (SS, 0.63 V, 100 C)
     - Typical (TT, 0.70 V, 25 C)
     - Fast (FF, 0.77 V, 0 C)
     - Source
   * - Mean clock arrival at the top, the reference of the port budgets
     - 390.3
     - 296.7
     - 242.9
     - ``make clock-report``, the top's own registers
   * - Mean clock arrival over every register of both levels
     - 391.8
     - 301.8
     - 249.9
     - ``make clock-report``
   * - Insertion over all sinks, earliest to latest
     - 375.4 to 408.7
     - 286.3 to 321.5
     - 231.2 to 273.4
     - ``make clock-report``
   * - Worst skew between two registers that talk
     - 27.8
     - 27.3
     - 28.3
     - ``make clock-report``

Sign-off's reference register for the port budgets lies within 0.7 ps of the
first row at every corner. Every port register of a partition lies within
19.6 ps of its level's mean at SS and FF and moves against that mean by at
most 9.9 ps from SS to FF. In ``func`` the top's port registers lie within
11.6 ps of the top's mean at SS and FF and move by at most 7.8 ps (``make
clock-report``). Release 1.6's table (run R20) gave 395.1, 305.1 and 252.6 ps
for the first row, so behind a chip tree built for Release 1.6 the block's
registers see the clock 4.8 to 9.7 ps earlier than the port budgets assume,
and the tree must be balanced again.

The clock report times the tree on extracted wires without the OCV derates.
Sign-off takes each register's arrival midway between early and late, so its
derates cancel in the mean. Both start at the ``clk`` pin with the constraints'
BUFx4 driving it, so a chip driver of another strength moves the insertion by
the difference in its delay and slew. The worst clock pin slew is 52.9 ps at
typical against a limit of 60 ps (``make clock-report``). The mean over every
register of both levels lies 1.6 ps after the top's own mean at SS and 7.0 ps
at FF, since the top's tree falls more from SS to FF than the partitions'.
Sign-off takes the top's own mean as its reference.

At SS the trunk reaches the slices' clock pins at 203.5 to 210.6 ps and the
gradient's at 235.3 to 242.4 ps (run R24):

==========  ==================  ==================  ==================
Part        Clock pin, SS (ps)  Insertion, SS (ps)  Insertion, FF (ps)
==========  ==================  ==================  ==================
top         none                375.4 to 408.7      231.2 to 255.6
gradient    235.3 to 242.4      381.9 to 403.2      241.9 to 258.6
slices      203.5 to 210.6      376.2 to 406.4      240.6 to 273.4
==========  ==================  ==================  ==================

The partitions' timing views carry their insertion from the clock pin as the
shortest and longest clock tree path, read at the pin's slew. At 40 ps of
rising slew these are 170.9 to 211.8 ps in a slice and 145.1 to 174.5 ps in
the gradient at SS, and 105.4 to 140.7 ps and 86.2 to 105.9 ps at FF (the
hand-off views of run R17, the same partitions). The top's tree was
balanced against them, with their insertion derated as the pin's arrival is
(run C18). By their means at SS, each slice's registers (391.1 to 393.1 ps),
the top's own (390.3 ps) and the gradient's (393.4 ps) lie within 3.1 ps of
each other. The gradient took one pad in front of its node and the slices
none, and the top's two side buffers were sized to bring the top's registers
level with them (run C20).

The insertion falls by 33 to 38% from the slow to the fast corner. A chip tree of
other cells or wires will not track it exactly, and because each port's
minimum delay is 0 ps, a mismatch at the fast corner comes straight out of the
ports' hold margin (see Port budgets).

The insertion misses the plan's budget of 350 ps at SS by 58.7 ps (Release
1.6: 70.6 ps), and the miss stands open in ``signoff/pending`` as
``clock_insertion``. The latest sink is a spare flop of the top, and slice
registers reach 406.4 ps. Eight cells of 45 to 55 ps from the pin, with 312 um from the pin to the far slices' pins, do not
reach a register in 350 ps. Release 1.2's tree, the tree builder's, read 420.0
to 466.3 ps. Seventeen designs were tried (runs C1 to C17 in
``runs/c1_clock_designs.rst``).

The skew between talking registers is 27.8 ps at SS and 28.3 ps at FF,
within the 40 ps budget. Sign-off's timing passes at every level, and the
insertion changes only the delay that the chip's tree must match.

Reset
-----

``rst_n`` is a synchronous, active-low input, timed like the other west inputs
and not synchronized inside. The chip must therefore deliver both its assertion
and its release synchronous to ``clk``, within that budget. The minimum length
and the cycle in which ``in_ready`` rises after release are given in
*Gadolinite-FDE interface*, section Reset. Inside, ``rst_n`` is registered at
its pin and then once more for the top's logic and once for each partition,
each register beside its destination.

``in_ready`` is the AND of an internal flag and ``rst_n`` itself, so it falls
in the same cycle as ``rst_n`` (interface, section Ports). This gate makes the
block's only port-to-port path, and the path shares one cycle between the
chip's driver of ``rst_n`` and the receiver of ``in_ready``. With 400 ps
outside at the input, 450 ps outside at the output and 30 ps of setup
uncertainty, 120 ps are left inside. The two pins stand side by side and the
gate sits beside them. The path from ``rst_n`` to ``in_ready`` is the top's
worst setup path in sign-off (run P14):

=======  ======  ==========
Check    Corner  Slack (ps)
=======  ======  ==========
setup    slow    +63.7
hold     fast    +19.5
=======  ======  ==========

Port budgets
------------

Every top port except ``in_ready`` has its register within a few microns of
its pin, so almost the whole cycle is left outside the block. The constraints
give these delays, in ps, counted from the mean clock arrival at the top
(section Clock). Their reference is the register that stays nearest that mean
over all corners.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Ports
     - ``func`` input max / min
     - ``func`` output max / min
     - ``shift`` input max / min
     - ``shift`` output max / min
   * - ``rst_n``, ``in_valid``, ``in_kind``, ``in_first``, ``in_data``
     - 400 / 0
     -
     - 4,000 / 0
     -
   * - ``in_ready``
     -
     - 450 / 0
     -
     - 4,000 / 0
   * - ``out_valid``, ``out_kind``, ``out_first``, ``out_data``
     -
     - 450 / 0
     -
     - 4,000 / 0
   * - ``err_valid``, ``err_first``, ``err_data``
     - 550 / 0
     -
     - 4,000 / 0
     -
   * - ``scan_en``
     - held at 0
     -
     - 4,000 / 0
     -
   * - ``scan_in``
     - 400 / 0
     -
     - 4,000 / 0
     -
   * - ``scan_out``
     -
     - 450 / 0
     -
     - 4,000 / 0

In both modes all inputs, ``clk`` included, are driven by
``BUFx4_ASAP7_75t_R``, and all outputs drive 5 fF. The clock period is
1,000 ps in ``func`` and 10,000 ps in ``shift``, with 30 ps of setup and 8 ps
of hold uncertainty in both. The error spectra get 150 ps more than the input
stream because they come from a distant neighbour.

The worst port paths in sign-off, on extracted wires with 5% OCV (run P14),
apart from the reset path above:

=================  ======  ==========  ==========================================
Check              Corner  Slack (ps)  Path
=================  ======  ==========  ==========================================
input setup        slow    +108.3      ``err_data[12]`` to its port register
input hold         fast    +14.9       ``in_first`` to its port register
output setup       slow    +213.0      ``out_data[80]`` from its port register
output hold        fast    +63.3       ``out_data[93]`` from its port register
=================  ======  ==========  ==========================================

Flat timing counts the same budgets from the mean over every register of both
levels, which lies about 12 ps earlier at FF. There the input hold of
``in_first`` reads +5.5 ps (``make flat-timing``, run R3). The layout repairs
hold at the top to a margin of 20 ps, and each of the top's four scan inputs
has a second buffer behind its port buffer, because flat timing read these
inputs 12 to 13 ps worse than the top's own timing (run record *P12 to P14:
hold at the top's scan inputs in flat timing*).

With minimum delays of 0 ps the block counts on nothing from the neighbours
for hold. The chip's hold margin at these ports is therefore the neighbour's
own clock-to-output and wire delay plus the slack above, less any lag of the
block's clock behind the neighbour's at the fast corner.

Scan
----

There are 24 scan chains, stitched by location after the first global
placement. Which chains belong to which partition is given in *Gadolinite-FDE
interface*, section Hierarchy. The RTL and the synthesized netlists have no
chains and drive ``scan_out`` to 0. Only the layout's netlists, and the
hand-off netlists made from them, hold the chains, so test patterns must be
generated on those.

ASAP7 scan flops have only a QN output, so each flop inverts the bit that it
passes on. The output polarity of every chain matches the parity of its
length. The lengths below were traced back from each ``scan_out`` through the
routed DEFs of Release 1.7 (run R24), and ``make scan-LEVEL`` shifted through
every chain of the routed netlists of every level on those layouts. Every
spare cluster's flop is in a chain (Release 1.4), so each chain holds the
spare flops of its stripe. The FREEZE register, the eight flops of the error
numbering at D = 4 and the two expired bits are placed and stitched as any
other register of the top.

===============  =====================  ============  =========
Chains           Flops of               Flops each    Output
===============  =====================  ============  =========
0 to 15          slices, four each      964           true
16, 18           gradient               507           inverted
17, 19           gradient               508           true
20 to 23         top                    962           true
===============  =====================  ============  =========

The longest chain sets one load or unload at 964 shift cycles, 9.64 us at
100 MHz.

``scan_en`` drives the scan enable of every flop and the test enable of every
clock gate, through a buffer tree of its own. Sign-off holds it at 0 in
``func``, so it must stay low throughout functional operation. In ``shift`` it
is free and timed like any other input. The layout's session also timed it
against the 1 ns clock, with a multicycle path of ten cycles for setup and nine
for hold, so that the enable tree and the shift paths were repaired in one
pass. That exception is not part of the sign-off constraints. The chip's test
controller must therefore change ``scan_en`` only while ``clk`` runs at the
shift period. In ``shift`` at the slow corner the worst setup path is still the
reset path, with +1.91 ns, and ``scan_en`` into the slices keeps +3.15 ns
(run P14).

Power
-----

The block has one supply pair, ``VDD`` (0.70 V nominal) and ``VSS``. Both are
pins on M9 only, 57 straps each, 4 um wide and running north to south from
y = 1.071 to 228.159 um. ``VDD`` straps stand at x = 8.754 + 10k um for k = 0
to 56, and each ``VSS`` strap 5 um west of its ``VDD`` strap. The chip connects
to them from its bumps above M9.

The top's grid (run P14):

=========  ==============  ==========  ===================  =========================================
Layer      Direction       Width (um)  Pitch a rail (um)    Extent
=========  ==============  ==========  ===================  =========================================
M1, M2     east-west       0.018       0.54                 the top's rows (cell rails)
M5         north-south     0.120       5.4                  top region and strips, stopping 2 um
                                                            short of each partition
M6         east-west       0.288       5.4                  as M5
M7         north-south     0.544       5.4                  whole outline, joined to the partitions'
                                                            M6 supply pins
M8         east-west       2.0         6.0                  whole outline
M9         north-south     4.0         10.0                 whole outline, the supply pins
=========  ==============  ==========  ===================  =========================================

Each partition has M1 and M2 rails and M5 and M6 straps at 5.4 um, with its
supply pins on M6. The macros' M4 supply pins are joined from M5 at both
levels. The M8 and M9 straps and the M7 pitch were sized from the drop map of
runs P5 to P12 (run record *P5 to P12: IR drop fed from the bump array*).

The M9 straps are aligned to the plan's model of the chip's bumps
(*Gadolinite-FDE plan*, section Power grid): 16 um pads, 44 a rail, each rail
on a 50 um grid, the ``VSS`` grid 25 um off the ``VDD`` grid in both
directions, and the array centered on the die. ``VDD`` pads are centered at
x = 23.754 + 50i um (i = 0 to 10) and y = 27.115 + 50j um (j = 0 to 3), and
``VSS`` pads 25 um east and 25 um north of them. Each pad then lies across two
straps of its own rail, 5 um either side of its center. Sign-off feeds the
grid at five points along each of those straps, 440 points a rail, which
``make bump-sources`` writes from the routed DEF into
``signoff/gadolinite.bumps.toml``. The drops below hold for a chip bump array
at these positions and pitch, with ideal supplies at the pads. The chip's
bumps, package and grid above M9 come on top, and an instance placed at
another offset from the chip's bumps needs its drop read again.

The static drop is shared between the levels because their drops add: 2.0% to
the top and 1.0% to each partition, 3% per rail in all. Sign-off measured
these drops at the typical corner with the activity of the testbench's
workload run (estimates, on Release 1.7's layouts, run R24):

===========  ======  ==========================  ==========================
Level        Share   ``VDD``                     ``VSS``
===========  ======  ==========================  ==========================
top          2.0%    1.23% (8.59 mV, over        1.11% (7.78 mV, over
                     ``u_slice3``)               ``u_slice0``)
slice        1.0%    0.43%                       0.43%
gradient     1.0%    0.57%                       0.56%
===========  ======  ==========================  ==========================

The worst sum, through the top into a partition, is 1.79% on ``VDD`` and
1.67% on ``VSS``, against the 3% limit.

The fakeram models carry no real power, so the plan assumes 4 mW for each of
the 18 256x128 macros and 2.5 mW for each of the eight 256x64 macros, 92 mW
in all. Sign-off adds these figures to what each macro's Liberty gives at the
workload's activity. Since Release 1.5 a macro is clocked only in its access
cycles, and the Liberty part is about 1.7 mW for a slice's 256x128 macro, 1.0
mW for the gradient's and 0.8 mW for a 256x64 macro (2.85 mW each before).
Sign-off therefore counts about 5.0 to 5.7 mW for a 256x128 and 3.3 mW for a
256x64 macro, and its power and drop lean high.

========================================  ==========  =====================
Part (estimates)                          Power (mW)  Of which macros (mW)
========================================  ==========  =====================
each slice                                33.06       22.72
gradient                                  14.93       9.98
top's own logic and delay line            37.46       26.70
instance                                  184.63      127.56
========================================  ==========  =====================

The figures are run R24's (Release 1.6 read 184.56 mW in run R20, and
Release 1.5.1's FREEZE and ERRDROP tops 184.42 mW in run R17). Sixteen instances draw about 3.0 W at these
assumptions (3.7 W in Release 1.3).

Routing layers and blockages
----------------------------

The top routes signals on M2 to M7 and keeps M8 and M9 for the mesh. The
partitions route on M2 to M6. M1 carries no signal wire at either level. The
top's signal wire in run P14, in mm by layer:

======  ======  ======  ======  ======  ======  ======  ======
M2      M3      M4      M5      M6      M7      M8      M9
======  ======  ======  ======  ======  ======  ======  ======
21.1    24.7    71.9    44.3    176.6   39.4    0       0
======  ======  ======  ======  ======  ======  ======  ======

Each bus of the plan is held to its own range of layers inside the top
(*Gadolinite-FDE plan*, section Bus plan), and ``make bus-plan`` passed on the
routed top of run P14. The long east-west hauls therefore run mostly on M6.

Each partition's abstract blocks M1 to M6 over its whole outline, apart from
its pins and its M6 supply straps. The top therefore crosses the partitions
only on M7, between its M7 supply straps, and keeps that layer for north-south
legs of the buses, the slices' scan pins and the clock.

The top has wires or straps on every layer from M1 to M9 across its whole
outline, so the chip must route nothing over an instance, and the hand-off
abstract of the top blocks M1 to M9 over the outline apart from the pins. Chip
nets reach the block only at the edge pins and at the M9 straps. The block has
no routing margin outside its rows, which start 1.08 um inside the outline,
and its pins lie on the outline itself. The chip sets the space between
instances that the routes into the pins need.

Latency and throughput
----------------------

The neighbours see the block as a fixed pipeline with no back-pressure on the
output. The timing of each port is defined in *Gadolinite-FDE interface*,
sections Blocks and bins, Filter and Error blocks. The testbench measured it
in all nine runs of the sign-off bench check (run P4, on the frozen RTL):

===============================  ==============================  =============
Figure                           Specified in the interface      Measured
===============================  ==============================  =============
input bin to output bin          Filter                          20 cycles for
                                                                 every bin,
                                                                 spread 0
block of 256 bins at full rate   Blocks and bins                 512 cycles
===============================  ==============================  =============

At full rate an instance takes one bin every two cycles, so 16 instances
together cover the 4,096 bins of one transform every 512 cycles.

The error loop has a window that the chip must meet. An error block takes its
number from the latest input block whose bin 0 came before its first word, one
less than that block's at D = 2 and 3 and two less at D = 4. Its last word
must be on the port before bin 0 of the block that starts its pass (interface,
section Error blocks). At full rate, with bin 0 of block m in cycle 512m, the
first word of error block E_n must therefore come after cycle 512(n + o) and
no later than cycle 512(n + o + 1), where o is 1 at D = 2 and 3 and 2 at
D = 4, and its last word must come by cycle 512(n + D) - 1. Output bin k of
block n leaves in cycle 512n + 2k + 20. An error block paced like the output
(one bin every two cycles) or sent as a burst (256 consecutive words) must
then return this many cycles after the output:

=====  ==============================  ==============================
D      Paced, each error bin after     Burst, error bin 0 after
       its output bin                  output bin 0
=====  ==============================  ==============================
2      exactly 493                     493 to 748
3      493 to 1,004                    493 to 1,004
4      1,005 to 1,516                  1,005 to 1,516
=====  ==============================  ==============================

Only at D = 2 does the last word set the upper end, so only there can a burst
start up to 255 cycles later than a paced block. A loop faster than the lower
end numbers the block one too low, and at D = 3 or 4 a loop slower than the
upper end numbers it one too high. Its pass then either uses it with the wrong
spectra or drops it. At D = 2 a slower loop brings the last word too late for
the pass at block n + 2.

Timing models
-------------

Each level has one Liberty model a corner, ``LEVEL_slow.lib``,
``LEVEL_typical.lib`` and ``LEVEL_fast.lib`` in ``build/handoff/lib/``, with
one cell of the level's name. The receiver DSP needs only the top's model; the
partitions' models serve timing the top on its partitions, as ``make
boundary-timing`` does. Each model holds:

* a setup and a hold arc from ``clk`` to every input that reaches a register,
  tables of the clock's and the input's transition;
* a late and an early clock-to-output arc at every output, tables of the
  clock's transition and the load. The early arc stands in a second timing
  group with an ``sdf_cond``, which the timer takes as a parallel arc, so
  early analysis takes its smaller values;
* the top's combinational arc from ``rst_n`` to ``in_ready``;
* at ``clk``, the earliest and the latest clock tree path to a register or
  macro, the minimum pulse width and the minimum period;
* each input's capacitance, late with the whole wire behind the pin and early
  with half of it, and the clock pin's with 0.7 of its wire, early and late,
  because the node buffer in front of it sees the far part of the wire through
  its resistance (run H6).

Load one corner's model with that corner's cell libraries, in a session of
its own or as that corner of a session with several (``read_liberty -corner``
in OpenSTA). The models are written from the extracted parasitics that
sign-off uses, with propagated clocks, so an arc from ``clk`` includes the
block's own tree. They contain no derate, no uncertainty and no driving cell.
The user applies:

* the chip's OCV derate to the models' delay arcs, as to any cell. The project
  signs off with 5% early and late on cells and nets;
* no derate to the setup and hold arcs, which already hold the block's own
  derated paths;
* the chip's clock uncertainty (the project uses 30 ps for setup and 8 ps for
  hold).

The port budgets count from the clock arrival at the top's reference register
(section Port budgets). With the model in place of the block, that register is
not visible, so a budget becomes a delay from the edge at the block's ``clk``
pin with the reference register's arrival added: late to the maximum delays
and early to the minimum ones, as the timer takes a reference pin. On the
final layouts of Release 1.7, with ``BUFx4_ASAP7_75t_R`` driving ``clk`` and
5% OCV, the hand-off constraints name
``u_delay_line.g_slot[7].u_sram.write_data_q[34]`` as the reference
register, which the clock report puts at 390.2, 296.3 and 242.7 ps at SS, TT
and FF without derates (run R24). Its early and late arrivals on the
hand-off views were not timed again. Release 1.5.1's reference register,
``u_delay_line.g_slot[3].u_sram.write_data_q[59]``, read as follows on the
hand-off views of run R17:

=======================================  ==========  ==========  ==========
Reference register arrival (ps)          Slow        Typical     Fast
=======================================  ==========  ==========  ==========
early                                    347.9       268.7       222.5
late                                     400.9       309.0       255.3
=======================================  ==========  ==========  ==========

The insertion that the model carries at ``clk``, with the arrival at the pin
added, against the routed top and the clock report (without derates, run
R24):

=========  =====================  =====================  =====================
Corner     Model (ps)             Routed top (ps)        Clock report (ps)
=========  =====================  =====================  =====================
slow       356.2 to 408.7         356.3 to 408.7         375.4 to 408.7
typical    275.9 to 321.5         275.9 to 321.5         286.3 to 321.5
fast       224.4 to 273.4         224.4 to 273.4         231.2 to 273.4
=========  =====================  =====================  =====================

The model's earliest path is the early analysis of the earliest register. The
clock report gives the late analysis of every sink, which puts the same
register about 15 ps later at SS.

Two checks hold the models to the layouts, each within 5 ps above and 20 ps
below the layout's slack (*Gadolinite-FDE plan*, section Boundary timing of
the views). ``make top-model`` times the top's model in a wrapper under the
top's constraints at every corner and mode and compares every port's worst
setup and hold slack with the routed top and its partitions. It also holds the
clock tree paths within 5 ps of the routed top and of the clock report's
latest figure. ``make boundary-timing`` does the same for every partition pin
at the slow and fast corners, against flat timing of the whole hierarchy. On
the final layouts of Release 1.7 the top's ports read -9.1 to +0.5 ps and
the partitions' pins -21.0 to +4.6 ps against the layouts (run R24). The
partitions' figure misses the -20 ps bound by 1.0 ps for hold at SS on the
result chain hops between slices, where the models are the more pessimistic
(``signoff/pending``).

The models leave out the block's inner paths between its own registers, which
sign-off and flat timing cover, and carry no power or noise data. The
fakeram's single typical timing view lies under every model, so arcs through
the macros are estimates. The early capacitance share of an input's wire is
calibrated on the top's own drivers of the partitions (BUFx2 to BUFx8); a much
weaker or stronger driver of a top input sees an early load a few fF off. The
clock pin's share is calibrated on the top's BUFx12 node 2 um from the pin.
On the same wires it also holds for a BUFx6f or a BUFx24 there, but not for a
BUFx4, at which the gradient's model reads up to 6.6 ps of slack above flat
timing at SS (run H7).

Views and rebuilding them
-------------------------

The views are rebuilt from a clean checkout with the tools listed in the
README, section Tools.

* ``make layout`` builds each level from its RTL through synthesis,
  placement with its spare cells, clock tree, routing and fill to GDS,
  partitions first, into ``build/LEVEL/``. Each partition's timing views and
  abstract go to ``build/LEVEL/views/``. The top is laid out from a copy of
  the sources with the FREEZE, ERRDROP, numbering and late-completion
  patches applied (``make eco-source``), which is synthesized as the frozen top was (``make
  eco-synth``). A stage is redone only when the content of its inputs or
  scripts changes.
* ``make handoff`` builds the hand-off set in ``build/handoff/`` from the
  final layout of each level: the top's GDS, which already holds both
  partitions and all macros and is handed over only once each of them stands
  in it as often as the netlists instantiate it, LEF abstracts of both
  partitions and of the top, Liberty models of each at the slow, typical and
  fast corners, the final netlists (the top's with the partitions as
  instances), the SPEF of each level as sign-off extracts it (the same wires
  at every corner), and the SDC of each level
  in ``func`` and ``shift``, written with the port budgets' reference register
  named so that they load in a plain STA session. It refuses the set if a
  layout changed while the views were written, and lists every file in
  ``build/handoff/CONTENTS.txt``.
* ``make boundary-timing`` and ``make top-model`` hold the models to the
  layouts (section Timing models).
* ``make signoff`` runs the sign-off command at every level and the project's
  own checks. ``make clock-report`` alone renews the clock figures above,
  ``make flat-timing`` the flat slack, and ``make bump-sources`` the feed
  points of the modeled bumps after a change to the top's mesh.

The Liberty models are written one corner a session, on the sign-off's
extracted wires with propagated clocks, so the ``clk`` pin carries the block's
insertion delay. The figures in these notes come from the layouts and sign-off
reports, not from the hand-off views. A rebuild from the same commit gives the
same bytes in every view, GDS included, so a rebuilt partition keeps its
sign-off (runs R3 and R4).
