P14 to P16: skew between the top and the gradient
=================================================

The clock report was not run between P11 and P14. The first release pass
(R1, see ``runs.rst``) and a run of ``make clock-report`` on P14 found the
skew between talking registers at SS over its 40 ps budget::

    func   slow      22098     409.6-470.1      -46.1
    FAIL: func/slow: skew -46.1 ps from u_feed_control_station.data_out[8]$_SDFF_PP0_ to u_gradient/feed_bin_q[2]$_DFF_P_, over 40 ps

Sign-off's clock check passed, because it judges the registers on port paths
of each level alone. The trunk reached the gradient's clock pin at 254.5 ps
(271 ps in P10), and the top's registers came at 435 to 470 ps, later than in
P10, after the M7 straps were doubled (P12) and the hold margin raised (P13).
The tree builder counts the gradient's insertion from its model and saw the
top balanced.

P15 bounded the builder's own skew at 20 ps instead of 40 ps. The tree and the
flat figures came out the same as P14, so the bound was not what let the skew
through, and P15 was not kept.

P16 puts a BUFx12 in front of the gradient's clock pin after the tree is built
(``flow/gadolinite/clock_repair.tcl``), which moves the gradient's registers
later by one stage.

======  ===============  ==========  ============  ===============  ==========
Run     Insertion, SS    Skew, SS    Flat hold,    Sign-off hold,   Clock slew
        (ps)             (ps)        FF (ps)       FF (ps)          typical
======  ===============  ==========  ============  ===============  ==========
P14     409.6 to 470.1   -46.1       +0.6          +10.6            42.9
P15     409.6 to 470.1   -46.1       not run       not run          42.9
P16     417.6 to 466.3   32.3        +4.7          +10.8            42.9
======  ===============  ==========  ============  ===============  ==========

Setup stayed at +63.7 ps at SS in sign-off and +30.8 ps flat, and the bus-plan
and feed-point checks pass on P16. The insertion stays open in
``signoff/pending`` at the P16 figure.
