I4 to R16: Release 1.5
======================

Release 1.5 is commit dc0fde6: Release 1.4's function with the power work of
runs L1 to L4, the bus cells placed after every repair (run B2), the slices'
clock tree balanced again (runs K1 and K2), and the sign-off record of those
layouts (run I4). R15 built and signed it off from a clean clone, and R16
built it again beside R15 to compare the bytes.

I4: record
----------

I4 ran ``make -j2 layout`` (10 minutes) and then ``make signoff
SIGNOFF_FLAGS=--record`` (67 minutes) in the working build, at commit
6cb5238. It wrote every level's figures to ``runs/signoff.csv`` (commit
5718867). Lines from its log::

    SIGNOFF OPEN gadolinite_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gadolinite_gradient (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gadolinite_freeze (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN gadolinite_errdrop (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
    func   slow      21319     374.7-410.4      -27.8  276952         22.4   3210      105.5       66.0
    func   fast      21319     236.5-277.7      -30.6  276952        -30.6   3210       97.3       48.1
    func   u_slice0     3856    795     106        524    396.2     +13.1    255.8     +19.6    +9.8
    OPEN: func/slow: insertion 410.4 ps, over 350 ps and within 412.1 ps (signoff/pending: clock_insertion)
    FAIL: error: hauls off M4 and M5: 49 um on M2; worst nets net3641 (49 um)
    func   slow    hold    3548    -21.0     +4.8   -20 to  +5 ps  u_slice3/result_out_data[63]
    failed: bus-plan boundary-timing

Every level is open on its power goal alone, and the tops also on
``levels``, which follows the partitions. The ERRDROP top passed its
``frozen`` table and its goals, and its own check in the ECO step read +123.0
ps for the counter's last bit, with 32 spares in 11 clusters and 69 nets.
The FREEZE top added 19 cells and removed or moved none. Flat timing passed
(setup +28.7 ps at SS, hold +12.4 ps at FF), as did the four-state runs, the
flat cell count (132,641 placed logic and clock cells), the scan shift and
SLVT share of every level (9.1%, 5.5% and 2.3%), the floorplan checks, the
bump feed points, the hand-off views and the top model. ``make clock-report``
passed with the insertion open within its row: the slices' port registers
move by 9.9 ps at most between SS and FF, against 10 ps.

Two own checks failed:

* ``make bus-plan`` found the error bus hauling 48.6 um on M2. The net runs
  from a slew repair buffer (``load_slew3641``) at x = 388.2 um to
  ``u_pass_scheduler.err_write_valid`` at x = 437.0 um, a register on the
  error flags' path from ``err_valid`` to the gradient. The flow's bus table
  lists no pass-scheduler register, so the buffer was neither moved beside
  the register nor held to M4 and M5. In I2 the same buffer stood near its
  register.
* ``make boundary-timing`` read -21.0 ps for hold at SS on the result chain
  hops (K2 in ``k1_slice_clock_tree.rst``). A path report of
  ``u_slice0/result_data_q[88]`` to ``u_slice1/result_data_q[64]`` on the
  same layouts shows where the model and flat timing part: the model's
  output arc brings the data to ``u_slice1/result_in_data[88]`` at 479.0 ps,
  8.7 ps before flat timing brings it to the first cell behind that pin
  (487.7 ps), and its hold arc asks for 318.4 ps, 12.3 ps more than flat
  timing asks at the pin (413.1 ps less the 107.0 ps inside the slice). Both
  make the model the more pessimistic, and the pins keep 126 ps of hold
  slack or more at SS.

B3 and I5: the error flags' stations, not kept
----------------------------------------------

B3 made the pass scheduler's ``err_write_valid``, ``err_write_half`` and
``err_write_bin`` stations of the error bus in the flow's table, in a scratch
build. The detailed route then left 7.9 um of a result bus net on M5::

    [ERROR FLW-0996] After detail_route, 1 pieces of bus wire run off their layers, such as 7.9 um of net11864 on M5 (result).

so a second change routed every bus net found off its layers once more
before the check (``FLW-997``: one net). ``make bus-plan`` then passed, and
ERRDROP passed its own checks at +40.0 ps with 33 spares in 12 clusters. I5
started the tops' sign-off on that layout and ran the clock report, which
failed: the moved cells made the top's own tree about 8 ps later at its tree
step (nodes at 249.0 ps against 241.0), its registers reached 420.2 ps at
SS, slices 2 and 3 were then 14.5 ps ahead and took a pad, and::

    FAIL: func/slow: insertion 425.3 ps at u_slice3/u_coefficients.update_stage_bin[32]$_DFF_P_, over 350 ps and over the 412.1 ps that signoff/pending allows
    FAIL: func: 16 port registers of top move by more than 10.0 ps against its mean from slow to fast, worst u_output_port.out_data[72]$_DFF_P_ (out_data[72]) by -13.4 ps

I5's sign-off runs were stopped, and both changes were reverted (commit
d722683), so that Release 1.5 is I4's layout with ``make bus-plan`` open in
``signoff/pending``.

B4 then put B3 together with run K2's variant A, the top's own SRAM clock
gates as leaves, in the same scratch build, after R15 had started. ``make
bus-plan`` passed, the clock report passed with the insertion open at 366.8
to 407.6 ps at SS (skew 32.2 ps at SS and 33.9 ps at FF), the top's port
registers moved by 9.8 ps at most and the slices' by 9.9 ps, and ERRDROP
passed its own checks at +25.4 ps. Flat timing passed (setup +28.7 ps at SS,
hold +8.4 ps at FF), and the boundary models read the same -21.0 ps as I4.
The sign-off command at the ERRDROP top alone, in that scratch build, passed
slack, ``frozen``, LVS and DRC. Its goals and record failed only because the
partitions had no runs of their own there, so its power_mw counted the top
alone (37.248 mW). B4 comes too late for Release 1.5: a release on it needs
the tops' record and a release run again. Hold repair after the top's tree stops at its buffer limit (4,986
buffers) in B4, as it does in I4 (4,995) and in K2's variant A (4,977). I4's
hold passes at sign-off after the routed repair, and B4's hold after routing
was not read.

R13 and R14: a clean build under make -j2
-----------------------------------------

R13 ran ``make -j2 layout`` in a clean clone of commit 33eaad7 and stopped
after the base top::

    make[1]: *** No rule to make target '/work/release13/build/gadolinite/results/asap7/gadolinite/freeze/6_final.sdc', needed by '/work/release13/build/gadolinite/results/asap7/gadolinite/errdrop/6_1_fill.odb'.  Stop.

The FREEZE step writes that file in its first recipe, and no rule named it,
so make could not order the ERRDROP step after it. Serial builds were not
affected. Each level's and each ECO variant's ``6_final.sdc`` now has a rule
(commits 55e262f, 7e32ea4 and 2a6ee1e). R14 ran the same build from a clean
clone of commit 55e262f and finished in 11.6 minutes, with both partitions'
GDS the same bytes as I3's. Neither was kept as a release.

R15: release
------------

R15 ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit dc0fde6 with an empty build folder, from 16:51 to 18:23 (92 minutes,
with R16 and a CI run beside it for part of the time). ``make layout`` built
both partitions and the base top with their spares, applied the FREEZE and
ERRDROP patches to copies of the sources, synthesized both patched tops and
ran both ECOs. Then came the sign-off command at the two partitions and at the
FREEZE and ERRDROP tops, and every own check on the ERRDROP top. Lines from
its log::

    SIGNOFF FAIL gadolinite_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_gradient (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_freeze (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL gadolinite_errdrop (not signed off): 29 passed; failed: levels, goals; not applicable: antenna, rebuilt, faults
    func   slow           28.7       0.0       33.4       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           88.2       0.0       12.4       0.0
    OPEN: func/slow: insertion 410.4 ps, over 350 ps and within 412.1 ps (signoff/pending: clock_insertion)
    FAIL: error: hauls off M4 and M5: 49 um on M2; worst nets net3641 (49 um)
    func   slow    hold    3548    -21.0     +4.8   -20 to  +5 ps  u_slice3/result_out_data[63]
    failed: gadolinite_slice gadolinite_gradient gadolinite_freeze gadolinite_errdrop bus-plan boundary-timing
    make signoff rc 2

Every level's record check passed against I4's record, and every check of the
sign-off command passed but the power goals and, at the tops, ``levels``. With
``--release`` nothing may be open, so these read as failures: the same items
that ``signoff/pending`` lists and that I4 read as SIGNOFF OPEN. The ERRDROP
top passed its ``frozen`` table and goals (no cell added, removed or moved, 69
nets rerouted), and the FREEZE top its own (19 cells added, 51 nets). Of the
own checks, the four-state runs, the flat cell count (132,641), the scan shift
and SLVT share of every level, the floorplan checks, flat timing, the clock
report (insertion open within its row), the bump feed points, the hand-off
views and the top model passed, and ``make bus-plan`` and ``make
boundary-timing`` failed as in I4. Every figure equals I4's.

R16: the same bytes
-------------------

R16 ran ``make -j2 layout`` and ``make handoff`` from a second clean clone of
the same commit, beside R15, from 16:51 to 17:05 (12.5 minutes for the layout
at a lower priority). All 36 layouts and views (the GDS of every level, of the
FREEZE and ERRDROP tops and of the hand-off, and every LEF, Liberty model,
netlist, SPEF and SDC of the hand-off) are the same bytes as R15's and as the
working build's of run I4, from which the record was written.

Before and after
----------------

==================================  ======================  ======================
Figure                              Release 1.4 (R11)       Release 1.5 (I4, R15)
==================================  ======================  ======================
power_mw: slice, gradient           39.240, 19.042          33.062, 14.928
power_mw: FREEZE, ERRDROP top       229.84, 229.85          184.56, 184.56
power_mw on partition_rotation:     39.23, 18.87, 229.53    32.516, 14.613, 183.92
slice, gradient, FREEZE top
clock_power_mw: slice, gradient,    1.927, 0.675, 2.556     1.850, 0.629, 2.479
top
Setup at SS: slice, gradient, top   +4.7, +37.7, +61.3 ps   +4.9, +28.8, +63.7 ps
Hold at FF: slice, gradient, top    +5.1, +12.9, +18.2 ps   +5.4, +13.3, +18.2 ps
Flat setup / hold                   +33.5 / +12.9 ps        +28.7 / +12.4 ps
Insertion at SS / FF                372.2-408.0 /           374.7-410.4 /
                                    233.6-270.4 ps          236.5-277.7 ps
Skew at SS / FF                     29.7 / 27.2 ps          27.8 / 30.6 ps
Cells placed, flat                  137,609                 132,641
SLVT share: slice, gradient, top    9.3, 8.7, 2.7%          9.1, 5.5, 2.3%
Utilization placed: slice,          57.8, 58.0%             57.0, 57.3%
gradient
IR drop: top, slice, gradient       1.46, 0.79, 0.60%       1.23, 0.43, 0.57%
Partition models against flat       -15.1 to +3.3 ps        -21.0 to +4.8 ps
``make bus-plan``                   fails (15.4 um on M3)   fails (48.6 um on M2)
==================================  ======================  ======================

The top's setup and hold are the ERRDROP top's sign-off, and Release 1.4's
partition_rotation figures are run A1's. ``make power-breakdown`` on I4's
layouts gives these groups on the workload (the top's own on the ERRDROP top),
against A1's on R11 (Release 1.4 / Release 1.5):

===========================  ==============  ==============  ==============
Group, mW                    Slice           Gradient        Top own
===========================  ==============  ==============  ==============
Macros, Liberty              11.40 / 6.72    5.65 / 1.98     22.68 / 6.70
Clock network                1.93 / 1.85     0.68 / 0.63     2.56 / 2.48
Registers                    4.76 / 3.94     2.23 / 2.06     3.83 / 3.63
Combinational                5.15 / 4.55     2.49 / 2.26     4.79 / 4.58
===========================  ==============  ==============  ==============
