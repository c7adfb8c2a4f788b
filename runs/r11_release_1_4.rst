R11 and R12: Release 1.4
========================

Release 1.4 is commit f54af09: spare cells in every level (runs S2 and S4),
the ERRDROP change as a metal-only ECO on the FREEZE top (run M1), the top's
clock trunk on M6 and M7, and the sign-off record of those layouts. R11 built
and signed it off from a clean checkout, and R12 built it again beside R11 to
compare the bytes.

R11: release
------------

R11 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder, from 06:47 to 08:03 (76 minutes), with R12 running
beside it for its first 13 minutes. ``make layout`` built both partitions and
the base top with their spares, applied the FREEZE and ERRDROP patches to
copies of the sources, synthesized both patched tops and ran both ECOs. Then
came the sign-off command at the two partitions and at the FREEZE and ERRDROP
tops, and every own check on the ERRDROP top. Lines from its log::

    SIGNOFF PASS gadolinite_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_gradient: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gadolinite_errdrop: 31 passed; not applicable: antenna, rebuilt, faults
    func   slow           33.5       0.0       31.0       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           88.1       0.0       12.9       0.0
    func   slow      22345     372.2-408.0       29.7  284969         29.7   3210       85.7       54.7
    func   fast      22345     233.6-270.4       27.2  284969        -26.1   3210       76.3       42.6
    OPEN: func/slow: insertion 408.0 ps, over 350 ps and within 412.1 ps (signoff/pending: clock_insertion)
    FAIL: error: hauls off M4 and M5: 154 um on M3; worst nets _10783_ (154 um)
    func   slow    hold    3548    -15.1     +3.3   -20 to  +5 ps  u_slice2/spec_in_data[65]
    func   slow     hold     314    -10.1     +0.0   -20 to  +5 ps  scan_in[21]
    boundary timing passed: every partition pin's worst setup and hold slack on the models is within 5 ps above and 20 ps below flat timing
    top model passed: every port's setup and hold slack in the context lies within 5 ps above and 20 ps below the routed top's, ...
    failed: bus-plan
    make signoff rc 2

Every level's record check passed against ``runs/signoff.csv``, which the
sign-off command had written with ``--record`` on the same layouts in the
working build (runs S2 and S4). The ERRDROP top passed its ``frozen`` table
(base layers, pins, outline, and V6 to M9 held) and its goals: no cell added,
removed or moved, 69 nets rerouted against a goal of 138. The FREEZE top
passed its own: 19 cells added, none removed or moved, 70 nets rerouted
against a goal of 90. Of the own checks, the four-state runs of the RTL and
of the routed top, the flat cell count (137,609 logic, clock-tree and spare
cells), the scan shift and SLVT share of every routed level (9.3%, 8.7% and
2.7%), the floorplan checks with the spares' reach, the bump feed points, the
hand-off views and both model checks passed. The bus-plan check's "154 um" is the net's one M3 piece of 15.4 um counted
once for each of the error flags' ten bits, since the check adds a station's
data net for every bit whose path passes through it (10 x 15.4 um). We left
that count as it is.

R12: the same bytes
-------------------

R12 ran ``make layout`` and ``make handoff`` from a second clean clone of the
same commit, from 06:47 to 06:59. All 36 layouts and views (the GDS of every
level, of the FREEZE and ERRDROP tops and of the hand-off, and every LEF,
Liberty model, netlist, SPEF and SDC of the hand-off) are the same bytes as
R11's and as the working build's. Against Release 1.3's run R9, the LEF
abstracts of all three levels are the same bytes, and every other view is new.

Release 1.3 against Release 1.4
-------------------------------

==================================  ====================  ====================
Figure                              R9 (Release 1.3)      R11 (Release 1.4)
==================================  ====================  ====================
setup at SS, slice / gradient /     +6.9 / +32.1 /        +4.7 / +37.7 /
top                                 +63.9 ps              +61.3 ps
hold at FF, slice / gradient / top  +9.4 / +13.1 /        +5.1 / +12.9 /
                                    +18.5 ps              +18.2 ps
flat setup, func, SS                +34.1 ps              +33.5 ps
flat hold, func, FF                 +12.6 ps              +12.9 ps
insertion at SS                     371.7 to 412.1 ps     372.2 to 408.0 ps
skew at SS / FF                     34.5 / 22.3 ps        29.7 / 27.2 ps
slices' clock pins apart, SS        6.6 ps                2.1 ps
``power_mw``, slice / gradient /    39.213 / 18.975 /     39.240 / 19.042 /
top                                 228.77                229.85
``clock_power_mw``, slice /         1.919 / 0.666 /       1.927 / 0.675 /
gradient / top                      1.918                 2.556
IR drop, top / slice / gradient     1.46 / 0.42 / 0.42%   1.46 / 0.79 / 0.60%
spare clusters, slice / gradient /  none                  24 / 12 / 138
top
spare area, slice / gradient / top  none                  44.1 / 22.0 / 253.5
                                                          um2
utilization placed, slice /         57.5 / 57.7 / 60.6%   57.8 / 58.0 / 60.8%
gradient / top
partition models less flat          -19.4 to +3.2 ps      -15.1 to +3.3 ps
top model less the routed top       -9.9 to +0.4 ps       -10.1 to +0.3 ps
FREEZE ECO added / removed / nets   19 / 0 / 53           19 / 0 / 70
ERRDROP ECO added / removed /       not made              0 / 0 / 0 / 69
moved / nets
flat cells, logic, clock tree and   131,422               137,609
spares
==================================  ====================  ====================

The power, drop and clock power figures are estimates on the abstract SRAM
models. The top's clock power rose by 0.64 mW for the leaves of its 138 spare
flops (plan, section Spare cells). The slice's drop rose from 0.42% to 0.79%
of its 1% share and the gradient's to 0.60%. The slice's worst point moved to
the north-west corner, at a port buffer on VSS (5.5 mV) and a filler on VDD,
where Release 1.3's was a register in the south (2.9 mV). We did not trace
why the drop there grew.

Not run or not met
------------------

* ``make bus-plan`` failed, as ``signoff/pending`` lists: the error port
  register's data input runs 15.4 um on M3. The target ``make signoff``
  therefore ended with ``failed: bus-plan``.
* The clock insertion stays open at 408.0 ps against 350 ps, within the
  pending row's 412.1 ps.
* The base top's own configuration (``signoff/gadolinite.toml``) is not part
  of ``make signoff``. After R11 it was run with ``--record`` on the same
  layouts in the working build (SIGNOFF PASS, 29 checks), so its rows in
  ``runs/signoff.csv`` are Release 1.4's.
