L1 to L4: the power measures, one at a time
===========================================

Each measure of the plan's Power section went into the build on its own and
was laid out to GDS before the next one (eight threads, the release's count).
Power is sign-off's power check alone (``--only power``) on the workload at
typical, in mW, an estimate on the abstract SRAM models. A top's own power is
its power_mw with the partitions taken out: the check counts a partition with
its last full sign-off, and in these runs it found none that matched the
layout, so its figure is the top's own cells and macros. Release 1.4's top
own power is 229.85 less four slices at 39.24 and the gradient at 19.04.

==============================================  =========  =========  =========
Run and measure                                 Slice      Gradient   Top own
==============================================  =========  =========  =========
R11, Release 1.4                                39.240     19.042     53.85
L1, macro clock gated by the request            34.569     15.398     37.890
L2, write data loaded on writes only            34.026     15.256     37.404
L3, three multipliers, frozen cores             33.234     14.932     --
L4, downsizing above 66 ps                      33.154     14.928     --
==============================================  =========  =========  =========

==============================================  =========  =========  =========
Saving, predicted and measured                  Slice      Gradient   Top own
==============================================  =========  =========  =========
L1 predicted                                    4.72       3.69       16.01
L1 measured                                     4.67       3.64       15.96
L2 predicted                                    0.39       0.08       0.23
L2 measured                                     0.54       0.14       0.49
L3 predicted (with the operand and delay        1.01       0.74       --
registers)
L3 measured                                     0.79       0.32       --
L4 predicted                                    0.20       0.10       0.40
L4 measured                                     0.08       0.00       not run
==============================================  =========  =========  =========

L1
--

The breakdown of run A1 showed 2.69 mW a macro for the clock pin alone. After
L1 the slice's four macros read 6.72 mW in place of 11.40, clocked in 59.2%
and 55.3% of cycles, and its clock network rose by 0.05 mW for the four new
gates and their leaves. The slice kept +1.2 ps of setup at SS and +4.4 ps of
hold at FF (sign-off's slack check). The delay line's eight macros fell from
22.68 to 6.69 mW, clocked in 15.9 to 47.4% of cycles.

The first slice layout of L1 stopped at the spare reach check
(``FLW-1028``, a register 36.2 um from the nearest cluster), and the first top
layout of L2 stopped at it as well (51.0 um), with an output port register
that global placement had left over slice 3. The spare step now adds a
cluster beside a register left out of reach and measures a register over a
block from the block's nearest edge; the slice then added one cluster and the
top none.

L2
--

The write data registers now load on a write alone. Each saved more than
predicted, because the macros' write data pins stop switching on reads as
well, which the prediction left out.

L3
--

The three-multiplier products and the lanes' operand registers (plan,
sections Lanes and Gradient products) were measured first on Release 1.4's
layouts at three threads, where they saved 0.83 mW in the slice and 0.41 mW in
the gradient, and then on top of L2. From L3 on, the partitions keep the cores
of RTL freeze: the gates of L1 and L2 had grown the slice's die to 15,666 um2
against the outline's 15,625, and the cores are now fixed (``FLW-903``). The
cells and macros fill 55.2% of the slice's frozen core and 55.3% of the
gradient's at the floorplan. The gradient's delay registers for slices 2 and 3
stay, because its product unit is busy in every cycle of a pass and cannot
compute those words two cycles later, so 0.24 mW of the gradient's
prediction was not there to take. Sign-off's slack check: slice +4.5 ps setup
and +9.7 ps hold, gradient +28.8 and +13.3 ps.

L4
--

The downsizing stage (run D1) moves logic cells with more than 66 ps of setup
slack at SS to a higher threshold. On L3's layouts it took 0.08 mW in the
slice and nothing measurable in the gradient, with the slack unchanged. Most
of the logic's power is switching, which a threshold does not change, and
smaller drives saved no more (run D1).

The release's breakdown
-----------------------

``make power-breakdown`` on run I2's layouts (the ERRDROP top on the workload,
the FREEZE top on partition_rotation), against run A1 on Release 1.4's, in
mW:

===========================  =============  =============  =============
Group, workload (rotation)   Slice          Gradient       Top own
===========================  =============  =============  =============
Macros, Liberty              6.72 (6.13)    1.98 (1.82)    6.70 (6.32)
Clock network                1.93 (1.90)    0.63 (0.61)    2.54 (2.53)
Registers                    3.95 (3.94)    2.06 (1.99)    3.63 (3.53)
Combinational                4.57 (4.63)    2.26 (2.19)    4.52 (4.39)
power_mw                     33.15 (32.61)  14.93 (14.61)  184.94 (184.31)
Release 1.4's power_mw       39.24 (39.23)  19.04 (18.87)  229.85 (229.53)
===========================  =============  =============  =============

With the macros clocked only on an access, partition_rotation now reads 0.55
mW under the workload in a slice, where Release 1.4 read the same for both: a
partition above the active count is no longer read, and its macro no longer
clocked. Registers behind a clock gate are 86.0% in a slice, 90.9% in the
gradient and 67.4% at the top.

Not taken
---------

* The top's bus repeaters: the downsizing stage holds every cell between a
  pin and its register, so no measure of their size was tried.
* The spare flops' clock gates: runs G1 to G3 took 0.29 mW back at the top,
  but each moved the top's placement so that ERRDROP missed setup, and the
  gates stay out.

The slice's IR drop
-------------------

Release 1.4 read 0.79% on VSS in the slice (run R11), at the output buffers
``output670`` and ``output672`` (BUFx2, SLVT) at 9.7, 117.7 um. They stood in
the top rows of the strip west of coefficient macro 0 (which starts at
x = 12.96 um), above the last M6 strap (115.4 um), where the M1 rails reach
the grid only through the two M5 strap pairs at 1.4 and 6.8 um, and they
switch with the result chain. On L4's
slice the same corner holds 166 cells and reads 1.7 mV (0.24%), and the
worst points are a lane's clock leaf and gate buffer at 51.7 to 52.8, 9.7 um:
0.49% on VDD and 0.40% on VSS, within the slice's 1.0% share. The corner was
not changed, so a later placement that puts the output buffers there again
can bring the 0.79% back.
