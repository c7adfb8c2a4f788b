P12 to P14: hold at the top's scan inputs in flat timing
========================================================

P12 passed sign-off's slack check at every corner, with the top's worst hold
at FF +2.4 ps, from ``scan_in[22]`` through its port buffer to the scan input
of the first flop of chain 22 in the feed data station. ``make flat-timing``
failed on the same path::

    FAIL: func/fast: hold slack -10.4 ps from scan_in[22] to u_feed_data_station.data_out[4]$_DFF_P_/SI
    FAIL: shift/fast: hold slack -10.4 ps from scan_in[22] to u_feed_data_station.data_out[4]$_DFF_P_/SI

The constraints count the port budgets from the mean clock arrival of the
registers. At the top, sign-off sees the partitions as macros and averages the
top's registers and the partitions' clock pins. Flat timing averages every
register of the design, the partitions' own included, and its reference came
out 12.8 ps apart, so a port path with little hold slack at the top can fail
flat. The flow's repair after detailed routing aims at the top's view, and
there it stopped short of its 10 ps margin: its rounds are weighed against the
``rst_n`` to ``in_ready`` port path, which the flow reads with both corners
loaded at -27 ps of hold and sign-off at FF alone passes.

=====  ==============================  ==============  ===============
Run    Change                          Sign-off hold   Flat hold
                                       at FF (ps)      at FF (ps)
=====  ==============================  ==============  ===============
P12    hold margin 10 ps               +2.4            -10.4
P13    hold margin 20 ps               +10.0           -1.8
P14    and a second buffer behind      +10.6           +0.6
       each of the top's four scan
       inputs
=====  ==============================  ==============  ===============

In P14 the worst flat hold moved to a functional input (``in_first`` to its
port register, +0.6 ps); the scan inputs no longer bind. Setup stayed at
+63.7 ps at SS in sign-off and +30.8 ps in flat timing, and the bus-plan and
bump feed-point checks still pass. The flat margin at the ports is thin. A
flat check that counted the port budgets from the same reference as the top's
own timing would read them about 12 ps better; we left the check as it is,
because the mean over every register is the arrival that a chip's clock tree
balances to.
