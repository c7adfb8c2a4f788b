I1 and I2: Release 1.5's power work laid out and signed off
===========================================================

I1 and I2 built every level from the RTL of this release with all its power
measures, the bus cells placed after every repair (run B2) and the downsizing
stage (run D1), and then made FREEZE and ERRDROP on the new top. I2 is
``make signoff`` without ``--release`` in the working build folder, at the
layouts of commit 60f001c; it is not a release run from a clean checkout.

I1: ERRDROP on the new top
--------------------------

With the ECO checks now timing on the extracted wires that they read back,
ERRDROP's own check stopped I1's top::

    max slack   -66.5 ps at u_pass_scheduler.errdrop[6]$_SDFFE_PP0P_/D
    [ERROR FLW-0982] The change misses timing at 2 endpoints or breaks an electrical limit

The worst path starts at the error port register, whose clock arrives 49 ps
after the counter's, runs 18 cells to 1293.8 ps and then through two NOR2x1
spares 14 to 26 um away (52.4 and 59.4 ps). Reserving the late path's spares
first brought it to -55.1 ps, and then four tapped nets gained shapes from V6
up (``FLW-0988``), since the saturation gates lost the nearest cluster. With
the 16 dense clusters 6 um apart instead of 15, the reserved spares stand
about 8 um from their drivers, and the change passed its own checks::

    spares used: 32 in 10 clusters
    nets touched: 68, of which rebuilt: 18
    touched nets whose shapes from V6 up changed: 0
    max slack    30.5 ps at u_pass_scheduler.errdrop[7]$_SDFFE_PP0P_/D
    min slack    63.2 ps at u_pass_scheduler.errdrop[2]$_SDFFE_PP0P_/D

FREEZE, re-applied by its unchanged script: 19 cells added, 0 removed, 0
moved, 60 nets rerouted (45 predicted by its report).

I2: sign-off
------------

=====================  ==========================================================
Level                  Sign-off command
=====================  ==========================================================
gadolinite_slice       every check passes but goals (power) and record
gadolinite_gradient    every check passes but goals (power) and record
gadolinite_freeze      every check passes but goals (power), levels and record
gadolinite_errdrop     every check passes but goals, levels, record and mutants
=====================  ==========================================================

The record check fails on the figures that the release changes (power, cells,
wire length), since ``runs/signoff.csv`` still holds Release 1.4's; a run with
``--record`` writes them. ERRDROP's mutant check caught 25 of 30 with its
bench of Release 1.4 (two survivors that only ``adapt_d4`` and
``partition_rotation`` catch); with those two runs in place of
``error_phase`` and ``continuous_errors`` (commit 47c3480) the same draw
catches 27 of 30 and 20 of 20, and coverage passes, in runs of the
sign-off command's design, bench, mutant and coverage checks on the same
copy. The whole sign-off was not run again with it.

Own checks: four-state on the RTL and the routed netlist, flat cells, scan
shift, Vt share and floorplan at every level, flat timing, ``make bus-plan``
on the ERRDROP top, bump sources, the hand-off views and the top model pass.
``make clock-report`` and ``make boundary-timing`` fail::

    FAIL: func/slow: insertion 425.8 ps at u_slice0/u_coefficients.g_macro[3].u_sram.write_data_q[21]$_SDFF_PP0_, over 350 ps and over the 412.1 ps that signoff/pending allows
    FAIL: func: 22 port registers of u_slice0 move by more than 10.0 ps against its mean from slow to fast, worst u_slice0/result_data_q[79]$_DFF_P_ (u_slice0/result_out_data[79]) by +14.2 ps
    FAIL: func/slow u_slice0/result_out_data[83] (output) setup: model 600.2 ps, flat 622.8 ps, difference -22.6 ps outside -20 to +5 ps

The slices' new gates (four macro clock gates and four write data gates in
the coefficient wrappers) changed their trees. Against R11, a slice's tree
has 342 buffers instead of 249 and 37 gates instead of 31, and every group
of its registers moved about 16 ps later at SS, not only the gated ones:

==================  ===============  ===============
``u_slice0`` at SS  R11 (ps)         I2 (ps)
==================  ===============  ===============
clock pin           206.7 to 214.3   214.7 to 224.2
macros              394.0 to 397.5   415.4 to 418.7
write data          378.4 to 400.6   397.7 to 425.8
port registers      382.8 to 406.5   397.9 to 418.8
lanes               376.5 to 402.4   396.1 to 416.4
==================  ===============  ===============

About 8 ps of it is the top delivering the clock later at the slices' pins
and about 8 ps lies inside. The slice's tree step reads its region roots'
loads at a target of 152.8 ps against R11's 129.7 ps: the roots now drive
the gate buffers of six more gates, four of them beside the macros on the
north edge. Two trials on the slice alone, read at the tree step, did not
help: a macro gate driving its macro's pin without a leaf buffer left the
targets within 1 ps, and six region roots instead of four put the roots'
target at 171.1 ps, since the clock pin then drives more roots. The slices' mean moved
by 12.8 ps at SS and 16.4 ps at FF against their port registers. Both stand
in ``signoff/pending`` as regressions from Release 1.4 to be balanced again
before the release.

Before and after
----------------

==================================  ======================  ======================
Figure                              Release 1.4 (R11)       I2
==================================  ======================  ======================
power_mw: slice, gradient           39.240, 19.042          33.154, 14.928
power_mw: FREEZE, ERRDROP top       229.84, 229.85          184.94, 184.94
clock_power_mw: slice, gradient,    1.927, 0.675, 2.556     1.925, 0.629, 2.542
top
Setup at SS: slice, gradient, top   +4.7, +37.7, +61.3 ps   +4.5, +28.8, +57.9 ps
Hold at FF: slice, gradient, top    +5.1, +12.9, +18.2 ps   +9.7, +13.3, +14.6 ps
Flat setup / hold                   +33.5 / +12.9 ps        +28.7 / +13.3 ps
Insertion at SS / FF                372.2-408.0 /           374.5-425.8 /
                                    233.6-270.4 ps          237.2-283.9 ps
Skew at SS / FF                     29.7 / 27.2 ps          36.9 / 30.3 ps
Cells placed, flat                  137,609                 135,288
SLVT share: slice, gradient, top    9.3, 8.7, 2.7%          8.5, 5.5, 1.9%
Utilization: slice, gradient        57.8, 58.0%             57.0, 57.3%
IR drop: top, slice, gradient       1.46, 0.79, 0.60%       1.23, 0.49, 0.57%
Partition models against flat       -15.1 to +3.3 ps        -23.1 to +4.0 ps
Scan chains: slice, gradient, top   1,024, 525-526,         964, 507-508,
                                    958-959 flops           959-960 flops
==================================  ======================  ======================

The ERRDROP top's setup is its sign-off slack; the FREEZE top reads +62.9
ps. The partition_rotation run and the breakdown's groups on these layouts
are in run record *L1 to L4* (``make power-breakdown``).

Not run: ``--release``, a second clean build, and the base top's own
configuration.
