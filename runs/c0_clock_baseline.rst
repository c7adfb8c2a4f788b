C0: clock structure of Release 1.2
==================================

Release 1.3 redesigns the clock structure, and this table is what it is judged
against. Every figure comes from Release 1.2's clean build (run R5): the clock
structure, insertion and skew from ``make clock-report`` on R5's layouts (flat,
every level from its routed DEF and sign-off's parasitics, no derates), and the
power and per-level figures from R5's sign-off reports. The trees are the tree
builder's (runs P7 to P10), with one buffer added by hand in front of the
gradient's clock pin (run P16).

=============================  ===================  ===================  ===================
Figure                         Top                  Slice (each copy)    Gradient
=============================  ===================  ===================  ===================
Stages, clk port to register   11 to 12             10 to 11             11 to 12
Stages inside the partition    none                 5 to 6               4 to 5
Clock buffers and inverters    190 (51.64 um2)      235 (54.82 um2)      97 (22.63 um2)
Clock gates                    32                   22                   13
Clock pin arrival, SS / FF     none                 216.7 to 229.5 /     282.1 / 179.4
                                                    137.7 to 154.1
Insertion, SS                  436.3 to 466.3 ps    420.0 to 460.2 ps    437.1 to 455.8 ps
Insertion, TT                  332.0 to 361.2 ps    317.5 to 352.4 ps    332.8 to 346.5 ps
Insertion, FF                  270.8 to 303.0 ps    258.1 to 292.0 ps    273.0 to 284.3 ps
Sign-off clock skew            31.4 ps              26.4 ps              17.3 ps
Sign-off worst clock slew      35.5 ps              30.7 ps              29.3 ps
Sign-off ``clock_power_mw``    1.972                2.004                0.730
Sign-off ``power_mw``          229.40               39.40                18.99
=============================  ===================  ===================  ===================

Flat, over every register of the die:

===========================================  ===========  ===========  ===========
Figure                                       SS           TT           FF
===========================================  ===========  ===========  ===========
Insertion                                    420.0-466.3  317.5-361.2  258.1-303.0
Skew between registers that talk             30.1         -26.6        -28.2
Skew between registers of different levels   30.1         24.3         -22.9
Worst slew at a clock-tree pin               68.8         60.2         57.6
Worst slew at a register or gate clock pin   53.9         42.9         40.8
===========================================  ===========  ===========  ===========

The worst port register sits 13.1 ps (top), 10.4 ps (slices) and 13.5 ps
(gradient) from its level's mean clock arrival at SS, and moves by at most
8.0 ps against that mean from SS to FF in the functional mode.

Notes
-----

* The top's figures are those of the FREEZE top (layout variant ``freeze``),
  which the ECO left with the base top's tree and one flop more.
* The slice row gives the range over the four copies. The copies share one
  layout, so their structure is the same and their arrivals differ only by
  where the trunk reaches each pin.
* A partition's clock pin arrival is read at its first clock cell, because the
  timer gives no arrival at a hierarchical pin. The gradient's includes the P16
  buffer.
* The stage counts count every cell that drives the clock, clock gates
  included.
* The sign-off power is on the workload at SS; R5 did not report the clock
  power of the four slices inside the top, which the top's figure leaves out.
