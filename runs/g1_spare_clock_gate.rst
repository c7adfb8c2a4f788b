G1 and G2: spare flops behind clock gates
=========================================

Release 1.4 clocks every spare flop from the tree, so the top's 138 spare
flops in its strips, channels and band need leaves of their own, and the
top's clock power rose from 1.918 mW (run R9) to 2.556 mW (run R11). G1 and
G2 put the spare flops of each group of clusters behind a clock gate that is
shut in ``func`` mode, G1 with the gate's SE tied low and G2 with SE on the
reset. Each laid out every level again in the working build from global
placement with 3 threads, on Release 1.4's RTL, constraints and ECO scripts. The gates are not kept: the flow is Release 1.4's again, and the
two commits that made them stay in the history (plan, section Spare cells).

The gates
---------

A group holds the clusters within 80 um, the span of one gate copy of the
tree, so the tree step builds each group as a single gate, balanced like the
design's own::

    [INFO FLW-1029] Spare clock gates: 4, over 24 spare flops.          (slice)
    [INFO FLW-1029] Spare clock gates: 1, over 12 spare flops.          (gradient)
    [INFO FLW-1029] Spare clock gates: 29, over 138 spare flops.        (top)

We first tied ENA low and put SE on ``scan_en``. On a small netlist OpenSTA
then held the gate's output at 0 with ``scan_en`` at 0, at 1 and free, and
gave the flop behind it no arrival: the timer takes a constant ENA for a shut
gate and ignores SE. The flow times with ``scan_en`` free, so it would have
left the spare flops unclocked, their branch unbalanced and the chain hops
into them without hold repair. ENA therefore took ``scan_en`` and SE the tie
cell, which is the same gate function.

What the timer and sign-off do in ``func`` mode
-----------------------------------------------

With ``scan_en`` held at 0 the spare flops' clock pins are constant. OpenSTA
does not report them as unclocked, but ``check_setup`` lists the scan input
after each spare flop as an unconstrained endpoint, and a false path from the
spare flop, through its output or to that input leaves the list as it is. The
sign-off command's audit of the slice lists exactly these 24 scan inputs, and
its constrained and clocks checks pass on them without an exception::

    PASS  constrained  19 of 19 items passed
      clock/func: 0 register clock pins have no clock
      endpoints/func: 0 endpoints are unconstrained
      registers: 0 registers are clocked in no mode
    PASS  clocks       10 of 10 items passed
      tree/func: 4076 clock pins
      tree/shift: 4100 clock pins

``make clock-report`` counted every sink without an arrival as unclocked, so
the change made it count a spare flop whose clock pin is held (246 in
``func`` mode, none in ``shift``) apart. It still failed with a design gate
held shut (86 sinks of slice 0 unclocked).

The equivalence check objects. With SE tied low a spare flop's next state is
its own value, and the gradient's ``equiv`` check failed::

    ERROR equiv        5 of 6 items passed
            error registers: 12 of 2102 registers' next states are undecided: spare_0_flop, spare_10_flop, ...

No constraint or setting tells it that the flops are unobservable. The
design's own gates are open while reset is asserted, so G2 gave each spare
gate's SE the level's reset, active high, through a cell of its own (an
INVx1 from ``rst_n`` in a partition, a BUFx2 from the top's reset register).
The spare flops then load their tied data in reset and hold 0, and ``equiv``,
``rtl``, ``structure`` and ``crossings`` passed at the gradient and at the
slice.

Figures
-------

Sign-off's timing, power and logic checks at the partitions, its power check
at the base top (``signoff/gadolinite.toml``, whose figure adds each
partition copy's own run), and the project's clock report and flat timing on
the ERRDROP top. A second build of Release 1.4 with 3 threads gave R11's
figures exactly (slice timing, partition and top power, clock report and
flat timing), so the comparison is with R11.

=================================  ====================  ====================  ====================
Figure                             R11                   G1, SE tied low       G2, SE on reset
=================================  ====================  ====================  ====================
Clock power: slice, gradient, top  1.927, 0.675, 2.555   1.925, 0.673, 2.269   1.942, 0.667, not run
(mW)
Power: slice, gradient, top (mW)   39.240, 19.042,       39.240, 19.007,       39.323, 19.006, not
                                   229.835               229.279               run
Setup at SS: slice, gradient       +4.7, +37.7 ps        -2.1, +38.4 ps        +3.1, +2.7 ps
Hold at FF: slice, gradient        +5.1, +12.9 ps        +5.5, +13.2 ps        +9.8, +13.1 ps
Equivalence (gradient, slice)      pass                  12 undecided          pass
                                                         (gradient)
Flat setup at SS / hold at FF      +33.5 / +12.9 ps      -180.2 / +12.6 ps     no top
Insertion at SS, flat              372.2 to 408.0 ps     360.4 to 414.1 ps     no top
Skew at SS / FF                    29.7 / 27.2 ps        34.3 / 29.9 ps        no top
Hold into a spare flop in shift,   not read              +17.7 ps              no top
flat at FF
=================================  ====================  ====================  ====================

At the top the spare leaves had added 0.637 mW, and the gates took back
0.286 mW of it: the ungated branch fell from 63 to 40 buffers and its pads
from 86 to 76, while 29 gates with their gate buffers still toggle. The
partitions gain at most 8 uW. Their spare flops stand among their
registers, so the gates cost about what the flops' clock pins saved, and with
SE on reset the rebuilt slice drew 0.08 mW more than R11 (its repairs came out
otherwise). The top's power check may run twice
in this work, and both runs were spent (on G1 and on the R11 build), so G2's
top power is not known.

Scan shift passed through every chain of every level in G1 and through the
partitions' chains in G2, and the slice's CI steps (placed equivalence,
floorplan and scan checks) passed in both.

What failed
-----------

Both tops failed, for the same root: the partitions' new timing views
moved the top's timing-driven placement, which Release 1.4's spare and ECO
scripts assume fixed.

* G1: ``errdrop[4]`` to ``errdrop[7]`` were placed
  55 to 74 um east of the other four bits, which all stood together in R11.
  The ERRDROP ECO took spares on both sides, and flat timing missed setup by
  180.2 ps from ``u_pass_scheduler.half_tag[1][1]`` to
  ``u_pass_scheduler.errdrop[7]``, through two long spare connections (13.4 fF
  and 195 ps of slew at the last). The ECO stage's own check had read
  +107.5 ps on the same register, and we have not traced the difference. The
  clock report also failed, on 414.1 ps of insertion against the 412.1 ps of
  ``signoff/pending``, at 20 response registers in the slices, and the slice
  missed setup by 2.1 ps on one input path because its reference register
  moved 4.3 ps later.
* G2: the spare placement stopped the flow::

      [ERROR FLW-1028] A register lies 35.4 um from the nearest spare cluster, beyond the reach of 30 um.

  The register is an output station in the east strip. A trial that adds a
  cluster at any register beyond the reach placed one there (farthest
  register 28.0 um), but that top's detailed route stopped at 34,260
  violations after two starts, where R11's closes. We did not find the cause
  in the time left.

Not run: a whole sign-off at any level, the FREEZE and ERRDROP tops' own
configurations, gate simulation, IR drop, DRC and LVS, ``make bus-plan``,
boundary timing, the top model and the hand-off views. The working build now
holds G2's partitions and no finished top, so it has to be rebuilt before it
serves as the base again.

G3: the gates on Release 1.5's base
-----------------------------------

G3 put G2's gates (ENA on ``scan_en``, SE from the reset) on the Release 1.5
base of run I2, with the spare step that adds a cluster beside a register out
of reach and measures a register over a block from the block's edge. The
spare placement passed at every level: 4 gates over 26 spare flops in the
slice (two clusters added), 1 over 12 in the gradient and 30 over 143 at the
top (farthest register 29.0 um). Every level routed and FREEZE was made, but
ERRDROP's own check stopped the top::

    max slack   -44.8 ps at u_pass_scheduler.errdrop[7]$_SDFFE_PP0P_/D
    [ERROR FLW-0982] The change misses timing at 1 endpoints or breaks an electrical limit

The partitions' new views moved the pass scheduler, and ``errdrop[7]``'s two
spares stood 22 um from its drivers, with 612.8 ps of slew at the last one's
input. The spare flops' gates therefore stay out of Release 1.5, and the
plan's Power section counts their saving as not taken.
