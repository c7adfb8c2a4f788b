R5, R6 and B1: Release 1.2
==========================

Release 1.2 is commit 61f1249: Release 1.1 with the FREEZE register added to
the routed top by the ECO of run E1. R5 built and signed it off from a clean
checkout, R6 built it again beside R5 to compare the bytes, and B1 showed that
the build now redoes stages on content.

R5: release
-----------

R5 ran ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone with an
empty build folder, from 17:37 to 18:32. ``make layout`` inside it built both
partitions and Release 1.1's top, applied the patch, synthesized the patched
top and ran the ECO. Then came the sign-off command at the two partitions and
at the changed top, and every own check on the changed top. Lines from its
log::

    SIGNOFF PASS gadolinite_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_gradient: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_freeze: 31 passed; not applicable: antenna, rebuilt, faults
    chain 21: 925 flops, inverted, 0 failures
    flat timing passed: no negative setup or hold slack in func or shift at the slow and fast corners
    clock report passed with insertion open: skew within 40 ps at the slow corner, ...
    bus plan passed: stations, partition pins and wire layers as planned
    boundary timing passed: every partition pin's worst setup and hold slack on the models is ...
    top model passed: every port's setup and hold slack in the context lies within 5 ps above ...
    make signoff rc 0

The changed top's sign-off passed its ``frozen`` table and its goals with the
same figures as E1 (19 cells added, 51 removed, 0 moved, 110 nets rerouted),
its ``record`` against E1's row, the bench, coverage, mutants and the
gate-level runs of all twelve cases (24 of 24). The four-state runs, the scan
shift through every chain, the SLVT share, the floorplan checks, the flat cell
count and the bump feed points passed too.

=============================  ==================  ==================
Figure                         R3 (Release 1.1)    R5 (Release 1.2)
=============================  ==================  ==================
top setup at SS                +63.7 ps            +63.7 ps
top hold at FF                 +10.8 ps            +10.9 ps
flat setup, func, SS           +30.8 ps            +30.8 ps
flat hold, func, FF            +5.5 ps             +6.2 ps
insertion at SS                420.0 to 466.3 ps   420.0 to 466.3 ps
insertion at TT                317.5 to 360.8 ps   317.5 to 361.2 ps
skew at SS                     30.1 ps             30.1 ps
clock sinks                    22,098              22,099
partition models, less flat    -15.5 to +4.5 ps    -15.5 to +4.5 ps
top model, less routed top     -11.6 to +1.1 ps    -11.6 to +1.0 ps
flat logic and tree cells      130,769             130,737
=============================  ==================  ==================

The insertion stays open in ``signoff/pending``, as before.

R6: the same bytes twice
------------------------

R6 ran ``make layout`` (11 minutes) and ``make handoff`` (2 minutes) in a
second clean clone of the same commit, started 20 s after R5. All 35 files
that R5 and R6 list (every level's GDS, the changed top's GDS and every
hand-off view) have the same SHA-256 in both. The partitions' files are also
the same bytes as R3's, so Release 1.2 hands over Release 1.1's partitions
unchanged. The top's LEF is R3's too. The changed top's files (first 16 hex
digits of the SHA-256):

==================================================  ================
File in the build folder                            SHA-256, first 16
==================================================  ================
``gadolinite/results/asap7/gadolinite/freeze/``     b1a07414f800a341
``6_final.gds`` and ``handoff/gds/gadolinite.gds``
``handoff/lef/gadolinite.lef`` (as R3)              3da2232838eee2d0
``handoff/lib/gadolinite_slow.lib``                 032153f0d7872534
``handoff/lib/gadolinite_typical.lib``              4750e1e6a8028bd3
``handoff/lib/gadolinite_fast.lib``                 e62ac854bdcf7632
``handoff/netlist/gadolinite.v``                    b78e79b65c428466
``handoff/spef/gadolinite_*.spef``                  186f9309b3f57ed2
``handoff/sdc/gadolinite_func.sdc``                 4600fe247abd0c27
``handoff/sdc/gadolinite_shift.sdc``                868e2a41104cdd32
==================================================  ================

The top's SDC differs from R3's only in the port budgets' reference register
(``u_delay_line.feed_data[44]`` in place of ``[42]``), because the new flop
moved the mean arrival that picks it by less than 0.1 ps.

B1: stages redone on content
----------------------------

The make rules now depend on hashes of the committed files in
``build/content``, and a partition's views and GDS reach the top only when
their bytes change. B1 cloned the release commit afresh, so every committed
file had a new date, and pointed its build folder at a copy of R6's:

=========================================  ========  ==============================================
Change                                     Time      What ran
=========================================  ========  ==============================================
none                                       8 s       no stage: the seven make calls of ``make
                                                     layout`` entered and left
comment line in ``eco/freeze.tcl``         55 s      the ECO stage, the top variant's final report
                                                     and GDS; the GDS came out as R6's bytes
comment line in                            57 s      the gradient from ``2_2_floorplan_macro`` to
``flow/gadolinite_gradient/macros.tcl``              GDS, its three views and its picture; no slice
                                                     stage and no top stage, because the gradient's
                                                     views and GDS came out unchanged
=========================================  ========  ==============================================

Before the release, the same rules were seen to redo every level from global
routing for a comment in ``flow/common/route_gate.tcl``, and to redo the top
from synthesis when a change to ``flow/common/write_views.tcl`` altered the
partitions' Liberty files.

Still decided on dates: the databases and reports inside the build folder,
which the flow writes in order, and the hand-off's check that a level is not
being rebuilt while its views are written. A change to a makefile itself, to
the kit or to the installed tools redoes nothing on its own.
