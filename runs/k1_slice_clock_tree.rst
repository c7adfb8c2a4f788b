K1, I3 and K2: the clocks balanced again
========================================

Run I2 left two own checks failing on the slices' clock: ``make
clock-report`` read 425.8 ps of insertion at SS (over the 412.1 ps that
``signoff/pending`` allowed) and 22 port registers a slice moving 14.2 ps
against the slice's mean from SS to FF (10 ps allowed), and ``make
boundary-timing`` read -23.1 ps between the slice's model and flat timing
(-20 ps allowed). K1 found the cause at the tree step and tried a few designs
of the slice's tree there, from the same placement (Release 1.5's RTL and
frozen core). Each trial ran floorplan to tree in under a minute in a scratch
build folder; its figures are the tree step's own, on placement estimates with
the extraction rules, the clock pin driven by the constraints' BUFx4 and no
wires routed.

Cause
-----

The tree step's region roots each stand at the centre of their loads: the
clock gates' own buffers and the ungated branches' upper buffers. Release
1.5 added a clock gate in front of each coefficient SRAM, and the tree gave
it the place and the stage of any other gate: a gate buffer under a region
root, the gate, then a leaf buffer at the SRAM's clock pin. The four SRAM
pins lie on the slice's north edge (y = 118 um), the clock pin on the south
edge (x = 65.3 um, y = 0), so the four gate buffers at y = 118 um pulled two
of the four roots north, to y = 84.8 and 93.4 um (79.1 and 64.0 um in
Release 1.4), and made them BUFx24. The clock pin's own wire, which the top's
node buffer charges, grew with them:

==================================  ======================  ======================
Slice clock pin                     Release 1.4 (R11)       I2
==================================  ======================  ======================
Load in the timing view (SS)        27.9 fF                 35.4 fF
max_clock_tree_path, fastest slew   201.7 ps                215.8 ps
Arrival at the pin, flat at SS      206.7 to 214.3 ps       214.7 to 224.2 ps
==================================  ======================  ======================

At the tree step the pin's wire read 28.3 fF, the root inputs saw a slew of
152 to 162 ps, and the roots' load target rose from 129.7 to 152.8 ps. A
temporary report in the tree step (not committed) walked the clock path of
the worst port register of I2, ``result_data_q[25]``, from the leaf up: its
leaf at (92.1, 112.9) um hung on a branch buffer 47 um west, which hung on a
buffer 22 um south. Such a path is mostly wire, whose delay scales less from
FF to SS than a cell's, so the register was early at SS and late at FF
against the slice's mean.

Trials
------

The figures are the slice's at the tree step. "Port change" is each
register's offset from the mean of all the slice's registers at SS less the
same at FF, over the 330 registers named ``result_*_q``, ``spec_*_q`` and
``cfg_*_q`` (a subset of the 524 port registers that ``make clock-report``
reads from the flat layout); I2's tree gave -15.3 ps here where the flat
check read +14.2 ps with the opposite sign convention.

==============================  ========  ========  ==============  ====  ==============  ============  ===========
Tree                            Pin wire  Roots'    Leaves after    Pads  Mean SS / FF    Worst port    Ports over
                                (fF)      target    pads: target /        (ps)            change (ps)   10 ps
                                          (ps)      latest (ps)
==============================  ========  ========  ==============  ====  ==============  ============  ===========
I2's tree                       28.3      152.8     292.0 / 299.3   138   282.1 / 132.7   -15.3         25
Macro gates as leaves           26.9      147.0     290.5 / 296.1   127   279.3 / 131.2   -8.7          0
... and roots at 0.35 of        9.3       114.0     273.9 / 278.5   192   256.8 / 126.3   -15.5         not read
the way
... roots at 0.5                14.7      121.9     273.5 / 276.9   189   263.6 / 126.5   -10.2         22
... roots at 0.65               17.9      128.2     274.1 / 276.4   161   264.3 / 125.3   -11.1         1
**... roots at 0.8 (kept)**     21.3      135.6     276.7 / 278.8   118   264.7 / 124.3   -8.6          0
==============================  ========  ========  ==============  ====  ==============  ============  ===========

"Macro gates as leaves": a gate in front of one SRAM stands in for that
pin's leaf buffer. It sits beside the pin, drives it alone and hangs on the
ungated branches' lowest buffers with the leaves, so the SRAM keeps the
registers' four stages from the pin, and the tree step sizes it with the
leaves (``CLOCK_MACRO_LEAF``). "Roots at f of the way": each region root
stands on the line from the clock pin to its loads' centre, at that share
(``CLOCK_ROOT_REACH``). Roots nearer the pin shorten the pin's wire, but the
north roots' loads then see slews of 70 to 100 ps, their spread grows, and
the balance pads more leaves; a pad is a small cell whose delay grows more
from FF to SS than a wire's, so many pads also spread the port change.

Also tried and not kept, each with macro gates as leaves and roots at 0.65:
branch groups of at most 40 or 25 um instead of 80 um (65 and 62 port
registers over 10 ps), and a balance that also weighs each cell's
difference between its SS and FF error (once and twice: 2 and 1 port
registers over 10 ps, against 1 without).

The gradient was tried with macro gates as leaves and roots at 0.65: its
latest register moved from 223.6 to 234.6 ps and 21 of its port registers
changed by more than 10 ps, so the gradient and the top keep their trees
(``CLOCK_ROOT_REACH = 1``, ``CLOCK_MACRO_LEAF = 0``); with the new scripts
their tree steps print the same lines as before.

Kept
----

``flow/gadolinite_slice/config.mk`` sets ``CLOCK_ROOT_REACH = 0.8`` and
``CLOCK_MACRO_LEAF = 1`` (commit 33eaad7). At the tree step the latest
leaf load comes at 278.8 ps, 20.5 ps earlier than with I2's tree (299.3 ps)
and 1.8 ps later than with Release 1.4's (R11: leaves after 76 pads at 271.9
/ 277.0 ps). The temporary report read the latest register clock pin at
298.3 ps with I2's tree and 278.8 ps with the kept one.

I3: every level routed with K1's slice tree
--------------------------------------------

I3 built every level and both ECOs in the working build from commit 55e262f
(``make -j2 layout``, 10 minutes) and ran ``make clock-report``, ``make
boundary-timing`` and ``make flat-timing`` on them.

The slice's view now gives its clock pin 27.6 fF (R11 27.9, I2 35.4) and a
``max_clock_tree_path`` of 203.5 ps at the fastest slew (R11 201.7, I2
215.8), and its registers' move against their mean from SS to FF is at most
9.9 ps, within the 10 ps. Flat timing passes (setup +28.7 ps at SS, hold
+12.4 ps at FF), and ERRDROP passes its own checks at +16.7 ps. But the
insertion rose to 426.8 ps:

===========  =======================  ========================
At SS, flat  Clock pins (ps)          Registers (ps)
===========  =======================  ========================
Top          none                     375.7 to 409.6
Slices 0, 1  207.9 to 214.1           380.6 to 409.6
Slices 2, 3  224.6 to 231.2           397.3 to 426.8
Gradient     236.4 to 243.6           383.0 to 404.4
===========  =======================  ========================

The top's tree step compares each partition's mean arrival with the latest
group and pads the partition's node while it is more than 10 ps ahead.
Slices 2 and 3 were 10.3 and 10.4 ps ahead, slices 0 and 1 8.7 ps; one pad is
about 19 ps at SS, so slices 2 and 3 ended 9.6 and 9.1 ps behind, and their
registers set the insertion.

``make boundary-timing`` read setup within its bounds again (-14.6 to +1.5
ps at SS), and hold at SS at -21.0 to +4.9 ps against -20 to +5 ps, on the
result chain hops from each slice's ``result_data_q[88]`` to the next
slice's ``result_data_q[64]`` (the model 162.5 ps, flat 183.3 ps between
slices 0 and 1). The model is the more pessimistic by 20.8 to 21.0 ps. In
R11 the same kind of hop was the worst at -15.1 ps. Hold at SS has 126 ps
of slack or more on these pins.

K2: the top's group pads
------------------------

K2 rebuilt the top alone on I3's partitions, in scratch build folders, with
two changes to the top's tree step, and ran the same checks:

==================================  ======================  ======================
Figure                              A: pad rule and         B: pad rule alone
                                    macro gates as leaves   (kept)
==================================  ======================  ======================
Insertion at SS / FF, flat          369.0-407.4 /           374.7-410.4 /
                                    234.3-274.9 ps          236.5-277.7 ps
Skew at SS / FF                     33.9 / 31.7 ps          27.8 / 30.6 ps
Slices' clock pins at SS            203.9 to 211.9 ps       208.3 to 214.9 ps
Port registers' move, worst         +9.9 ps (slices)        +9.9 ps (slices)
ERRDROP, worst counter bit at SS    +16.8 ps                +123.0 ps
ERRDROP spares, nets                32 in 11 clusters, 69   32 in 11 clusters, 69
Boundary hold at SS, lowest         -21.0 ps                -21.0 ps
==================================  ======================  ======================

The pad rule: a pad that does not bring the group closer, or leaves it more
than half the threshold behind the latest group, is taken out again
(``FLW-1011``). Slices 2 and 3 then stay 10.3 and 10.4 ps ahead. A also
made the top's own macro gates leaves, which brought the top's registers 8.6
ps earlier at its tree step, but it raised the skew by 6 ps, so B was kept
(commit 6cb5238). The ERRDROP row is the ERRDROP step's own check, on the
wires that it extracts and reads back, for the counter's last bit. A and B
wire the change into the same 32 spares but two: B takes ``spare_81_nor2_0``
for ``second_half`` and a NOR2 of clusters 1 and 4 that stands 0.5 um
nearer, and its ``clear_complement`` gate stands 18.2 um from its drivers
against 30.6 um in A. I3 read +16.7 ps, and its spares were not recorded.
In B the four slices' clock pins see the clock within 1.2 ps of each other
at SS (208.3 to 213.7, 209.4 to 214.9, 209.1 to 214.5 and 208.7 to 214.1
ps). Neither changes the boundary hold at SS, which follows the
slice's own clock pin model (*Gadolinite-FDE integration notes*, the 0.7
share of the pin's wire) and stands in ``signoff/pending``. The port
registers' move is within 0.1 ps of its 10 ps limit in both.
