P3: first clock tree and routing of every level
===============================================

Every level went from its P2 placement through the clock tree, global and
detailed routing, fill and GDS, and the sign-off command ran on each. The tree
was built of LVT BUFx12 on M5 with a 40 ps skew limit, timed against the data
paths, and each SRAM clock pin was hung on the leaf net of its nearest flop
after the tree. The slice chain budget was still 520 ps inside the launching
slice and 110 ps inside the capturing one.

=========  ==========  =========  =================  ======================================
Level      Setup (ps)  Hold (ps)  Router violations  Sign-off failures besides pending rows
=========  ==========  =========  =================  ======================================
slice      +0.6        -20.4      0                  hold at every corner on 329 chain
                                                     inputs, 3 inputs without a buffer
gradient   +30.6       +13.4      0                  clock slew, equivalence of one SRAM
                                                     clock pin, workload on the final
                                                     netlist
top        +63.7       +13.7      0                  (slack, electrical and clocks only)
=========  ==========  =========  =================  ======================================

Slack is sign-off's, at SS for setup and FF for hold. Global routing left no
edge over its real capacity at any level. The slice had 16 to 24 gcell edges
over the adjusted capacity, all with free tracks, and detailed routing closed
at 0 violations.

Slice chain inputs
------------------

All 329 hold misses are chain input registers, and the same registers were the
setup-critical ones::

    fail hold/func/FF: -0.020352 ns (at least 0), spec_in_data[92] to spec_data_q[92]$_DFF_P_/D;
      329 of 8717 endpoints miss, by 3.457 ns in all
    fail hold/func/SS: -0.014887 ns (at least 0), result_in_data[20] to result_data_q[20]$_DFF_P_/D;
      115 of 8717 endpoints miss

The port delays count from a reference register near the mean clock arrival,
and the reference path and the capturing path are derated in opposite
directions with no reconvergence credit. With about 225 ps of latency at SS
and 125 ps at FF, that costs 23 ps of the window at SS and 12 ps at FF. The
timed tree also put the chain registers 15 ps after the reference at FF while
holding them level at SS, so the FF hold check needed 41 ps of input delay.
The setup side allowed 67 ps at SS, and no buffer was slow enough at FF for
that price at SS. The router's repair added hold buffers and took them back
each time setup broke.

Gradient clock pins and SRAMs
-----------------------------

The error-buffer SRAM clock pin hung on a leaf net 30 um from its buffer, and
the last flop on that net saw 70.7 ps of clock slew at TT against a limit of
60 ps. The nearest flop to the other SRAM was behind a clock gate, so that
macro was clocked by the gated clock. Equivalence caught it
(``u_error_buffer.u_half1.u_macro/clk`` differed from the synthesized netlist)
and the workload on the final netlist read 1,790 mismatches.

Unchecked here: the top's whole sign-off (only slack, electrical and clocks
ran), IR drop and DRC of the top. Gate-level simulation failed at every level
on a slice assertion that fired before the first reset, which was an RTL matter
and was mended outside this run.
