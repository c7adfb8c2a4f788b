C19, C20, R23 and R24: Release 1.7
==================================

Release 1.7 mends two faults of Release 1.6 in one new layout of the top. An
error block that completes long after its start block s could be made ready
and start a pass on the wrong spectra, and the top's clock tree of Release
1.6 (run R20) reached 420.6 ps at SS with 25 output port registers moving by
up to 13.2 ps from SS to FF. C19 and C20 laid the top out in the working
build, R23 signed it off with ``--record``, and R24 is the release run.

The late error block
--------------------

``pass_scheduler`` judged a completing half by the 4-bit distance
``half_tag + delay_latched - block_number`` and made it ready when that was
positive. For a block completing nine or more blocks after s the distance
wraps and reads positive again. The bin 0 flags use the same distance, so the
half stayed ready until n + D came round modulo 16 and a pass then took the
delay-line slot of n mod 8, which by then held a block 16 later.

The fix, ``eco/late_completion.patch`` on the numbering copy, gives each half
an expired bit, set at the bin 0 at which the half's block becomes five blocks
old and cleared when the half takes a new block. A half with the bit set
becomes empty at its last word. Five blocks is past s at every D, and the bit
goes by age rather than by s because a write of DELAY during the fill can
move s later again. A ready half is at most four blocks old, so the due and
overdue flags and the discard comparison cannot wrap.

``error_phase`` was extended by three segments from their own resets, written
from the specification without the RTL change. On the copy before the patch:

====================  ============================================================
Segment               Before the patch
====================  ============================================================
D = 3, 31 cycles      267 mismatches alone; PASSES reads 1 after bin 0 of block 20
D = 2, 24 cycles      6 mismatches alone; PASSES 1 at block 17, partition 0 read back
D = 4, 24 cycles      6 mismatches alone; PASSES 2 at block 18, partition 1 read back
whole case            279 mismatches, the first in cycle 20,629
====================  ============================================================

With the patch all twelve cases pass. The case now runs 41,316 cycles.

C19: roots paired by side
-------------------------

R20's tree had one node buffer at the port's x that drove region root 7 at
x = 215 um and root 9 at x = 357 um. Those roots saw the clock last, the
upper level's 90th-percentile target followed them, and the step padded 47
upper cells and 98 leaves up to it. After routing the pads cost more than the
19 ps the step assumes, so the padded east strip held the latest sinks::

    clock_pad_37      BUFx2   (566.3, 129.1)  out SS 272.3  FF 174.3
    clock_free_branch1_54     (567.0, 128.5)  out SS 311.8  FF 194.7
    clock_pad_130     BUFx2   (566.1, 168.5)  out SS 386.4  FF 235.9
    clock_free_leaf_199       (567.1, 168.2)  out SS 415.5  FF 252.0   -> out_data[86] at 420.6

C19 splits the roots by side of the port before it pairs them, on the
netlist with the late-completion patch. At the tree step the leaves' target
fell from 424.7 to 409.2 ps and the upper pads from 47 to 22 (119 leaf pads).
``make clock-report`` on the routed top read insertion 370.8 to 408.7 ps at
SS and the top's port registers moving by 7.6 ps, but the top's own
registers came 11.3 ps ahead of the slices (384.2 against 395.5 ps), and the
skew rose to 34.0 ps between ``g_increment[1].u_data_station.data_out[13]``
(374.0 ps) and ``u_slice1/u_coefficients.inc_q[13]`` (408.0 ps). At the step
the top had read 7.5 ps ahead, under the 10 ps that earns a pad, and a pad is
about 19 ps.

C20: the top's side buffers sized
---------------------------------

C20 adds a finer step after the group pads: the top's two side buffers, which
drive the top's nodes alone (and the gradient's), take the size from BUFx8 to
BUFx24 that brings the top's mean closest to the latest group, with at most
100 ps of slew at the nodes. The BUFx24 already left 82 ps there, far inside
the cells' 320 ps limit. The step's log::

    Clock top: with BUFx8_ASAP7_75t_L the registers are -12.1 ps ahead, slew 113.9 ps.
    Clock top: with BUFx12_ASAP7_75t_L the registers are -0.8 ps ahead, slew 95.9 ps.
    Clock top: with BUFx16f_ASAP7_75t_L the registers are 10.2 ps ahead, slew 87.0 ps.
    Clock top: with BUFx24_ASAP7_75t_L the registers are 7.5 ps ahead, slew 82.0 ps.
    Clock top: the trunk's top buffers take BUFx12_ASAP7_75t_L.

``make clock-report`` and ``make flat-timing`` on the routed top, with the
partitions as signed off:

==============================  ====================  ====================  ====================
Figure                          R20                   C19                   C20
==============================  ====================  ====================  ====================
Insertion at SS                 376.9 to 420.6 ps     370.8 to 408.7 ps     375.4 to 408.7 ps
Insertion at FF                 240.0 to 278.8 ps     231.2 to 275.9 ps     231.2 to 273.4 ps
Skew at SS / FF                 27.8 / 28.1 ps        34.0 / 31.2 ps        27.8 / 28.3 ps
Top's mean / latest group, SS   395.1 / 399.5 ps      384.2 / 395.5 ps      390.3 / 393.4 ps
Top's port registers, SS to FF  13.2 ps               7.6 ps                7.8 ps
Clock slew at SS, worst         112.8 ps              82.8 ps               95.8 ps
Flat setup / hold               +28.7 / +12.4 ps      not read              +28.7 / +12.4 ps
==============================  ====================  ====================  ====================

The latest sink is now a spare flop of the top, and slice 2's registers reach
406.4 ps. The skew at SS is set inside slice 0 as in R20, and at FF by slice
3's ``result_data_q[49]`` (269.9 ps) against the east strip's
``u_east_data.data_out[49]`` (241.6 ps). The partitions' layouts came out the
same bytes, since the changed step finds no groups there.

R23: record
-----------

R23 ran the sign-off command with ``--record`` on C20's top in the working
build::

    PASS  mutants      2 of 2 items passed, 323 s
    PASS  drc          3 of 3 items passed, 1160 s
    SIGNOFF OPEN gadolinite_numbering (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

It read setup +62.1 ps at SS, hold +18.9 ps at FF, 184.63 mW, 1.23% of drop
on ``VDD`` and 1.11% on ``VSS`` and 8,690 synthesized cells (Release 1.6:
+63.2, +15.0, 184.56 mW, 8,660). The mutant draw caught 27 of 30, with the
survivors top 0, 2 and 11 as in R20, and coverage read 100% of lines and
99.6% of branches. The own checks on the same build: the four-state runs,
the flat cell count (133,861), the bump feed points, the hand-off views (the
top's LEF is the same bytes as Release 1.6's), the top model (-9.1 to +0.5
ps), the bus plan, the floorplan, scan shift and SLVT share of the top
passed, and ``make boundary-timing`` failed as before at -21.0 ps against -20
ps.

Four figures came out worse than R20's, each through the new placement and
its repair rather than through the two changes:

* Setup at the top (-1.1 ps). The worst path is the port budget path from
  ``rst_n`` to ``in_ready``, through three cells. Its input buffer is a
  BUFx3 where R20 had a BUFx6f (19.3 against 17.7 ps).
* Power (+0.07 mW). The routed repair left 868 repeaters named as long-wire
  buffers on the slice-to-slice hops of the spectra and configuration chains
  (31 spectra bits and about 10 configuration bits a hop), against 399 in
  R20, 0.14 mW more. The clock tree draws 0.04 mW less (2.474 against 2.515
  mW), and the hold buffers 0.04 mW less. The two patches' own cells add
  under 0.01 mW.
* The skew at FF (+0.2 ps), now across the east strip as above.
* The partition models' hold bound (-0.2 ps, -21.0 against -20.8 ps), on the
  same chain hops, where the new repeaters add to the flat side.

R24: release
------------

R24 ran ``make -j2 signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit ccec333 with an empty build folder, from 15:17 to 16:13 (56 minutes).
The top's and both partitions' DEF, GDS and netlist came out the same bytes
as the working build's, so every figure above is R24's as well. Lines from
its log::

    SIGNOFF FAIL gadolinite_slice (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_gradient (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL gadolinite_numbering (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults
    func   slow           28.7       0.0       33.4       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           87.5       0.0       12.4       0.0
    func   slow      21328     375.4-408.7      -27.8  277190         25.8   3210       95.8       66.0
    func   fast      21328     231.2-273.4      -28.3  277190        -28.3   3210       78.6       48.1
    OPEN: func/slow: insertion 408.7 ps, over 350 ps and within 408.7 ps (signoff/pending: clock_insertion)
    bus plan passed: stations, partition pins and wire layers as planned
    func   slow    hold    3548    -21.0     +4.6   -20 to  +5 ps  u_slice3/result_out_data[63]
    failed: gadolinite_slice gadolinite_gradient gadolinite_numbering boundary-timing

The top's ``record`` check passed against R23's rows. The levels fail on
their power goals alone (the top also on ``levels``, which follows the
partitions), and of the own checks only ``make boundary-timing`` failed.
The top's LEF from ``make handoff`` is the same bytes as Release 1.6's.

Not run
-------

The routed clock ECO that the Release 1.6 record named was not needed, and
was not tried. No layout was made to win back the four figures above, because
none of them has a cause in the changes that a setting could address.
