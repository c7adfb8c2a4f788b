R9 and R10: Release 1.3
=======================

Release 1.3 is commit 9c358fd: the designed clock structure of run C16 at
every level, the partitions' timing models of run H6, and the sign-off record
of C16's layouts. R9 built and signed it off from a clean checkout, and R10
built it again beside R9 to compare the bytes.

R9: release
-----------

R9 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder, from 01:49 to 02:41 (52 minutes). ``make layout`` built
both partitions and the base top with the designed trees, applied the FREEZE
patch, synthesized the patched top and ran the ECO. Then came the sign-off
command at the two partitions and at the changed top, and every own check on
the changed top. Lines from its log::

    SIGNOFF PASS gadolinite_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_gradient: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    func   slow           34.1       0.0       31.8       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           88.2       0.0       12.6       0.0
    func   slow      22099     371.7-412.1      -34.5  284552        -34.5   3210       83.1       59.1
    func   fast      22099     230.8-270.7       22.3  284552         20.9   3210       78.8       42.8
    OPEN: func/slow: insertion 412.1 ps, over 350 ps and within 412.1 ps (signoff/pending: clock_insertion)
    func   slow    hold    3548    -19.4     +3.2   -20 to  +5 ps  u_slice3/spec_in_data[84]
    func   slow     hold    314     -9.9     -0.0   -20 to  +5 ps  scan_in[18]
    boundary timing passed: every partition pin's worst setup and hold slack on the models is within 5 ps above and 20 ps below flat timing
    top model passed: every port's setup and hold slack in the context lies within 5 ps above and 20 ps below the routed top's, ...
    make signoff rc 0

Every level's record check passed against ``runs/signoff.csv``, which the
sign-off command had written with ``--record`` on C16's layouts in the
working build (the command does not release and record in one run). The
changed top passed its ``frozen`` table and its goals: 19 cells added, none
removed or moved, 53 nets rerouted (the plan predicts 19 and 45, the goal
allows 90). Of the own checks, the four-state runs of the RTL and of the
routed top, the flat cell count (131,422 logic and clock-tree cells, 1,489 of
them in the clock trees), the scan shift and SLVT share of every routed level
(9.5%, 5.6% and 2.9%), the floorplan checks, the bus plan, the bump feed points
and the hand-off views passed too.

R1.2 against R1.3
-----------------

======================================  ====================  ====================
Figure                                  R5 (Release 1.2)      R9 (Release 1.3)
======================================  ====================  ====================
setup at SS, slice / gradient / top     +1.1 / +25.2 /        +6.9 / +32.1 /
                                        +63.7 ps              +63.9 ps
hold at FF, slice / gradient / top      +13.0 / +13.9 /       +9.4 / +13.1 /
                                        +10.9 ps              +18.5 ps
flat setup, func, SS                    +30.8 ps              +34.1 ps
flat hold, func, FF                     +6.2 ps               +12.6 ps
insertion at SS                         420.0 to 466.3 ps     371.7 to 412.1 ps
insertion at FF                         258.1 to 303.0 ps     230.8 to 270.7 ps
skew at SS / FF                         30.1 / -28.2 ps       -34.5 / 22.3 ps
``clock_power_mw``, slice / gradient /  2.004 / 0.730 /       1.919 / 0.666 /
top                                     1.971                 1.918
instance clock power                    10.717 mW             10.260 mW
``power_mw``, slice / gradient / top    39.404 / 18.991 /     39.213 / 18.975 /
                                        229.41                228.77
partition models, less flat             -15.5 to +4.5 ps      -19.4 to +3.2 ps
top model, less routed top              -11.6 to +1.0 ps      -9.9 to +0.4 ps
FREEZE ECO: added, removed, rerouted    19, 51, 110           19, 0, 53
top wire length                         379,104 um            399,263 um
flat logic and tree cells               130,737               131,422
======================================  ====================  ====================

The clock power and ``power_mw`` of every level are below Release 1.2's, and the
insertion is 46 to 54 ps lower. The slice's hold at FF fell by 3.6 ps and the
partitions' models now reach 0.6 ps from the pessimistic bound, both still
passing. The top's wire grew by 5.3%: 8.5 mm more on M7, 4.0 mm on M5,
3.5 mm on M6 and 3.3 mm on M4. Which nets took it was not traced beyond the
trunk, whose nets are held to M5 to M7. The insertion stays open in
``signoff/pending`` at 412.1 ps against the plan's 350 ps.

After R9 the base top's own configuration (``signoff/gadolinite.toml``, the
top before the ECO), which ``make signoff`` does not run, was signed off with
``--record`` on the same layouts in the working build: SIGNOFF PASS, 29
passed, setup +63.9 ps, hold +18.5 ps, 398,475 um of signal wire. Its row in
``runs/signoff.csv`` had held Release 1.1's figures until then.

R10: the same bytes twice
-------------------------

R10 ran ``make layout`` (9 minutes) and ``make handoff`` (2 minutes) in a
second clean clone of the same commit, started 20 s after R9. All 35 files
that R9 and R10 list (every level's GDS, the changed top's GDS and every
hand-off view) have the same SHA-256. The working build in which the record
was written gave the same 35 digests. Against Release 1.2 (R5), the LEF
abstracts of all three levels are the same bytes, and every other view is new.
