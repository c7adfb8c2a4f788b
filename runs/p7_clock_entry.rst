P7: clock insertion, breakdown and first attempt
================================================

The plan budgets 350 ps of clock insertion at SS. P4 gave the top's registers
484 to 522 ps. ``make clock-report`` now traces the earliest and the latest
sink of each partition and of the top back to the clock port, stage by stage,
and writes the arrival at the partition's first clock cell (its pin, plus the
wire into it) in ``segments.tsv``.

Breakdown before the change (run P6, func, SS)
-----------------------------------------------

The P6 top has the P4 clock tree on a new grid; its figures are within 30 ps
of P4's.

===========  ==========  =============  ==============  =============  ==========
Part         Pin (ps)    Stages to pin  Inside (ps)     Stages inside  Insertion
===========  ==========  =============  ==============  =============  ==========
top          0           12 to 13       476 to 502      none           476 to 502
gradient     325         not traced     154 to 173      4 to 5         479 to 498
slices       252 to 264  not traced     200 to 230      6              454 to 494
===========  ==========  =============  ==============  =============  ==========

Each stage costs 35 to 40 ps. The insertion is set by the partitions: their
clock pins see the clock 250 to 325 ps after the port, and their own trees add
155 to 230 ps. The top's registers sit at the same insertion only because the
tree balances them against the partitions with up to 13 stages.

The clock pin stood at the east end of the top region, beside the gradient, so
the trunk to slice 0 ran about 400 um west and 108 um north. The plan's
Clocking section puts it in the middle of the south edge, so that the trunk
reaches slices 0 and 3 over equal lengths.

Attempt 1: clock entry as planned
---------------------------------

``flow/gadolinite/pins.tcl`` now places ``clk`` halfway between the clock pins
of slices 0 and 3 (x = 285.1 um). Nothing else in the tree changed.

===========  ==========  =============  ==========  =============  ==========
Part         Pin (ps)    Stages to pin  Inside      Stages inside  Insertion
===========  ==========  =============  ==========  =============  ==========
top          0           8 to 10        396 to 422  none           396 to 422
gradient     233         5              154 to 173  4 to 5         387 to 406
slices       177 to 205  4              199 to 229  6              376 to 433
===========  ==========  =============  ==========  =============  ==========

The insertion at SS fell from 454-502 ps to 376-433 ps, and at FF to
223-263 ps. Each stage of the trunk is now 44 to 51 ps, about 80 um of M5 each.
The skew between registers that talk rose from 29.0 to 40.4 ps, from a slice
2 result register to a slice 3 one: the trunk delivers the clock to slice 2
28 ps before slice 3, and the top's tree bounds only its own skew to 40 ps.
This is over the plan's 40 ps budget, so attempt 1 alone does not stand; the
slice pins must be balanced more closely as well.

Sign-off's slack, clocks and electrical checks passed on P7 (top setup
+63.6 ps at SS, hold +4.0 ps at FF). The next attempt shortens the partitions'
own trees, which make up half of the insertion.
