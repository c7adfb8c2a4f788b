D1: Downsizing after routing
============================

Release 1.4 leaves every logic cell at the drive and threshold that repair gave
it, although most paths of the partitions have far more setup slack at SS than
a later metal-only change needs. D1 adds a stage on each level's routed
database (``flow/common/downsize.tcl``, plan section Downsizing) that moves
cells with more than 66 ps at SS to a higher threshold, and measures what that
and smaller drives save. It started from the Release 1.4 build and ran with
three threads.

First trials
------------

The first version checked each swap only at the cell's own output and at the
drivers of its inputs. On the slice it broke the endpoint rule at 127
endpoints under the margin, by 0.1 to 0.4 ps (all threshold swaps, no
routing)::

    result_data_q[0]$_DFF_P_/D 9.7 ps, before 10.1 ps
    result_data_q[9]$_DFF_P_/D 10.5 ps, before 10.6 ps

The port path into ``result_data_q[0]`` had no changed cell. Its last gate, an
AO332, merges a side input from a swapped cell, and the timer carries the
worst input slew to the output, so the slew at the register rose from 26.2 to
29.0 ps and its setup time by 0.4 ps. The stage now also checks the cells that
a swap drives, and after all swaps it reverts the swaps in the fan-in of every
endpoint that still breaks the rule (47 on the slice). Holding back the whole
fan-in of the 459 endpoints under the margin in advance also passed, but it
kept 493 swaps instead of 1,735.

Threshold swaps against resizing
--------------------------------

With ``DOWNSIZE_SIZES=1`` the slice took 321 smaller drives (BUFx4 to BUFx2
and INVx2 to INVx1 most often), and their 620 nets were routed again with no
routing violation. The stage then failed::

    [ERROR FLW-1141] Setup at SS fell at 185 endpoints, to 7.5 ps at worst (before 7.7 ps)
      result_data_q[9]$_DFF_P_/D 8.8 ps, at least 10.6 ps

The lost endpoints are the west port paths, whose cells the stage does not
touch, so the new wiring moved them. We built that layout to GDS anyway to
read its power. Power is sign-off's power check at typical on the workload
(``build/so_power_slice_before``, ``so_power_slice_vt``,
``so_power_slice_size``), and the logic lines sum its instance table over
cells other than flops, clock gates, clock cells and macros.

====================  =========  ============  ==============
Slice                 Release    Threshold     Threshold and
                      1.4        only          resizing
====================  =========  ============  ==============
Cells changed         0          1,735         1,251
Nets routed again     0          0             620
Power (mW)            39.240     39.195        39.200
Logic cells (mW)      5.148      5.103         5.109
Logic leakage (uW)    24.7       21.9          23.4
Setup at SS rule      met        met           185 endpoints
====================  =========  ============  ==============

Resizing saved nothing more, because its reverts took back threshold swaps,
and it costs a route. The stage therefore swaps thresholds only. The saving is
internal power of the logic more than leakage, which at typical is a few uW.

Results
-------

Each level was built again through the stage with threshold swaps only. The
partitions' timing views changed, so the top was laid out again from
synthesis on them (at three threads, so not the same route as Release 1.4's),
and the FREEZE and ERRDROP ECOs followed by make's rules. Slack is the stage's
own, on the flow's extraction with one corner a session:

==============================  ===========  ===========  =========
Figure                          Slice        Gradient     Top
==============================  ===========  ===========  =========
Setup at SS before (ps)         +7.7         +32.1        +7.1
Setup at SS after (ps)          +7.7         +32.6        +7.1
Hold at FF before and after     +6.6         +13.0        -14.7
(ps)
Endpoints under 66 ps           459          187          2
Cells held                      5,528        3,461        13,367
Candidates                      3,755        2,227        446
LVT to RVT                      1,452        768          318
SLVT to RVT                     123          76           127
SLVT to LVT                     160          96           1
SLVT share                      9.3% to      8.7% to      2.7% to
                                8.2%         7.4%         1.9%
Power (mW)                      39.240 to    19.042 to    not run
                                39.195       19.015
==============================  ===========  ===========  =========

Sign-off's slack, electrical and DRC checks passed on both downsized
partitions (``build/so_d1_slice``, ``build/so_d1_gradient``), with the slice at
+4.7 ps of setup at SS and +5.1 ps of hold at FF, as in R11, and the gradient
at +38.3 and +12.9 ps (R11: +37.7 and +12.9)::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  drc          3 of 3 items passed, 641 s
    figures: period_ns=1 setup_slack_ns=0.004708 hold_slack_ns=0.005097

The top's setup and hold figures are the flow's own port constraints on
``in_ready`` (from ``rst_n`` for hold), which sign-off replaces by its port
budgets. The stage allows that hold miss because it was there before, at the
same slack.

Both ECOs ran on the downsized top. FREEZE touched 45 nets. ERRDROP took 32
spares in 11 clusters and touched 69 nets, with no shape changed from V6 up.
Flat timing on the new layouts gave +33.5 ps of setup and +12.9 ps of hold,
as in R11.

ERRDROP's path on the new base
------------------------------

The ERRDROP stage reported +230.6 ps of setup at ``errdrop[7]``. Read with the
final report's parasitics in an SS session, the worst path into the counter
has +60.2 ps. It starts at ``u_input_port.error_valid``, runs through nine
cells that the stage had moved to RVT, and spends 111 ps in its two spares
and their wires (``spare_8_nor2_2`` 36.7 ps, ``spare_7_nor2_3`` 68.4 ps). The
same reading of Release 1.4's ERRDROP top gives +39.7 ps, with 140 ps in
``spare_15_nor2_1`` and ``spare_4_nor2_2``. The 33 ps a connection of the
spare plan is therefore well under what a spare NOR2 costs with its wires at
SS, and the 66 ps margin does not by itself leave room for a change like
ERRDROP.

Checks of the stage
-------------------

* ``FLW-1141`` (setup) stopped the first trials and the resizing trial above.
* ``FLW-1142`` (hold) stopped the first build of the top, whose flow
  constraints already gave ``in_ready`` -14.7 ps of hold at FF before the
  stage. The rule now allows a hold miss that stood before at the same slack.
* ``FLW-1143`` (electrical) stopped a run on a scratch copy of the slice whose
  constraints had a 40 ps slew limit added: 62 new violations were left after
  261 swaps went back, because a slower slew can also break the limit one cell
  further on.
* ``FLW-1140`` (routing violations after the reroute) was not seen to fail.

Flat timing now lists every driver read without parasitics and fails on one
with a load. With one net's block deleted from a scratch copy of the slice's
SPEF it failed at every mode and corner::

    FAIL: func/slow: 4 drivers with loads have no parasitics, such as u_slice0/_12320_/Y

On the downsized layouts it read 3,995 such drivers, 3,658 open outputs of
spare cells and 337 open outputs of other cells (223 slice output buffers
whose top nets were taken out, unused full-adder and SRAM outputs), and none
with a load.

Not checked
-----------

* No full sign-off ran at any level, and none on the tops. Equivalence, LVS,
  routing and antennas were not read again after the swaps, which keep every
  cell's function, footprint and pins.
* The top's power was not read, since sign-off is not run on the top
  configurations here.
* The partitions' views changed, and the boundary timing, top model, clock
  report, bus plan and hand-off checks were not run again.
* The stage times setup at SS and hold at FF only, and it does not check
  setup at FF or hold at SS.
* The resizing trial's route was judged by the router's own violation report
  alone, with no check for open nets.
