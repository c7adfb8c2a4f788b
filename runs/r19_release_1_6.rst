R19, C18 and R20: Release 1.6
=============================

Release 1.6 numbers an error block b - 2 at D = 4, so that a pass starts
every two blocks at every D (*Gadolinite-FDE interface*, section Error
blocks). The change is ``eco/numbering.patch``, applied to a copy of the
frozen RTL after the FREEZE and ERRDROP patches, and the top is laid out
again from that copy. R19 laid it out and signed it off in the working build,
C18 changed the clock tree step's group comparison on R19's placement, and
R20 is the release run.

The cause
---------

An error block numbered b - 1 held a half from its first word in block n + 1
until its pass ended at bin 0 of block n + D + 2. At D = 4 that is five
blocks, and three passes two blocks apart would need three halves. With one
error block every input block, passes started at blocks 4, 6, 9, 11, 14 and
16. Numbered b - 2 at D = 4, a block arrives in block n + 2 and holds its half
four blocks, as at D = 3. ``continuous_errors_d4`` plays one error block every
input block at D = 4 and reads PASSES after every bin 0. On the RTL before the
change it fails with 3,931 mismatches, the first the read of PASSES after bin
0 of block 4 (0 against 1). ``adapt_d4``, ``freeze_boundary`` and
``freeze_release``, the other cases at D = 4, move their errors into the new
window and fail on the old RTL too (1,860, 1,812 and 2,324 mismatches). Every
case passes on the changed RTL, in the sign-off bench and in the simulator.

The synthesized netlist of the patched copy is the same bytes as that of a
tree with the three patches folded into ``rtl/``, so R19's layout stands for
either (8,660 cells, 3,703 registers, against 8,552 cells for Release 1.5.1's
base top without FREEZE and ERRDROP).

R19: the first layout
---------------------

``make -j2 layout`` in a new working build built the partitions again from
their unchanged sources and laid out the top in about 10 minutes. The sign-off command on the new top with
``--record``::

    SIGNOFF OPEN gadolinite_numbering (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

It read setup +63.2 ps at SS, hold +15.3 ps at FF, 184.62 mW, 1.23% of drop,
26,091 placed cells and no DRC or router violation. The bench ran all twelve
runs, coverage reached 100% of lines and 99.6% of branches, and the mutant
draw caught 28 of 30 and 20 of 20 in control logic. Of the own checks, every
one passed but two:

* ``make clock-report`` failed. Insertion at SS read 383.3 to 430.0 ps,
  against 412.1 ps in ``signoff/pending``, and eight output port registers of
  the top moved by 11.6 ps against the top's mean from SS to FF, against 10
  ps. Skew was 39.2 ps against 40.
* ``make boundary-timing`` failed as before, at -20.8 ps on the result chain
  hops (``signoff/pending``).

Flat timing read +28.7 ps of setup and +12.4 ps of hold (Release 1.5.1: +28.7
and +8.4), and the bus plan and the top model passed.

The clock tree against Release 1.5.1's
--------------------------------------

Release 1.5.1's base top was laid out again from commit 01316f6 in a scratch
build on the same partitions (the ECOs do not touch the tree), and both
routed tops were timed at SS without derates on their own parasitics:

==========================  =================  =================
Arrival at SS (ps)          R17's top          R19's top
==========================  =================  =================
trunk's side buffers, out   144.7 to 147.5     143.5 to 147.7
slices' node buffers, in    150.4 to 155.6     178.2 to 178.6
gradient's node buffer, in  183.0              214.6
top's region roots, in      202.3 to 215.7     197.9 to 232.8
==========================  =================  =================

The trunk is the same. Two things differ:

* In R19 each slice's node took one pad and the gradient's three at the tree
  step. After routing a pad cost 23 to 28 ps, not the 19 ps that the step
  assumes, and the slices came 13 to 20 ps behind the top's own registers.
  The step compares a partition's pin arrival, which carries the
  constraints' 5% late derate, plus its view's insertion, which carries none,
  with the top's registers, derated all the way. A slice therefore read about
  9 ps earlier than it was.
* The top's own tree is about 10 ps slower. Its region roots moved with the
  new placement, and one node buffer drives two roots 142 um apart, which see
  the clock at 232 ps. Each level's target is the 90th percentile of its loads, so the
  whole top followed. Below them the east strip's output port registers hang
  behind two BUFx2 pads, put in at the tree step where their branch looked
  early, and are the latest sinks of the top.

C18: the view's share derated
-----------------------------

C18 derated each partition view's insertion by the same 1.05 before the groups
are compared (``CLOCK_VIEW_DERATE``), in a scratch build from R19's stages.
The partitions' stages ran again and gave the same bytes. At the top's tree
step the slices took no pad and the gradient two, with the groups 5.6 to 7.4
ps ahead of the top's registers on the estimate. ``make clock-report`` and
``make flat-timing`` on the scratch build, extracted from the flow's DEF:

=========================  ====================  ====================
Figure                     R19                   C18
=========================  ====================  ====================
Insertion at SS            383.3 to 430.0 ps     376.9 to 420.6 ps
Skew at SS / FF            39.2 / 35.6 ps        27.8 / 28.1 ps
Group means at SS          396.7 (top),          395.1 (top),
                           409.4 to 416.8        391.9 to 399.5
Port register move, top    -11.6 ps              -13.2 ps
Flat setup / hold          +28.7 / +12.4 ps      +28.7 / +12.4 ps
=========================  ====================  ====================

The insertion and the skew improve, and the clock report still fails: the
latest sink is now the top's ``out_data[86]`` register behind the two pads
(420.6 ps), slices 2 and 3 reach 412.8 ps, and 25 output port registers move
by up to 13.2 ps. C18's change was taken into the flow, since it mends a
measured bias. The pads of the east strip and the top's node pairing were
not changed: a routed clock ECO that takes out the pads of branches found
late after extraction is the next step, and was not tried.

R20: release
------------

R20 ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit a48420c with an empty build folder, from 10:53 to 12:07 (75 minutes).
The top's GDS, DEF and netlist came out the same bytes as C18's, and both
partitions' GDS the same as R19's. Lines from its log::

    SIGNOFF FAIL gadolinite_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_gradient (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_numbering (not signed off): 27 passed; failed: levels, goals, record; not applicable: frozen, antenna, rebuilt, faults
    func   slow           28.7       0.0       33.4       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           87.8       0.0       12.4       0.0
    func   slow      21325     376.9-420.6      -27.8  277113        -24.7   3210      112.8       66.0
    func   fast      21325     240.0-278.8       28.1  277113        -26.4   3210       98.1       48.1
    bus plan passed: stations, partition pins and wire layers as planned
    func   slow    hold    3548    -20.8     +4.8   -20 to  +5 ps  u_slice3/result_out_data[63]
    top model passed: every port's setup and hold slack in the context lies within 5 ps above and 20 ps below the routed top's, ...
    failed: gadolinite_slice gadolinite_gradient gadolinite_numbering clock-report boundary-timing

Every check of the sign-off command passed but the power goals, the top's
``levels``, which follows the partitions, and the top's ``record``: commit
a48420c did not hold the new top's rows in ``runs/signoff.csv``, because R19's
recorded rows had not been committed. The top read setup +63.2 ps at SS,
hold +15.0 ps at FF, 184.56 mW (goal 182.38 mW), 1.23% of drop on ``VDD``
and 1.11% on ``VSS`` (as in R17), and 25,887 placed cells. Its mutant draw
caught 27 of 30, since top 2, set aside in R19, survived. It has a proof of
its own (*Verification*, section Mutants).

Of the own checks, the four-state runs, the flat cell count (133,621), the
scan shift and SLVT share of every level, the floorplan checks, flat timing,
the bus plan, the bump feed points, the hand-off views and the top model
passed. ``make clock-report`` failed on the insertion (420.6 ps against the
row's 412.1 ps) and on 25 output port registers of the top that move by up
to 13.2 ps, and ``make boundary-timing`` failed as before (-20.8 ps). The
pending rows ``clock_insertion`` and ``clock_port_move`` then took R20's
figures, and ``make clock-report`` on R20's build read both as open::

    OPEN: func/slow: insertion 420.6 ps, over 350 ps and within 420.6 ps (signoff/pending: clock_insertion)
    OPEN: func: 25 port registers of top move by more than 10.0 ps against its mean from slow to fast, worst u_output_port.out_data[77]$_DFF_P_ (out_data[77]) by -13.2 ps, within 13.2 ps (signoff/pending: clock_port_move)

The top's LEF abstract from ``make handoff`` is the same bytes as the one
that Release 1.5.1's base top, laid out again from commit 01316f6, gives.

R21: record
-----------

R21 ran the sign-off command with ``--record`` on R20's layouts and wrote the
top's rows into ``runs/signoff.csv``, in a folder of its own beside R20's::

    SIGNOFF OPEN gadolinite_numbering (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

It read the same figures as R20 (184.56 mW, +63.2 ps, +15.0 ps), and its
mutant draw caught 27 of 30 with the same three survivors.

R22: the same bytes
-------------------

R22 ran ``make -j2 layout`` and ``make handoff`` from a second clean clone of
commit a48420c with an empty build folder, from 12:52 to 13:09 (13 minutes
for the layout, 2 for the hand-off). All 59 files compared, every level's
final database, DEF, netlist, SPEF and GDS, both partitions' views and every
hand-off file, are the same bytes as R20's.

Not run
-------

The routed clock ECO named above was not tried. The partitions' records stand
from run I4, since their figures did not move.
