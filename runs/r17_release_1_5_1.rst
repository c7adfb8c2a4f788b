I6 to R18: Release 1.5.1
========================

Release 1.5.1 is commit 904e54a: Release 1.5 with the top laid out again as in
run B4, the error flags' bus stations and off-layer reroute of run B3 together
with the top's own SRAM clock gates as leaves (``r15_release_1_5.rst``). The
partitions are not touched. I6 recorded the tops on those layouts, R17 built
and signed the commit off from a clean clone, and R18 built it again beside
R17 to compare the bytes.

I6: record of the tops
----------------------

``make -j2 layout`` in the working build, which held run I4's layouts, redid
the base top, FREEZE and ERRDROP only (10 minutes). The top's three GDS files
were the same bytes as B4's scratch build, and both partitions' the same as
R15's. I6 then ran the sign-off command with ``--record`` at the FREEZE and
ERRDROP tops, one after the other (20 minutes each)::

    SIGNOFF OPEN gadolinite_freeze (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN gadolinite_errdrop (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record

The partitions' rows in ``runs/signoff.csv`` stand from I4, since their
layouts are the same bytes. Both tops read 184.42 mW (I4: 184.56), setup at
SS +63.6 ps for FREEZE and +46.5 ps for ERRDROP (I4: +63.7 for both), and hold
at FF +8.4 ps (I4: +18.2). The pending rows for the tops' power goals took
I6's figure, and the bus plan's row was removed (commit 904e54a).

After R17, I6 recorded the base top's own configuration on the same layout as
well. ``make signoff`` does not run it, and its rows still held Release 1.4's
power (229.835 mW)::

    SIGNOFF FAIL gadolinite (not signed off): 27 passed; failed: goals; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

It read 184.41 mW, setup +63.6 ps at SS and hold +8.4 ps at FF. Its power goal
failed rather than stood open because ``signoff/pending`` had no row for it.
Rows for the base top's power goal and levels were added, and a run of the
goals and levels checks alone then matched both rows.

The hold figure is a scan hop in the east strip. The station register
``u_east_data.data_out[72]`` launches through two hold buffers into the scan
input of the output port register ``out_data[72]``::

    0.2135 ^ u_east_data.data_out[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.2679 v u_output_port.out_data[72]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    0.2652 ^ u_output_port.out_data[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0084   slack (MET)

The station sits behind its clock gate and a pad, and the port register on
an ungated leaf that the early and late derates put 51.7 ps later. The top's
repair after routing reported a hold slack of -15.0 ps in its own session
and undid each of its five rounds, as I4's undid its four (-12.3 ps), so it
added nothing there.
Sign-off passes the hop at +8.4 ps. Flat hold at FF reads the same hop, so
flat hold is +8.4 ps, below Release 1.4's +12.9 ps.

R17: release
------------

R17 ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 904e54a with an empty build folder, from 19:58 to 21:08 (70 minutes,
with R18 beside it for the first 12). Lines from its log::

    SIGNOFF FAIL gadolinite_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_gradient (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_freeze (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL gadolinite_errdrop (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults
    func   slow           28.7       0.0       30.5       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           88.1       0.0        8.4       0.0
    func   slow      21319     366.8-407.6       32.2  276952         32.2   3210       89.0       66.0
    func   fast      21319     230.4-275.1      -33.9  276952        -33.9   3210       82.7       48.1
    OPEN: func/slow: insertion 407.6 ps, over 350 ps and within 412.1 ps (signoff/pending: clock_insertion)
    error                  error flags                     10        3  10 bits with 3
    error                  wire layers                           M4/M5  M2 0%, M3 0%, M4 73%, M5 27%, M6 0%
    bus plan passed: stations, partition pins and wire layers as planned
    func   slow    hold    3548    -21.0     +4.9   -20 to  +5 ps  u_slice3/result_out_data[63]
    failed: gadolinite_slice gadolinite_gradient gadolinite_freeze gadolinite_errdrop boundary-timing
    make signoff rc 2

Every level's record check passed, and every check of the sign-off command
passed but the power goals and, at the tops, ``levels``. A release run allows
nothing open, so these read as failures, the same items that
``signoff/pending`` lists and that I4 and I6 read as SIGNOFF OPEN. The FREEZE
top added 19 cells and removed or moved none, with 71 nets rerouted (goal 90).
The ERRDROP top added, removed and moved no cell and rerouted 69 nets, with
32 spares in 11 clusters and no touched net changed from V6 up. Its own check
read +25.4 ps of setup at ``errdrop[7]`` and +57.2 ps of hold.

Of the own checks, the four-state runs, the flat cell count (132,711), the
scan shift and SLVT share of every level, the floorplan checks, flat timing,
the clock report (insertion open within its row), the bus plan, the bump feed
points, the hand-off views and the top model passed. The clock report puts
the top's port registers within 9.8 ps and the slices' within 9.9 ps of their
means from SS to FF, against 10 ps. ``make boundary-timing`` failed as in
Release 1.5, on the result chain hops from slice to slice (-20.6 to -21.0 ps
for hold at SS).

The partitions' figures equal R15's. ``make power-breakdown`` for the tops on
I6's layouts, which are R17's bytes, gives the top's own logic 17.25 mW
(I4: 17.39), of which the clock network 2.47 mW (2.48) and combinational
logic 4.45 mW (4.58), and the FREEZE top 183.78 mW on the partition_rotation
run (I4: 183.92). The partitions' breakdowns were not run again.

Boundary timing traced
----------------------

In the capturing slice, ``result_in_data[88]`` enters at the west edge and
runs 46 um on its own net to its first cell, a hold buffer at x = 46.0 um,
whose rebuffer then drives 74 um east to the chain register
``result_data_q[64]`` at x = 120.3 um. The chain registers of a slice do not
all stand at the west edge as the plan's budgets assume: 54 of the 96
``result_data_q`` bits and 42 of the 128 ``spec_data_q`` bits lie in the east
half. The partition model lumps an input's wire at its pin and counts half of
it in the early capacitance, so the launching slice's output buffer sees 5.2
fF against 8.3 fF in flat timing and its arc comes 8.7 ps early. The capture
arc is read at the pin's slew (35.6 ps), where flat timing has 54.7 ps at the
hold buffer, and asks 12.3 ps more (figures from I4's layouts, whose slices
are R17's).

The models carry no derate: on the slice alone, the arc from ``clk`` to
``result_out_data[88]`` reads 313.9 ps without derates and 298.3 ps with
them, and the model's early table gives about 311.6 ps at the same clock slew
and load, so the top's 5% applies once. No change to the models or the slice
was made. The miss stays in ``signoff/pending`` with this cause.

R18: the same bytes
-------------------

R18 ran ``make -j2 layout`` and ``make handoff`` from a second clean clone of
the same commit, at a lower priority beside R17, from 19:58 to 20:10 (8.5
minutes for the layout). All 36 layouts and views are the same bytes as R17's.
Against R15, the top's three GDS files and its hand-off GDS, netlist, Liberty
models, SPEF and constraints changed, and both partitions' files and all three
LEF abstracts did not.

Not run
-------

The partitions' sign-off rows were not recorded again, since their layouts
did not change. The CI run on commit aedf289, before this release, failed
once in the sign-off command's mutant check of the FREEZE top, whose bench
did not start (``prlimit: failed to execute ... Text file busy``). It failed
the same way once more, in a local CI run of commit 63981ac, while four runs of
the mutant check alone, six runs of the FREEZE top's CI checks and two other
CI runs passed. The message means that the command started a bench script that
was still open for writing, which points to a race between its own workers.
CI now runs the command's checks on eight cores instead of all 15 (commit
a5f6b4a), which leaves fewer starts in flight. The FREEZE top's checks passed
six runs in a row that way, about 30 s slower each, which does not rule the
race out.

Before and after
----------------

==================================  ======================  ======================
Figure                              Release 1.5 (R15)       Release 1.5.1 (R17)
==================================  ======================  ======================
power_mw: FREEZE, ERRDROP top       184.56, 184.56          184.42, 184.42
clock_power_mw, top                 2.479                   2.466
Setup at SS: FREEZE, ERRDROP top    +63.7, +63.7 ps         +63.6, +46.5 ps
Hold at FF, top                     +18.2 ps                +8.4 ps
Flat setup / hold                   +28.7 / +12.4 ps        +28.7 / +8.4 ps
Insertion at SS / FF                374.7-410.4 /           366.8-407.6 /
                                    236.5-277.7 ps          230.4-275.1 ps
Skew at SS / FF                     27.8 / 30.6 ps          32.2 / 33.9 ps
Cells placed, flat                  132,641                 132,711
IR drop, top                        1.23%                   1.23%
FREEZE ECO added / nets             19 / 51                 19 / 71
ERRDROP ECO nets, own setup check   69, +123.0 ps           69, +25.4 ps
Partition models against flat       -21.0 to +4.8 ps        -21.0 to +4.9 ps
``make bus-plan``                   fails (48.6 um on M2)   passes
==================================  ======================  ======================
