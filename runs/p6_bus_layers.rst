P6 and P7: bus wire layers
==========================

At P4 the router kept no bus to its planned layers: ``make bus-plan`` found the
stations and pins as planned, but the long wires mostly on M2 to M4, such as
20,178 um of increment 0 on M4 where the plan has M6 west and M7 north.

P6: the plan's layers as net ranges
-----------------------------------

The layout tool can hold a net to a range of layers for global and detailed
routing and for the repairs. ``flow/gadolinite/bus_routes.tcl`` finds each
bus's nets in the database (the output nets of its source registers, the input
and output nets of its stations, the nets on its partition pins and ports,
followed through buffers and inverters) and the floorplan stage sets the range
on them, so that buffers that the repairs add later take it over. P6 used the
plan's layers as they stood. A trial global route with and without the ranges showed
the effect first, on the clock-tree database of the top with the new mesh
(guide length in um):

====================  ==================  ===================
Bus                   Without ranges      With ranges (P6)
====================  ==================  ===================
spectra broadcast     20,094              1,029
increment 0           45,812              4,628
increment 1           27,919              1,437
feed                  21,072              820
====================  ==================  ===================

Where the plan named one layer, the router still had to leave it for the
other direction: the result chain's 99 bits turn north and south in the east
strip (4,075 um on M3 there), increments 2 and 3 run up to 200 um west along
the channel to slice 2 (10,113 um on M4 and 8,442 um on M2 for increment 2),
and the error bus rises from its M5 pins. The spectra broadcast has 150 bits
turning north in the 9.8 um west strip, which holds 133 free M7 tracks.

The routed P6 top closed with no router violation, but detailed routing took
302 s instead of 33 s. The bus-plan check still failed on three buses:

::

    FAIL: spectra broadcast: hauls off M6 and M7: 33 um on M4
    FAIL: delayed-spectrum feed: hauls off M6: 11 um on M5
    FAIL: error: hauls off M4 and M5: 45 um on M2, 5377 um on M6, 1067 um on M7

The error failure came from the check, not the route: it counted every net in
the fan-in cone of the error flags, including the pass scheduler's logic. The
check now counts a bus's own wires only, back through buffers and inverters to
its registers, pins and ports.

P7: the plan's layers for both directions
-----------------------------------------

The plan was changed for the physical reasons above, with the track counts in
its Bus plan section, before P7: spectra north on M7 and M5, result turns on
M7, configuration north on M5, error and feed rises on M5, increments 2 and 3
on M4 and M6 along the channel with M5 north. The allowance for pin access
was derived at the same time (7.3 um a piece: one 5.4 um pitch of the top's M5
and M6 supply straps, the widest bus cell and the via stack). P7 also moved the
clock pin (``p7_clock_entry.rst``).

::

    spectra broadcast      wire layers   M5/M6/M7  M5 26%, M6 49%, M7 24%
    result chain           wire layers   M6/M7     M2 1%, M3 2%, M4 1%, M5 5%, M6 46%, M7 46%
    configuration chain    wire layers   M4/M5     M4 59%, M5 40%
    delayed-spectrum feed  wire layers   M5/M6     M5 3%, M6 97%
    error                  wire layers   M4/M5     M2 1%, M3 1%, M4 73%, M5 25%
    increment 0            wire layers   M6/M7     M6 80%, M7 18%
    increment 1            wire layers   M6/M7     M6 86%, M7 13%
    increment 2            wire layers   M4/M5/M6  M4 50%, M5 10%, M6 40%
    increment 3            wire layers   M4/M5/M6  M4 44%, M5 23%, M6 32%
    bus plan passed: stations, partition pins and wire layers as planned

The shares count pin access too; no piece longer than 7.3 um lies off its
bus's layers. With the increment 0 bus moved from M6 to M4 in a copy of the
DEF, the check fails::

    FAIL: increment 0: hauls off M6 and M7: 2683 um on M4; worst nets net9968 (46 um), ...

=================  =======  =======  =======
Figure             P4       P6       P7
=================  =======  =======  =======
global route,      +63.7    -4.0     +2.9
setup (ps)
detailed route     33       302      177
time (s)
gcell edges over   0        2        4
capacity
router violations  0        0        0
top setup, SS      +63.8    not run  +63.6
(ps, sign-off)
top hold, FF       +5.8     not run  +4.0
(ps, sign-off)
=================  =======  =======  =======

Global-route slack is the flow's estimate, with the wide port budgets of the
top's stations; sign-off's slack check passed on P7 in every mode at both
corners. The bus ranges cost the top about 2 ps of hold margin and five times
the detailed-routing time, and left setup as it was.
