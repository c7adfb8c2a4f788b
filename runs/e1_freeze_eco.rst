E1: the FREEZE register as a functional ECO on the routed top
==============================================================

Release 1.2 adds register ``FREEZE`` (address 0x06) to the top's
configuration unit and gates the gradient pass start with it. Release 1.1's
RTL and scripts stay as they are. The RTL change is the patch
``eco/freeze.patch``, and ``eco/freeze.tcl`` makes the same change in Release
1.1's routed top, whose database the 1.1 scripts rebuild byte for byte (runs
R3 and R4). E1 ran the script on that database in the working build and signed
off the changed top under ``signoff/gadolinite_freeze.toml`` with
``--record``. The layout step took 23 s on six threads, and the sign-off 24
minutes.

The change
----------

The patch keeps the pass start's short path. The scheduler already prepared
its bin 0 flags a cycle ahead from the next cycle's register values, so the
next FREEZE value turns a due half's flag into an overdue one, and the half is
emptied at bin 0 instead of starting a pass. The flags had 250 ps of setup
slack in Release 1.1, so one gate in front of each costs nothing that matters.

The script found every object by query and wrote what it did to
``reports/asap7/gadolinite/freeze/eco.rpt``::

    unloaded buffers before: 51
    unloaded buffers after: 0
    reset copy: net462, active high, 4.887 um from the sibling register
    scan chain: u_config_unit.delay[0]$_SDFF_PP0_ -> u_config_unit.freeze$_SDFF_PP0_
      -> u_pass_scheduler.pass_second$_SDFFE_PP0P_
    placed u_config_unit.freeze$_SDFF_PP0_      SDFHx1_ASAP7_75t_L     at 119.826  78.570
    fillers under new cells: 33
    nets touched: 96
    max slack   360.2 ps at u_pass_scheduler.due[0]$_DFF_P_/D
    min slack    15.7 ps at u_pass_scheduler.pass_second$_SDFFE_PP0P_/SI

The 18 gates went to the middle of the cells that they connect, legalized into
the sites of 33 fillers and decaps. The rest of the fill stood where it was,
and 154 new fill cells closed the gaps beside the new cells. The global router
rerouted the 96 unrouted nets incrementally, and the detailed router left 11
violations after its first pass and none after its second. The touched
endpoints met setup by 360 ps or more and hold by 15.7 ps or more at either
corner on extracted wires, and no slew, capacitance or fanout limit was
broken, so nothing was repaired. The stage's own check was seen to fail once:
started from the same database with the clock cut to 600 ps, it stopped with
``FLW-0974 The change misses timing at 4 endpoints`` (the due and overdue
flags at -39.8 to -36.8 ps) and wrote no database.

Against the plan
----------------

The plan counted the change from the patch before it was laid out. The
sign-off command's ``frozen`` check measured:

================  =========  ========  =====
Figure            Predicted  Measured  Goal
================  =========  ========  =====
cells added       19         19        38
cells removed     51         51        51
cells moved       0          0         0
nets rerouted     96         110       192
================  =========  ========  =====

The 14 nets above the prediction were not unrouted by the script. The
detailed router rerouted them as neighbours of the new wires, among them the
clock net ``clknet_9_2__f_clk`` and ``scan_out[23]``. We found them by
comparing every net's wires in the two DEFs, which gave the same 110.

Sign-off
--------

Lines from the run::

    PASS  frozen       6 of 6 items passed, 92 s
            note: placement: frozen.except allows 51 changes
    PASS  goals        8 of 8 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 330 s
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS gadolinite_freeze: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS is +63.7 ps and hold at FF +10.9 ps, against +63.7 and +10.8 ps
for Release 1.1's top. The ECO's own checks on the working build also passed:
scan shift through all 24 chains (chain 21 now has 925 flops and an inverted
output), the four-state runs of the patched RTL and of the changed netlists,
the bus plan, the SLVT share (2.6%), the flat cell count, the bump feed
points, the hand-off views and the boundary timing (-15.5 to +4.5 ps, as in
R3). The release run R5 repeated all of them from a clean checkout.

What failed on the way
----------------------

* The first attempt restored only the ``FILLER`` cells, not the decaps, so
  the fill step placed 148,841 new fill cells. The script now keeps every
  fill master of the platform's list and names the new ones ``ECO_FILLER_``.
* Its netlist gave one net the name of the gate that drives it, which the
  sign-off command's netlist reader refused (``structure``). New nets now end
  in ``_output``.
* The first sign-off ran before the removed buffers were listed under
  ``[frozen] except`` (``placement``: 51 changes), named the power workload by
  its plusargs instead of the run name that the command gives it (``power``
  and ``ir``), and had no record row (``record``). All three were mended in
  the configuration, and E1 wrote the record.

The removed buffers
-------------------

Slice 3 is the last slice in the chains, so its ``spec_out`` and ``cfg_out``
pins are read by nothing. The router's repair had still buffered 50
``spec_out_data`` bits and one ``cfg_out_data`` bit into buffers without a
load (``wire12805`` and ``wire12861`` to ``wire12910``). The script removes
them as a step of its own, and fails if such a buffer is found anywhere else.
The slice pins keep their nets with no load, as in the synthesized netlist.
