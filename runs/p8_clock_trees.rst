P8 to P10: clock insertion, attempts 2 and 3
============================================

Attempt 1 (run P7, ``p7_clock_entry.rst``) moved the clock pin to the plan's
place and brought the insertion at SS to 376-433 ps, but the trunk reached
slice 2 28 ps before slice 3 and the skew between talking registers rose to
40.4 ps, over the 40 ps budget. The breakdown left two parts to work on: the
partitions' own trees (155 to 230 ps over four to six stages) and the top's
trunk to the partition pins (177 to 233 ps over four or five stages).

Attempt 2: shallower partition trees (P8 and P9)
------------------------------------------------

The slice's tree had six levels because the tree builder aims its leaves at a
slew of 37.5 ps, which allows about 21 flops a leaf. P8 rebuilt every level in
a separate build folder with leaves aimed at 55 ps, BUFx16f and BUFx24 added to
the tree's cells and a BUFx24 at each root. P9 aimed the leaves at 45 ps.

=====  ===============  ======  ===============  ==========  ================
Run    Slice tree       Levels  Insertion, SS    Skew, SS    Clock pins over
       (builder's                                            60 ps at typical
       estimate)
=====  ===============  ======  ===============  ==========  ================
P7     236 to 256 ps    6       376 to 433 ps    40.4 ps     0 (worst 52.0)
P8     205 to 225 ps    5       357 to 388 ps    24.7 ps     7 (worst 68.5)
P9     227 to 241 ps    5       370 to 415 ps    28.7 ps     3 (worst 67.7)
=====  ===============  ======  ===============  ==========  ================

P8 came closest to the budget, 38 ps over. Its slices' pins saw the clock at
185 to 190 ps after three stages, and their own trees added 172 to 198 ps. But
the larger clusters left the clock gates' inputs on long leaf nets: the
slices' word gates read 63.4 ps and the top's increment 2 station gate 68.5 ps
at typical, against sign-off's 60 ps for ASAP7. At 45 ps (P9) the gradient's
increment gates were still at 62 to 68 ps, and most of the gain was gone. The
gates sit one level above the registers, where the tree builder does not apply
its leaf slew aim. Neither run stands.

Attempt 3: a stronger trunk at the top (P10)
--------------------------------------------

P10 kept the partitions of P4, which meet the slew limit, and built the top's
tree from BUFx12, BUFx16f and BUFx24 with a BUFx24 root, to drive the long
trunk to the slices in fewer stages and to balance the four slice pins
(``CTS_BUF_LIST`` and ``CTS_ROOT_BUF`` in the top's configuration).

===========  ==========  =============  ==========  =============  ==========
Part         Pin (ps)    Stages to pin  Inside      Stages inside  Insertion
===========  ==========  =============  ==========  =============  ==========
top          0           12             424 to 454  none           424 to 454
gradient     271         6              152 to 170  4 to 5         422 to 441
slices       209 to 226  5              201 to 229  6              410 to 455
===========  ==========  =============  ==========  =============  ==========

The slice pins now lie within 17 ps of each other, the skew between talking
registers is 28.3 ps at SS and the worst clock pin reads 42.9 ps at typical.
The trunk took five stages instead of four, so the insertion is 22 ps longer
than P7's, at 410 to 455 ps.

Result
------

============  ==============  =========  =========  =========================
Run           Insertion, SS   Skew       Slew       Verdict
============  ==============  =========  =========  =========================
P4            484 to 522 ps   28.3 ps    in limit   over budget
P7 (1)        376 to 433 ps   40.4 ps    in limit   skew over 40 ps
P8 (2)        357 to 388 ps   24.7 ps    7 over     clock-gate slew over 60 ps
P9 (2)        370 to 415 ps   28.7 ps    3 over     clock-gate slew over 60 ps
P10 (3)       410 to 455 ps   28.3 ps    in limit   best within every limit
============  ==============  =========  =========  =========================

The P10 tree is kept. After later changes to the mesh and the hold margin it
let the skew to the gradient grow to 46 ps, and P16 added a clock buffer at the
gradient's pin (``p14_clock_skew.rst``), which leaves 417.6 to 466.3 ps and
32.3 ps of skew. It is 105 ps over the plan's 350 ps, because about 200
to 230 ps of insertion lie inside the partitions and the trunk across the
572 um die adds 210 to 270 ps. Meeting the budget needs both shallower
partition trees with their clock gates held to the slew limit, for example by
a buffer of their own at each gate, as the SRAM clock pins already have, and a
trunk of placed drivers; neither was tried within the three attempts. The item
stays in ``signoff/pending`` with the P16 figure, and the plan keeps the
budget.
