J1 to J7: flat hold and the partition models
=============================================

Release 1.5.1 leaves two of Release 1.5's aims unmet: flat hold at FF at or
above Release 1.4's +12.9 ps (it reads +8.4 ps) and ``make boundary-timing``,
which misses its bound by 1.0 ps on the slices' result chain. Runs J1 to J7
tried three fixes in scratch builds that started from Release 1.5.1's stages
(commit 904e54a's layouts), with the full own checks or sign-off's slack
check on each. None of them is taken, and main keeps Release 1.5.1's flow.

The top's routed repair
-----------------------

In R17 the top's repair after routing undid each of its five rounds, and
each round had padded about 100 register hops under the 20 ps margin::

    [INFO RCX-0910] Routed: setup slack 10.514, total 0.000, hold slack -15.005, pins at or over limits 227.
    [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack 10.512, total 0.000, hold slack -15.006, ...

The worst hold of that session is the path from ``rst_n`` to ``in_ready``
(-12.1 ps on R17's routed top, +19.6 ps in sign-off). Both of its ends are
timed from one reference register, which the flow's session picks apart from
sign-off, and the session counts the early and late derates on that
register's clock path at the two ends. The repair cannot mend the path, no
round improves the worst hold, and each round is judged a loss. Run J2 gave
the repair its option to keep a round for any gain, on the same top: every
round was undone as before.

J2 then timed R17's routed top with the repair's own extraction
(``extract_parasitics -for_timing``). It reads the register hops as sign-off
does: the scan hop into ``out_data[72]``'s port register at +9.2 ps
(sign-off +8.4 ps) and ``u_west_cfg_data.data_out[10]`` at +12.9 ps.
Extraction without that option leaves the wires out of timing until a SPEF is
written and read back, and read clock arrivals about 40% low; the first
probes of this series used it and are not counted.

Delay cells on register hops (runs J2, J4, J6 and J7)
------------------------------------------------------

The step tried here gives every register hop (from a register to a register,
ports left out) that the fast corner reads under 15 ps after the routed repair
a delay cell at its data or scan input: the smallest hold buffer whose fast
delay covers the deficit, only where the path keeps the routed setup margin
and 10 ps more at the slow corner after the cell's slow delay. The new cells
are legalized with every other cell held, and the changed nets are routed
again incrementally.

* J2, on R17's routed top in a scratch session: three HB1 cells
  (``out_data[72]`` at +9.2, ``west_cfg_data[10]`` at +12.9 and
  ``out_data[75]`` at +14.0 ps), no DRC marker, and the lowest register hop
  at +15.2 ps.
* J4, the step at every level: 73 cells in the slice, 97 in the gradient and
  none at the top, whose repair kept its first round this time. Flat hold at
  FF read +14.0 ps and flat setup +28.7 ps. Sign-off's slack check read
  +4.4 / +5.4 ps (slice), +28.8 / +14.3 ps (gradient) and +57.2 / +16.2 ps
  (ERRDROP top), setup at SS and hold at FF. But a partition's change changes
  its views, so the top was synthesized and laid out again, and that top
  failed two own checks::

      FAIL: func/slow: insertion 413.4 ps at spare_97_flop, over 350 ps and over the 412.1 ps that signoff/pending allows
      FAIL: error: hauls off M4 and M5: 469 um on M6; worst nets net3968 (313 um), net13042 (156 um)

* J6, the step at the top alone, ahead of the bus stage: the partitions and
  the top up to global routing were the same bytes as R17's. The step added
  J2's three cells, their routes left a bus net off its layers, and the bus
  stage's second route of that net left the design with unrouted nets, which
  stopped the flow.
* J7, the step after the bus stage, with the bus plan checked once more: the
  same three cells, but their new routes put 7.5 um of a result bus net on M5,
  0.2 um over the plan's allowance for a piece off the bus's layers::

      [ERROR FLW-0996] After register_hold, 1 pieces of bus wire run off their layers, such as 7.5 um of net11052 on M5 (result).

The cells at ``out_data[72]`` and ``out_data[75]`` pad the scan branch of a
result bus net at its port register, so that net is routed again. With the
plan's layer check the step cannot ship until such a net can be routed again
on its layers, which the flow's second route of a bus net does not do
reliably (Noticed).

Port buffers beside their pins (run J1)
---------------------------------------

In R17's slice, 51 of 463 inputs have their first cell more than 10 um from
the pin, up to 139 um on ``spec_in_data``, and 279 of 332 outputs their last
cell. The partition model lumps an input's wire at the pin. J1 moved every
buffer that stands alone between a port and the logic beside its pin, in the
hook after the clock tree, before and after the repair (303 and 313 cells in
the slice, 237 and 144 in the gradient). The partition models then held their
bound, and the top's model too::

    func   slow    hold    3548    -19.2     +1.1   -20 to  +5 ps  u_slice3/result_out_data[61]

But flat setup fell from +28.7 to +12.9 ps, the slice missed setup at SS by
0.8 ps in sign-off's slack check (run J3, J1 with J4's step), and the clock
report failed::

    fail setup/func/SS: -0.000767 ns (at least 0), result_in_data[71] to result_data_q[71]$_DFF_P_/D
    FAIL: func: 22 port registers of u_slice0 move by more than 10.0 ps against its mean from slow to fast, worst u_slice0/result_data_q[46]$_DFF_P_ (u_slice0/result_out_data[46]) by +10.8 ps
    FAIL: func: 9 port registers of top move by more than 10.0 ps against its mean from slow to fast, worst u_output_port.out_data[89]$_DFF_P_ (out_data[89]) by -12.2 ps

With the buffer at the west pin, a chain input loses the repeater that stood
part way along its wire, and legalizing several hundred buffers at the edges
moved the port registers and their leaves. J3's top stopped on unrouted
nets after its bus stage routed three nets again.

Chain registers at their input pins (run J5)
--------------------------------------------

The plan's budgets assume that the chain registers take their bits at the
west pins and drive the east pins across the slice (section Budgets). On
R17's slice every chain register's worst setup path starts at a chain input
(+4.9 ps), while its paths from the lanes and the response unit keep over
200 ps and its outputs 171 ps or more. J5 moved each register that a
``spec_in_*`` or ``result_in_*`` port reaches within four gates, with those
gates, beside the pin before the repair after placement. The input paths
became short, their hold from 0 ps of input delay needed padding, and the
padding cost setup: the slice's routed repair ended at -8.8 ps with 92
endpoints under 0, all chain register inputs::

    [INFO RCX-0910] Routed: setup slack -8.947, total -240.662, hold slack 1.161, pins at or over limits 0.

Its top stopped on unrouted nets after the bus stage routed one net again.

Figures
-------

=====================================  =================  =================  =================
Figure                                 R17                J1 (J3 for setup)  J4
=====================================  =================  =================  =================
Slice setup SS / hold FF (sign-off)    +4.9 / +5.4 ps     -0.8 / +3.2 ps     +4.4 / +5.4 ps
Flat setup / hold                      +28.7 / +8.4 ps    +12.9 / +12.4 ps   +28.7 / +14.0 ps
Partition models, hold at SS           -21.0 to +4.9 ps   -19.2 to +1.1 ps   -20.8 to +4.6 ps
Insertion at SS                        366.8-407.6 ps     366.1-411.7 ps     372.6-413.4 ps
Port register move, worst              9.9 ps             12.2 ps            not read
Bus plan                               passes             passes             fails (M6)
=====================================  =================  =================  =================

Noticed
-------

* Whenever the flow's bus stage routed a bus net again after detailed
  routing (FLW-0997 above 0: three nets in J3, one in J5 and J6), the stage
  ended with unrouted nets, which stops the flow. In J5's log the detailed
  router's violations grew from about 130 to over 3,000 over its iterations
  of that route. Release 1.5.1's
  layouts never reach that case (0 nets in R15 and R17), so any change that
  leaves a bus net off its layers after routing stops there.
* The scratch builds were made from copies of Release 1.5.1's stages; each
  run is the flow's make with the flow files changed as described, and the
  changed files are not in the repository.
