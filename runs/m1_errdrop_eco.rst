M1: ERRDROP as a metal-only ECO on the FREEZE top
===================================================

Release 1.4 makes ``ERRDROP`` stop at 255 and clear on a register write. The
RTL, model and case changes are the patch ``eco/errdrop.patch``, applied after
FREEZE's, and ``eco/errdrop.tcl`` makes the change on the routed FREEZE top of
the spare base (run S1) with spare cells alone. M1 covers the three ways we
tried to route the changed nets with the masks above M4 held, in the working
build on the layouts of run S1, and what the method held on the later spare
bases (runs S2 and S4). Each ECO stage took 16 to 60 s.

The mapping
-----------

The script mapped the 33 gates of the plan's count onto the nearest free
spares and wrote what it did to ``reports/asap7/gadolinite/errdrop/eco.rpt``::

    address_ones   spare_5_nor2_3             at  99.198  83.430,   4.3 um from its inputs' drivers
    clear_complement spare_12_nand2_1         at  98.118  99.090,  21.6 um from its inputs' drivers
    full           spare_2_nor2_2             at 144.180  83.970,   7.9 um from its inputs' drivers
    held_7         spare_10_nor2_3            at 158.922  68.850,  25.3 um from its inputs' drivers
    dead logic: none, since every old next value still feeds its register through the new gates
    spares used: 33 in 9 clusters
    nets touched: 68, of which rebuilt: 17
    max slack   253.5 ps at u_pass_scheduler.errdrop[7]$_SDFFE_PP0P_/D
    min slack    45.1 ps at u_pass_scheduler.errdrop[7]$_SDFFE_PP0P_/D

The counter's registers met setup by 253.5 ps or more and hold by 45.1 ps or
more at either corner on extracted wires. The farthest spare stood 25.3 um
from its inputs' drivers, within the plan's 30 um reach.

Three ways to hold the masks
----------------------------

We compared every net's wiring in the changed top's DEF with the FREEZE top's,
and counted the nets whose shapes differ on M5 to M7 or on the vias from V4 up.

=======  ==============================================  =======  ============  ==========
Attempt  Method                                          Nets     Touched nets  Untouched
                                                         changed  above M4      nets above
                                                                                M4
=======  ==============================================  =======  ============  ==========
1        every untouched net dont_touch, touched nets    76       2             8
         held to M2-M4, antennas cured by bridges
2        as 1, but no range for a touched net that       75       0             7
         already has wires above M4, no bridges
3        touched nets routed in a scratch copy read      68       0             0
         from DEF, every other net's wires special
         wiring there, new wires copied back
=======  ==============================================  =======  ============  ==========

* Attempt 1. The router laid two of the address complements anew, because
  their range of M2 to M4 excluded their old M5 and M6 wires, and it moved
  eight untouched nets (output port registers, delay-line write data and repair
  buffers, far from the change) on M4 to M7 although they carried dont_touch.
* Attempt 2. With no range on the touched nets that already had high wires,
  those nets kept them and only gained a branch. Seven untouched nets still
  moved. A detailed route of the FREEZE top with no change at all and every
  net dont_touch moved the same nets (about 20 windows of its own clean-up in
  the log), so the router mends them whatever the change, and the mark does
  not hold it back. An earlier trial on Release 1.3's FREEZE top, with one
  net rerouted, had moved nothing else.
* Attempt 3. In the scratch copy (``eco/held_route.tcl``) the untouched nets'
  wires are special wiring, which the router never moves, so only the 68
  touched nets changed, and none of them on the held masks. The touched nets'
  new wires came back into the database from the scratch route's DEF. A
  round trip of three nets through that reader gave the same DEF text.

Attempt 3 held every mask from V4 up on S1's top. The sign-off command's
logic checks on it (equivalence against the resynthesized patched RTL,
structure, the RTL comparison and ``[frozen]`` with V4 to M9 held) passed::

    PASS  equiv        6 of 6 items passed, 39 s
    PASS  rtl          6 of 6 items passed, 48 s
    PASS  frozen       13 of 13 items passed, 57 s
    figures: cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=68

The 68 nets were the 33 new nets, the 18 that gained a pin, the eight
next-value nets and nine tie nets of the nine clusters used.

What the method holds
---------------------

On the later spare bases the same method met the nets that the change taps
and that already run above M4. Four of them do on the release layouts: one
address complement and three outputs of FREEZE's decode, on M5 or M6.

* Without a layer range (S2's first trial) the branch of
  ``eco_freeze_operation_low_output`` took an M5 segment and two V4 vias, and
  the stage's comparison stopped it (``FLW-0988``).
* With every touched net held to M2 to M4, S2 held every mask from V4 up, but
  on S4 the router laid ``eco_freeze_configuration_word_output`` anew at the
  end of its M6 wire: two M5 and two M6 pieces and a V4 and a V5 via new, one
  M6 piece gone.
* The router's seeds 0 to 7 all gave the same change.

The branch leaves such a net where it runs nearest, so the method holds the
masks from V6 up: no tapped net runs on M7, and every new wire keeps to M2 to
M4. The stage compares every touched net's shapes from V6 up with the FREEZE
top and stops on a difference, and the sign-off configuration holds V6, M7,
V7, M8, V8 and M9. On S4 the change took 32 spares of 11 clusters (the
nearest low-layer reset copy is active low, so no inverter), 69 nets changed
against a prediction of 69, and no shape from V6 up moved.

================  =========  ========  =====
Figure            Predicted  Measured  Goal
================  =========  ========  =====
cells added       0          0         0
cells removed     0          0         0
cells moved       0          0         0
nets rerouted     69         69        138
================  =========  ========  =====

Timing through the spares
-------------------------

Every path through the spares ends at one of the eight counter registers. The
stage timed them on its extracted wires at both corners on S4's release layout
(``eco.rpt``), and sign-off's slack check passed the whole changed top at
+61.3 ps of setup at SS and +18.2 ps of hold at FF in the record run:

========================================  ===========  ==========
Counter register D                        Setup at SS  Hold at FF
========================================  ===========  ==========
``errdrop[7]`` (worst of both)            +255.4 ps    +45.1 ps
``errdrop[6]``                            +263.5 ps    +58.3 ps
``errdrop[3]``                            +324.3 ps    +47.4 ps
``errdrop[2]``                            +366.5 ps    +49.7 ps
``errdrop[0]`` (best setup)               +416.4 ps    +59.6 ps
========================================  ===========  ==========

The worst setup path at SS starts at the scheduler's register
``error_tag[1]``, runs through the discard decision and the old increment
logic (18 cells to 874.8 ps), then through ``held_7`` (``spare_15_nor2_1``,
18.4 ps) and ``data_7`` (``spare_4_nor2_2``, 19.5 ps) and arrives at 912.6 ps
against 1168.1 ps required. The worst hold path at FF is the counter bit's own
loop, from ``errdrop[7]`` through its old next-value gate and the same two
spares, 178.1 ps against 133.0 ps required. We read both with the flow's
extraction in a session of its own on the release layout.

Checks of the stage
-------------------

Two checks of the stage's own were seen to fail on a bad input, in a copy of
the start database outside the build:

* With the clock cut to 700 ps in the start's constraints, the stage stopped
  with ``FLW-0982 The change misses timing at 2 endpoints`` (the two high
  counter bits at -46.5 and -38.2 ps).
* With the wires of ``eco_freeze_configuration_word_output``, a touched net
  with wires on M5 and M6, destroyed as if the net had lost a pin, it stopped
  with ``FLW-0988 1 touched nets changed shapes on the held masks``. The same
  check then stopped the two S2 and S4 trials above on real routes.

After the review row D8 the stage also prefers a copy of the reset tree whose
wires stay at or below M4, and it compares every touched net's shapes on the
held masks with the start before writing its database, so that a held mask
that changed fails here and not only at sign-off.

Not checked here
----------------

The full sign-off of the changed top, scan shift, four-state, flat timing and
the hand-off views ran on the release layouts and are in the release record.
