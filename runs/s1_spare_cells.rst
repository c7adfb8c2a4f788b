S1 to S4: spare cells in every level
====================================

Release 1.4 puts clusters of spare cells into every level's base layout, so
that later fixes can be made in the metal masks alone (plan, section Spare
cells). S1 was the first layout of every level with spares, and S2 the layout
after the review row D7. S3 and S4 changed only the top's clock trunk, and
S4's top with S2's partitions is what Release 1.4 ships. All ran in the
working build from floorplan (S4 from the clock tree) to GDS, with the FREEZE
ECO applied again by its unchanged script. A partition took about 2 minutes
and the top about 8.

S1: the first spare base
------------------------

The first top placed its dense clusters over the box around the middle nine
tenths of every register of the configuration unit and the pass scheduler::

    [INFO FLW-1021] Spare region of the control logic: 18.3 7.3 461.0 111.3 um, 144 clusters at 15 um.
    [INFO FLW-1026] Spare gates: 2310 in 154 clusters.

That box spans most of the die, because the response pipeline and the error
port's registers of those units run east beside the slices. We stopped the
run at the top's routing and took as the dense region the 16 grid points
nearest to the median of the registers that the changes joined (packet state,
DELAY, the due and overdue flags and ERRDROP, 17 registers at 127.8, 78.6 um).
S1 then gave 4 clusters in the slice, 6 in the gradient and 58 at the top,
routed clean, and carried the ERRDROP trials of run M1. Its slice passed a
whole sign-off (SIGNOFF PASS, 29 checks) and its top the clock report, with
the slices' clock pins within 3.9 ps of each other at SS and 3.7 ps at FF.

S2: every register within reach
-------------------------------

The review (row D7) showed that S1's grid did not keep the plan's 30 um
reach. Its step was the core size over the whole number of pitches, so above
30 um, and a point on a macro was dropped, which left four slice clusters in
one row under the macros and none in the top's strips. We changed the grid to
as many points as keep the step within the pitch, moved a blocked point to the
nearest free point, and made the placement measure the distance from every
register to its nearest cluster and stop above the reach. The check stopped
the first trials::

    [ERROR FLW-1028] A register lies 30.7 um from the nearest spare cluster, beyond the reach of 30 um.
    [ERROR FLW-1028] A register lies 34.0 um from the nearest spare cluster, beyond the reach of 30 um.

The first at a 30 um grid in the slice (a coefficient update register in the
macros' channel), the second with the moves limited to half a pitch at the top
(an output port register in the east strip). A 25 um grid with moves of up to
a pitch, and no second cluster within half a pitch of one, met the reach at
every level:

==========  ========  =====  ========  =============  ===================
Level       Clusters  Cells  Area      Farthest       Utilization, placed
                             (um2)     register (um)  (Release 1.3)
==========  ========  =====  ========  =============  ===================
slice       24        408    44.1      24.2           57.8% (57.5%)
gradient    12        204    22.0      27.5           58.0% (57.7%)
top         138       2,346  253.5     26.4           60.8% (60.6%)
==========  ========  =====  ========  =============  ===================

Every spare flop is in a chain. The slice's four chains hold 1,019 flops
each and the gradient's 524, and the scan shift passes through every chain of
every level. The FREEZE ECO gave 19 cells added, none removed and none moved,
and the ERRDROP ECO 0 added, removed or moved with 69 nets rerouted against a
prediction of 69 (plan, section Metal-only ECO: ERRDROP). Its in-stage check
of the held masks stopped the first S2 trial, when a touched net that had no
layer range got a branch on M5 (run M1), and passed once every touched net
was held to M2 to M4.

S2's partitions passed a whole sign-off each (SIGNOFF PASS, 28 checks, with
``--record``), as did its FREEZE top, but two checks of the project's own
failed on its top. ``make clock-report`` read 414.6 ps of insertion against
the 412.1 ps that ``signoff/pending`` allows, and ``make bus-plan`` found an
increment station's input 8 um on M2.

S3 and S4: the trunk
--------------------

The slices' clock pins saw the clock 6.9 ps apart on S2, and slices 0 and 1
came 4.9 ps later than on S1. The trace on Release 1.3's layout had found two
causes (plan, section Clocking): the trunk's west leg changed track nine
times through M5 and M4 under slices 0 and 1, and the gradient's node on the
east slice buffer held slice 3 about 4 ps behind slice 2. S3 held the trunk to
M6 and M7, and S4 also moved the gradient's node to the east top buffer:

==========================  ============  ============  ============
Figure                      S2            S3            S4
==========================  ============  ============  ============
slice pins at SS (ps)       207.2-214.1   206.5-211.8   205.1-207.2
slice pins at FF (ps)       144.3-151.3   144.7-148.5   143.4-144.9
insertion at SS (ps)        367.8-414.6   367.7-412.5   372.2-408.0
skew at SS / FF (ps)        33.5 / 32.6   not read      29.7 / 27.2
clock-report                fails         fails         passes
bus-plan                    fails         fails         fails
==========================  ============  ============  ============

The bus-plan check failed on S3 and S4 at another station: the error port
register's data input runs 15.4 um on M3 from its input inverter, which the
placer left beside the pin while the register stands 15.4 um north of it. A
top with a 28 um spare grid did not close its detailed route (1,154
violations), and we stopped there. The miss stands in ``signoff/pending``
with its cause. Sign-off figures of S4 are those of the release record,
since the release rebuilt the same layouts.
