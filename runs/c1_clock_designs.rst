C1 to C15: the designed clock structure
=======================================

Release 1.2's trees are the tree builder's (run C0). These runs replace them
with a structure of our own (*Gadolinite-FDE plan*, section Clocking): a trunk
of placed buffers at the top, and in every partition region roots, a buffer of
its own in front of each clock gate, copies of the gates near their registers,
an ungated branch of two buffer levels, and leaf clusters, all sized level by
level to a common target at SS and FF, with small pads in front of early
leaves. The tree builder keeps the tree and adds nothing.

Trunk designs, judged at global route
-------------------------------------

Each trunk was built on the first designed partitions and judged on the global
route's estimates at SS (``FLW-0982`` and ``FLW-0983`` in the global route
log), before any detailed routing. The estimates read the trunk 30 to 40 ps
later than extraction does.

======  =============================================  ===============  ===========  ===========
Design  Trunk                                          Partition pins   Pin slew     Registers
======  =============================================  ===============  ===========  ===========
R1.2    the tree builder's, 5 to 6 stages (run R5)     249 to 266 ps    18 to 30 ps  249 to 527
A0      port buffer, west and east buffers in the      287 to 311       48           287 to 528
        channel, node buffers at the pins
A       A0 with a repeater straight north of the       241 to 269       37 to 49     241 to 464
        port and the trunk held to M6 and M7
B       one buffer at the port for each partition      266 to 442       508 to 1038  266 to 493
        pin and each group of the top's roots, wires
        five times the least width
C       port, a centre pair, side buffers driving      211 to 239       161 to 229   211 to 435
        the partition pins directly
C2      C with one side buffer for each pin            205 to 238       108 to 210   205 to 448
D       C with a node buffer at each pin, and the      224 to 255       46 to 49     224 to 455
        top's roots in pairs under nodes
======  =============================================  ===============  ===========  ===========

Design B failed twice over. The global router prices a wire by its layer and
not by the width of its rule, so its estimates read the wide wires as thin,
the far slices saw over 1 ns of slew, and the route gate stopped the flow at
-145.4 ps of setup. We could not have judged the wide wires before detailed
routing, so they were dropped. Designs C and C2 reached the pins earliest but
with 108 to 229 ps of slew, because a partition's clock pin carries the wire
to its four region roots (about 30 fF). Design D is kept, with the trunk held
to M5 to M7 after M6 and M7 alone left 510 detailed-routing violations in the
channel under the slices.

A partition variant with its region roots standing beside the clock pin
instead of at the centres of their loads left the slice's leaves 83 ps apart
at the tree step, against 31 ps, and was dropped.

Routed designs
--------------

Every level routed to the end, figures from ``make clock-report`` on the
routed layouts (SS unless stated, no derates) and from the sign-off command's
power check (``signoff run --only power``). R5 is Release 1.2.

=====  ==================================  =============  ===========  ==================  =========================
Run    Change                              Insertion      Skew SS/FF   Clock power (mW),   Verdict
                                                                       top / slice /
                                                                       gradient
=====  ==================================  =============  ===========  ==================  =========================
R5     Release 1.2                         420.0-466.3    30.1/-28.2   1.971/2.004/0.730   baseline
C1     design D, first partition trees     351.0-414.9    -43.2/-35.3  not run             skew over 40 ps
C2     estimates with the extraction       347.3-416.1    59.3/37.1    not run             top 30 ps early
       rules in force
C3     a buffer in front of each top root  362.9-429.7    50.9/38.7    not run             gradient 30 ps early
C4     partitions aligned by their views'  395.9-428.9    26.4/-21.3   2.225/1.963/0.686   every clock check passes;
       insertion, gate copies for 12                                                       top clock power over
       leaves, smaller sizes preferred
C5     groups aligned to the latest, no    375.0-412.2    -26.2/-21.4  not run             top port registers move
       buffers in front of top roots                                                       by -10.6 ps
C6     pads at every level                 not routed     not run      not run/2.012/      slice clock power over
                                                                       0.683
C7     top leaves within 80 um, top pads   365.2-413.9    35.9/28.7    2.096/1.963/0.686   every clock check passes;
       only 15 ps ahead                                                                    top clock power over
C8     top gates without buffers, one      368.0-407.2    29.1/-26.2   2.131/1.950/0.686   a gate's clock pin at
       top branch level, no BUFx2 in the                                                   64.2 ps at typical; top
       sizes                                                                               port registers move by
                                                                                           -15.8 ps
C9     top roots on the side buffers,      374.5-418.8    37.8/31.8    2.087/1.893/0.674   42 register clock pins
       eight top regions, top branches                                                     over 60 ps at typical
       of eight
C10    C9 with top leaves of 64            stopped        not run      not run             stopped at the tree
                                                                                           step, since C9's leaves
                                                                                           already broke the slew
C11    C7's top with the review's fixes:   382.1-424.8    29.6/22.6    2.072/1.903/0.659   top clock power over,
       groups aligned at 10 ps, the                                                        top port registers move
       trunk and the partitions' nodes                                                     by -10.2 ps; trial
       not resized (BUFx12 nodes, as the                                                   sign-off run R7
       partitions' constraints say),
       gradient pads 15 ps ahead
C12    C11 with a top trunk of BUFx16f,    369.4-419.9    33.2/24.9    2.032/not run/      top port registers move
       top gates at most ICGx4, top pads                                   not run         by -15.0 ps
       20 ps ahead
C13    C11 with the specification's BUFx4  373.0-419.9    45.6/30.5    2.135/1.919/0.666   skew over 40 ps and six
       on the partitions' clk and 5 ps of                                                  register clock pins over
       setup kept in the slice                                                             60 ps at typical, both at
                                                                                           the top's 80 um leaves
C14    C13 with the top's leaves within    374.1-412.8    -32.0/22.3   2.225/1.919/0.666   kept on main: every clock
       50 um                                                                               check passes; top clock
                                                                                           power over
C15    C14 with top leaves of 64 and top   371.7-414.4    -33.0/not    2.173/as C14/       insertion over the
       pads 20 ps ahead                                   read         as C14              pending row's 412.8 ps,
                                                                                           so the report failed;
                                                                                           top clock power over
C16    C14 with the top's cells up to      371.7-412.1    -34.5/22.3   1.918/as C14/       kept: every clock check
       BUFx12, its gate buffers up to                                  as C14              passes, top clock power
       BUFx4, early gate buffers padded                                                    2.7% under Release 1.2
C17    C16 with top leaves of 64           368.2-414.1    42.6/-26.7   1.893/as C14/       skew over 40 ps and
                                                                       as C14              insertion over the row's
                                                                                           412.8 ps, both at the
                                                                                           gradient's feed inputs
=====  ==================================  =============  ===========  ==================  =========================

Trial sign-off (run R7)
-----------------------

R7 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of C11's
commit with an empty build folder. Every level laid out in 8 minutes. The
FREEZE ECO first stopped on the don't-touch mark that the designed tree puts on
its nets (ODB-0373), which the ECO now lifts for the one leaf net that it
joins. With that, the sign-off command found:

* ``gadolinite_slice``: ``slack`` (setup at SS -0.7 ps on ``result_in_data[38]``
  to ``result_data_q[38]``, a chain input with three hold buffers on it) and
  ``sdc`` (``clk`` driven by BUFx12, where the specification has BUFx4). Every
  other check passed, equivalence with the copied clock gates, LVS, DRC,
  clocks and electrical among them.
* ``gadolinite_gradient``: ``sdc`` as above and ``record`` (setup 50.1 ps against
  the recorded 25.2 ps).
* ``gadolinite_freeze``: ``levels`` (the partitions failed), ``record`` (wire
  length 390,800 um against 379,100 um) and ``goals`` (516 nets rerouted by
  the ECO against at most 90). Setup +63.7 ps and hold +18.7 ps, and
  ``power_mw`` 228.75 against Release 1.2's 229.41.

Of the project's own checks, flat timing, the bus plan, the hand-off views,
the top's model, the floorplan, SLVT share, cell count, feed points and the
four-state run of the RTL passed. These failed:

* the scan shift of all three routed levels and the four-state run of the
  routed top, because the simulation models covered only ICGx1, while the
  balance sizes the gate copies from ICGx2 to ICGx8DC. Models of those cells
  were added, and all four runs pass on C14's layouts;
* ``make clock-report``, on the top's port registers moving by 10.2 ps (C11);
  C14 passes;
* ``make boundary-timing``: the slices' models read the setup of the
  ``cfg_in`` inputs 5.3 to 6.0 ps above flat timing, over the 5 ps that the
  check allows on the optimistic side (about 1,700 pins). This is open.

C13 put the BUFx4 back and keeps 5 ps of setup in the slice: sign-off's slack
check then reads +6.9 ps of setup and +9.4 ps of hold in the slice and +32.1
and +13.1 ps in the gradient (``signoff run --only slack,clocks,power``). The
records, the ECO's rerouted nets and the boundary check are open. C14's
layouts have not had a whole sign-off run.

Sign-off of C14 (run R8)
------------------------

R8 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
8060b16 (C14) with an empty build folder, layouts, the FREEZE ECO and every
check included. The sign-off command passed every check of both partitions
and of the FREEZE top, but for these:

* The pending rows of the partitions' records and of the ECO's rerouted nets,
  which R7 had found failing, had nothing under them: both partitions' figures
  lie within the record again, and the ECO now adds 19 cells, removes none,
  moves none and reroutes 78 nets (at most 90). The rows are removed.
* The FREEZE top's record: its wire length is 392,493 um against the recorded
  379,100 um (3.5%, over the 2% that the record allows). This stays in
  ``signoff/pending`` until a release records the new figures.
* The FREEZE top's ``levels`` check, which reads the partitions' verdicts and
  failed with them.

Figures: setup +6.9 / +32.1 / +63.8 ps at SS and hold +9.4 / +13.1 / +18.2 ps
(slice, gradient, FREEZE top), ``power_mw`` 39.213 / 18.975 / 229.02 (Release
1.2: 39.404 / 18.991 / 229.41), ``clock_power_mw`` 1.919 / 0.666 / 2.226.

Of the own checks, flat timing, ``make clock-report`` (insertion open at
412.8 ps, within the pending row), the bus plan, the scan shift and four-state
runs, the SLVT share, the floorplan, the cell count, the feed points, the
hand-off views and the top's model passed. ``make boundary-timing`` failed:
the slices' models read the setup of the ``cfg_in`` inputs 5.6 to 5.7 ps above
flat timing, over the 5 ps that it allows on the optimistic side (about 1,700
pins).

Clock power at the top (runs C16 and C17)
-----------------------------------------

Sign-off's power check writes every instance's power. Summed by the parts of
the top's tree, C14's 2.225 mW against C16's 1.918 mW (typical, the
workload's activity, ``signoff run signoff/gadolinite.toml --only power``):

=====================  =====================  =====================
Part of the top's      C14: cells, mW         C16: cells, mW
tree
=====================  =====================  =====================
ungated leaves         66, 0.805              66, 0.707
gated leaves           78, 0.401              78, 0.368
ungated branches       26, 0.210              26, 0.208
gate buffers           33, 0.203              33, 0.109
trunk                  7, 0.168               7, 0.169
region roots           11, 0.131              11, 0.107
pads                   113, 0.098             52, 0.044
partitions' nodes      5, 0.094               5, 0.094
clock gates            33, 0.062              33, 0.059
top's nodes            6, 0.055               6, 0.053
=====================  =====================  =====================

A buffer's internal power at 1 GHz follows its size far more than its load:
about 1.1 uW for a BUFx2, 2.0 for a BUFx4, 5.7 for a BUFx12 and 12 uW for a
BUFx24. C14's balance had taken 31 BUFx24 below the trunk, nine of them as
gate buffers with a single gate to drive, because it sizes every level from a
target read with every cell at its strongest. And its gate buffers reached
the gates 20 to 40 ps ahead of the ungated branches, so 109 pads went in front
of their leaves, two or three for each gate.

C16 limits the top's cells to BUFx12 and its gate buffers to BUFx4, and pads
an early gate buffer in front (7 pads at that level), before the gates and
leaves below it are sized. The leaves then needed 41 pads. The tree step
logged::

    [INFO FLW-1006] Clock upper: target 303.8 ps, loads at 272.0 to 311.5 ps; fast 174.4 ps, 155.7 to 176.1 ps.
    [INFO FLW-1010] Clock upper: 7 pads.
    [INFO FLW-1006] Clock leaves after 41 pads: target 389.4 ps, loads at 375.1 to 397.8 ps; fast 216.7 ps, 206.2 to 222.7 ps.

The top's own clock power fell by 0.307 mW, close to the plan's prediction of
about 0.3 mW (section Clocking), and the insertion and skew stayed within the
pending row and the budget: 371.7 to 412.1 ps, 34.5 ps at SS and 22.3 ps at
FF, 45.1 ps of clock pin slew at typical, port registers moving by at most
9.7 ps. One share of the skew budget moved the wrong way: the slices' pins,
read at their region roots, spread over 6.6 ps at SS against the plan's 5 ps
for the trunk (C14: 3.5 ps), with slices 0 and 1 4.7 ps later than in C14
behind the same trunk cells. Its cause was not traced. The partitions were
not changed and rebuilt to the same bytes. The
top's flow closed with +10.4 ps of setup on its own (C14: +6.4 ps). The FREEZE
ECO on C16's base top added 19 cells, removed and moved none and rerouted 53
nets, and sign-off's slack, clocks, electrical and power checks of the FREEZE
top passed with +63.9 ps of setup at SS, +18.5 ps of hold at FF and 1.918 mW
of clock power.

``runs/c16_gadolinite_clock.png`` (``make picture-gadolinite``) shows C16's
top with its clock nets alone.

C17 ran beside C16 with the top's leaves holding 64 registers instead of 48.
It saved another 0.025 mW, but the top's feed control station then reached
the gradient's feed input registers 42.6 ps apart at SS, and the latest
gradient register landed at 414.1 ps, so the clock report failed on both.
C16 is kept.

Against Release 1.2
-------------------

C16 is the design of Release 1.3 (*Gadolinite-FDE plan*, section Clocking).
Its figures against Release 1.2, every level from the flow's routed layouts:

===================================  ===================  ===================
Figure                               Release 1.2 (R5)     C16
===================================  ===================  ===================
Insertion, SS                        420.0-466.3 ps       371.7-412.1 ps
Insertion, TT                        317.5-361.2 ps       283.9-320.9 ps
Insertion, FF                        258.1-303.0 ps       230.8-270.7 ps
Skew between registers that talk,    30.1 / -28.2 ps      -34.5 / 22.3 ps
SS / FF
Worst register or gate clock pin     42.9 ps              45.1 ps
slew, typical
Slice region roots, SS               216.7-229.5 ps       201.5-214.6 ps
Stages from the port                 10 to 12             8 to 11 (8 without
                                                          pads)
Clock cells, top / slice /           190 / 235 / 97       284 / 281 / 81
gradient
Clock cell area, top / slice /       51.64 / 54.82 /      41.79 / 47.85 /
gradient (um2)                       22.63                15.25
Clock gates, top / slice /           32 / 22 / 13         33 / 31 / 13
gradient
Worst port register move, SS to FF   8.0 ps               9.7 ps (shift),
                                                          8.4 ps (func)
``clock_power_mw``, top / slice /    1.971 / 2.004 /      1.918 / 1.919 /
gradient                             0.730                0.666
Instance clock power (top, four      10.717 mW            10.260 mW
slices, gradient)
``power_mw``, slice / gradient /     39.404 / 18.991 /    39.213 / 18.975 /
FREEZE top                           229.41               228.77
===================================  ===================  ===================

The top's clock power is the FREEZE top's (1.9184 mW, and 1.9177 mW for the
base top). The partitions' figures are C13's, which C14 and C16 keep.

Release
-------

C14 beat Release 1.2's insertion and the partitions' clock power, but not the
top's own clock power, so no release was cut from C1 to C15. C16 brought the
top under Release 1.2 too, with every other figure held, and is Release 1.3
(run R9, ``runs/r9_release_1_3.rst``). The insertion still misses 350 ps after
seventeen recorded designs and stays in ``signoff/pending`` with C16's
figure.

``runs/c14_gadolinite_clock.png`` shows C14's top with its clock nets alone:
the trunk from the pin on the south edge to the channel under the slices, the
nodes at the slices' and the gradient's pins, and the top's own branches in the
band. C16's tree (``runs/c16_gadolinite_clock.png``) has the same trunk and
branches.


Notes
-----

* C2 made the balance follow extraction, which moved the top's registers 30 ps
  ahead of the slices' at the same depth, because a partition's roots stand
  behind the wire of its clock pin. C3's fixed buffer in front of the top's
  roots overshot and left the gradient, whose tree is smaller, 30 ps ahead. C4
  and C5 read each partition's insertion from its own timing view (the middle
  of its shortest and longest clock tree paths) and pad whichever group is
  ahead, which brought the skew to 26 ps.
* C6 padded early cells at every level. It placed more pads in all, not fewer,
  and raised the slice's clock power above Release 1.2's, so padding went back
  to the leaves.
* C8 showed why the clock gates need a buffer of their own: without it one top
  gate copy's clock pin reached 64.2 ps at typical on its region root's net.
* The top's clock power stayed 6 to 13% over Release 1.2's in every design up
  to C15. Most of it is in the leaves (1.17 to 1.26 mW, as in Release 1.2) and
  in wires that any tree needs. The rest was in BUFx24 cells that the balance
  chose and in the pads behind early gate buffers, which C16 removed.
* The gradient's total power rose by 0.002 to 0.029 mW (at most 0.15%) over
  Release 1.2's in every design, although its clock power fell by 6 to 8%,
  because its repair placed about 200 more hold buffers.
* The global route stage now prints the clock arrival at the registers and
  at each partition's clock pin (``FLW-0982``, ``FLW-0983``), so every design
  is judged there before detailed routing.
