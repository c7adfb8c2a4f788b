H1 to H7: timing models that chip integration can close on
===========================================================

Release 1.0 handed over Liberty models of both partitions and the top, but
``make boundary-timing`` allowed the partitions' models to read up to 53 ps
less setup slack than flat timing at SS and up to 53 ps more hold slack. In
run R1 the extremes were -47.3 ps of setup at ``u_slice3/result_out_kind`` and
+36.5 ps of hold on the same pin group. The plan blamed three terms of the
model writer: derated arcs derated again by the user, early arcs too close to
the late ones, and lumped loads at the pins. The top's own model was compared
with nothing. Runs H1 to H5 re-read the layouts of R1 and R2, H6 those of
R8 and C16 with the designed clock tree, and H7 those of R9; no layout changed.

Cause: the flat reference, not the models
------------------------------------------

We traced the two extreme paths in both analyses. At the slice's
``result_out_kind`` output the model put the driver ``output641`` under a
19.69 fF load, while flat timing put it under 10.46 fF. The joined SPEF held
all 19.94 fF of the net, but ``scripts/flat_spef.py`` left the partition's
inner nodes under the partition's net name (``u_slice0/result_out_kind:7``),
which names no net of the flat design, and the timer dropped every coupling
capacitance that touched them::

    Net u_slice0/result_out_kind
     Pin capacitance: 0.59-0.80
     Wire capacitance: 9.87          (9.87 fF ground, 10.07 fF coupling in the file)

The merge now renames a port net's inner nodes to new nodes of the top's net.
Flat timing then read the full 19.94 fF, and the models that R1 had judged
off by 35 to 47 ps agreed per pin group within -5.4 to +2.5 ps (H1). The same
fault touched every check that joins the levels' parasitics: flat timing, the
clock report and the boundary comparison. The clock report on R2's sign-off
parasitics moved from 417.6-466.3 ps of insertion and 32.3 ps of skew at SS to
420.0-466.3 ps and 30.1 ps (H1).

The three terms, one by one
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - Term
     - What the model holds (slice, SS)
     - R1
     - H1
     - H4
   * - derate in the arcs
     - The late clock-to-output arc equals the partition's underated arrival
       (390.9 ps at ``result_out_kind``). Models written with and without the
       derates are the same byte for byte, so the user's derate applies once.
     - -47.3 setup at ``u_slice3/result_out_kind``
     - -3.2
     - -3.0
   * - early arcs
     - The early arc equals the partition's own early arrival (365.5 against
       365.7 ps), in a second timing group that the timer takes as the early
       one.
     - +34.9 hold at ``u_slice1/result_in_kind``
     - +1.8
     - +1.5
   * - lumped loads
     - Output: the table starts at the inner wire and gives the partition's
       arrival within 0.1 ps. Input: the inner wire, lumped at the pin, slows
       the top's driver in early analysis.
     - not read per pin
     - +8.2 hold at ``u_slice1/spec_in_data[36]``
     - -13.0

The first two terms were not in the models. The plan had derived them from
the faulty flat figures, and no change was made for them. The third remained
at inputs with a long wire inside the partition: twelve slice inputs have more
than 3 fF of inner wire, ``spec_in_data[36]`` 17.2 fF behind a 0.3 fF pin. In
flat timing the top's driver sees the far part of that wire through its
resistance. In the model the whole wire hangs on the driver, so the early
arrival at the pin comes late and hold reads optimistic, by up to +8.8 ps.

The extraction under the models
-------------------------------

The hand-off SPEF and the models were built on the router's own extraction.
Compared net by net with the sign-off's parasitics of the same routed slice,
it gave 11% more wire capacitance (median ratio 0.891). The hand-off now
extracts each level from its DEF with OpenROAD, the rules of the kit and the
cut resistances that sign-off sets, and the files equal R2's sign-off
parasitics net for net at every level. On these (H2) the pins read -14.8 to
+8.8 ps.

Attempts on the receiving pin
-----------------------------

A Liberty pin has one capacitance for each of the early and the late
analysis, so we kept the whole wire for the late one and tried shares of it
for the early one (``scripts/model_loads.py``):

=====  =====================================  =================  =================  ============
Run    Early capacitance of an input          SS hold, all pins  FF hold, all pins  Result
=====  =====================================  =================  =================  ============
H2     receiving pins and the whole wire      -14.8 to +8.8      -8.7 to +6.4       fails, +8.8
H3     receiving pins alone                   -39.8 to +4.5      -17.5 to +3.2      fails, -39.8
H4     receiving pins and half the wire       -15.5 to +4.5      -9.1 to +3.2       passes
=====  =====================================  =================  =================  ============

Setup is read with the whole wire in all three and stays within -11.9 to
+2.2 ps. H4 is kept. The share is calibrated on this layout's inputs and the
top's drivers of them (BUFx2 to BUFx8); a chip that drives such a pin from a
much weaker or stronger cell will see the early capacitance differ by a few
femtofarads.

Both failing runs are ``make boundary-timing`` on models that are off by more
than its bounds, one optimistic and one pessimistic, so the check was seen to
fail both ways.

The top's model
---------------

``make top-model`` times the top's model in a wrapper with the top's own
constraints, the reference register's early and late arrival added to the
port budgets, and compares each port's worst setup and hold slack with the
routed top and its partitions (H5, all corners and modes):

=======  ======  ===============  ===============
Corner   Check   Model less top   Port at the edge
=======  ======  ===============  ===============
slow     setup   -4.1 to +0.5     ``in_data[49]``
slow     hold    -11.6 to +0.4    ``out_data[57]``
typical  setup   -4.1 to +0.4     ``in_data[55]``
typical  hold    -5.3 to +0.4     ``out_data[65]``
fast     setup   -3.9 to +0.4     ``in_data[55]``
fast     hold    -3.2 to +0.3     ``out_data[40]``
=======  ======  ===============  ===============

The model's clock tree paths, at the clock pin's slew in the wrapper and with
the pin's own arrival added, give 407.2 to 466.8 ps at SS, against 406.8 to
466.3 ps of earliest early and latest late arrival on the routed top and
420.0 to 466.3 ps in the clock report. The clock report's lowest figure is a
late arrival, 12 ps above the same register's early one. With the slow model
given as the fast one, the check failed on 1,236 items (fast setup down to
-1204.8 ps, fast hold up to +291.8 ps).

Reproducible views
------------------

The stream writer stamped every library and cell of a GDS with the time of
the run, so no two builds gave the same GDS, and a rebuilt partition needed
its sign-off again. ``scripts/gds_stamps.py`` now clears the dates after each
level's GDS is written (it was seen to fail on a file that is no GDS), and the
hand-off SPEF is written without its date. R1's and R2's GDS, with their dates
cleared, were already identical at every level. R3 and R4 then built commit
a9ba2e4 from two clean checkouts with empty build folders, side by side, and
gave the same bytes in all 34 files:

=================================================  ================
File in the build folder                           SHA-256, first 16
=================================================  ================
``gadolinite/6_final.gds``                         390534667d33bec3
``gadolinite_gradient/6_final.gds``                e5c78214f03c0998
``gadolinite_slice/6_final.gds``                   7ebbac0235c1a802
``handoff/gds/gadolinite.gds``                     390534667d33bec3
``handoff/lef/gadolinite.lef``                     3da2232838eee2d0
``handoff/lef/gadolinite_gradient.lef``            d3409ea1cb2e0c25
``handoff/lef/gadolinite_slice.lef``               d79c1ca1175dafad
``handoff/lib/gadolinite_fast.lib``                61c3feed818fb558
``handoff/lib/gadolinite_gradient_fast.lib``       1f9ace386c02a392
``handoff/lib/gadolinite_gradient_slow.lib``       09ce27ab486056bf
``handoff/lib/gadolinite_gradient_typical.lib``    57cb84ea20fc305c
``handoff/lib/gadolinite_slice_fast.lib``          28db65ede1edce76
``handoff/lib/gadolinite_slice_slow.lib``          7770fff08430bfad
``handoff/lib/gadolinite_slice_typical.lib``       d51b558cdf3fffd7
``handoff/lib/gadolinite_slow.lib``                3a68b7bd42da1b63
``handoff/lib/gadolinite_typical.lib``             f597d55b913390c9
``handoff/netlist/gadolinite.v``                   7c9ee0b388f0d4d2
``handoff/netlist/gadolinite_gradient.v``          05042e391966fa2f
``handoff/netlist/gadolinite_slice.v``             ce000e129a97c58c
``handoff/sdc/gadolinite_func.sdc``                18e9be729f5ae8ec
``handoff/sdc/gadolinite_gradient_func.sdc``       dac6350a17770a8e
``handoff/sdc/gadolinite_gradient_shift.sdc``      58f2a231ce5f84e2
``handoff/sdc/gadolinite_shift.sdc``               2575079038d0dda7
``handoff/sdc/gadolinite_slice_func.sdc``          9eb93f364605d50d
``handoff/sdc/gadolinite_slice_shift.sdc``         a6d8af9b24e51985
``handoff/spef/gadolinite_fast.spef``              a0d190829cd4ab07
``handoff/spef/gadolinite_gradient_fast.spef``     c8b2b2e85b731995
``handoff/spef/gadolinite_gradient_slow.spef``     c8b2b2e85b731995
``handoff/spef/gadolinite_gradient_typical.spef``  c8b2b2e85b731995
``handoff/spef/gadolinite_slice_fast.spef``        20009a679f1aafd6
``handoff/spef/gadolinite_slice_slow.spef``        20009a679f1aafd6
``handoff/spef/gadolinite_slice_typical.spef``     20009a679f1aafd6
``handoff/spef/gadolinite_slow.spef``              a0d190829cd4ab07
``handoff/spef/gadolinite_typical.spef``           a0d190829cd4ab07
=================================================  ================

Release run R3
--------------

R3 ran ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff``, ``make
boundary-timing`` and ``make top-model`` at commit a9ba2e4 in 67 minutes.
Lines from its log::

    SIGNOFF PASS gadolinite_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite_gradient: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gadolinite: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    func   slow           30.8       0.0       18.9       0.0      (flat timing: setup, TNS, hold, TNS)
    func   fast           88.2       0.0        5.5       0.0
    func   slow      22098     420.0-466.3       30.1  284524         30.1   3210       68.1       53.9
    func   slow    hold    3548    -15.5     +4.5   -20 to  +5 ps  u_slice3/result_out_data[71]
    func   slow     hold    314    -11.6     +0.4   -20 to  +5 ps  out_data[57]
    boundary timing passed: every partition pin's worst setup and hold slack on the models is within 5 ps above and 20 ps below flat timing
    top model passed: every port's setup and hold slack in the context lies within 5 ps above and 20 ps below the routed top's, ...

Flat hold at FF moved from +4.7 ps in R1 to +5.5 ps at the same input
(``in_first``), because the mended parasitics move the mean over every
register that flat timing counts the budgets from.

H6: the clock pin's capacitance
-------------------------------

With the designed clock tree, ``make boundary-timing`` failed in run R8. At SS
the models read setup 5.5 to 5.9 ps above flat timing at every slice input
driven by a register of the top (the ``inc_data``, ``rst_n`` and scan inputs
of every slice, slice 0's ``cfg_in`` and ``spec_in``), and hold up to 8.2 ps
above at the launches through the same clock pin, over the 5 ps bound. Inputs
from slice to slice agreed within 1 ps. So the models put a slice's registers
about 5 ps later behind its clock pin than flat timing does, while the launch
and capture through two slices cancelled.

Term by term on ``u_slice1/inc_data[0]`` (func, SS, setup):

=============================================  ========  ==========  ========
Term (ps)                                      Flat      R8 model    H6 model
=============================================  ========  ==========  ========
node buffer ``clock_node_u_slice1``, A to Y    34.24     39.71       36.87
slew at the slice's clock pin                  40.37     40.26       32.48
pin to the capturing register's requirement    46.19     46.31       43.74
slack                                          525.70    531.35      525.93
=============================================  ========  ==========  ========

Everything after the node buffer agrees within 0.12 ps, and the derates and
the reconvergence credit (11.71 ps, at a common point in the trunk) are the
same in both. The difference is the node buffer's load. The model declared
the clock pin as 26.3 fF early and 27.2 fF late, the region roots' pins and
all 23.5 fF of the wire inside, lumped at the pin. In flat timing the buffer
sees that wire through its resistance, as 11.9 fF of effective load against
23.0 fF in the model. An input transition or a load on ``clk`` in the view's
constraints left the model unchanged.

``scripts/model_loads.py`` now gives the clock pin 0.7 of its inner wire,
early and late. A smaller share speeds the node buffer further but lowers the
slew at which the model's arcs are read, which moves them the other way. Read
over R8's layouts, shares of 0.5 to 0.9 gave:

=====  ===================  ===================  ==================
Share  SS setup, all pins   SS hold, all pins    Rows outside
=====  ===================  ===================  ==================
0.5    -15.5 to +5.6        -19.1 to +3.9        1
0.6    -15.7 to +3.9        -19.2 to +3.4        0
0.7    -15.9 to +2.4        -19.4 to +3.2        0
0.8    -15.9 to +2.4        -21.1 to +4.7        1
0.9    -16.2 to +4.1        -23.1 to +6.4        34
=====  ===================  ===================  ==================

Giving the clock pin the inputs' early share alone, with the whole wire kept
late, mended the top's inputs but failed the slice-to-slice paths on the
pessimistic side (setup -25.3 ps, hold -29.0 ps). With 0.7 on the layouts of
run C16 the check passes (``make boundary-timing``)::

    func   slow    setup   3548    -16.0     +1.3   -20 to  +5 ps  u_gradient/inc3_data[114]
    func   slow    hold    3548    -19.4     +3.2   -20 to  +5 ps  u_slice3/spec_in_data[84]
    func   fast    setup   3548     -5.9     +1.1   -20 to  +5 ps  u_gradient/scan_out[2]
    func   fast    hold    3548     -7.6     +2.2   -20 to  +5 ps  u_slice3/result_in_data[88]

The worst pessimistic row, a hold between slices at -19.4 ps, was -19.7 ps in
R8 already and does not come from the clock pin. Its cause was not traced.
The layouts' own views, which the top's flow reads, keep the whole wire, so
the layouts did not change. The top's model loses 0.13 fF on its clock pin and
``make top-model`` still passes.

H7: the clock pin's share against its driver
--------------------------------------------

H6 fitted the clock pin's share of 0.7 on the top's BUFx12 node buffers alone.
H7 re-read the layouts and views of run R9 to find out whether the share
follows from the wire's RC and the driver, and whether it holds for other
drivers. No layout and no view changed.

We first derived the share. The top's wire from each node buffer was joined
to the partition's inner clock wire, from ``clk`` to its four region roots,
with the roots' pin capacitance at their nodes. The first three moments of the
admittance at the buffer's output give a pi model, which came out as the
timer's own (1.65 fF, 0.771 kOhm and 25.99 fF at ``u_slice0``, SS). The
effective capacitance was then iterated against the buffer's slew table. The
buffer drives a ramp with the table's slew at the present value, and the
effective capacitance draws the same charge as the pi load up to the ramp's
50% point. The share is that capacitance less the top's wire and the roots'
pins, over the inner wire. We also read the effective capacitance that the
timer itself finds in flat timing (``report_dcalc``). Ranges cover the four
slices and both edges:

=========  ======  ===============  ================  ==============  =====  ===============  ============
Partition  Corner  Inner wire (fF)  Roots' pins (fF)  Ramp Ceff (fF)  Share  Timer Ceff (fF)  Share
=========  ======  ===============  ================  ==============  =====  ===============  ============
slice      SS      23.53            3.63              7.6 to 7.9      0.15   11.6 to 12.3     0.32 to 0.35
slice      TT      23.53            3.90              5.7 to 5.9      0.06   9.0 to 9.4       0.20 to 0.22
slice      FF      23.53            4.32              4.9 to 5.1      0.01   7.7 to 8.0       0.12 to 0.13
gradient   SS      16.54            2.40              7.4             0.28   10.4 to 10.6     0.46 to 0.47
gradient   TT      16.54            2.55              5.6             0.16   8.2 to 8.3       0.32
gradient   FF      16.54            2.78              4.7             0.09   7.0 to 7.1       0.23
=========  ======  ===============  ================  ==============  =====  ===============  ============

Both derivations stay far below 0.7 and fall from SS to FF. The effective
capacitance sets only the node buffer's delay. In the model the same lumped
capacitance also sets the slew at the clock pin, at which the model's clock
arcs are read, and flat timing passes a slower waveform into the inner wire
than a lumped load of equal delay gives. At ``u_slice1`` (SS, rising edge):

==========================================  =====  ===============
Term                                        Flat   Model, 0.7 (R9)
==========================================  =====  ===============
load at the node buffer (effective, fF)     12.27  18.25
node buffer delay, A to Y (ps)              36.19  39.29
slew leaving the node buffer (ps)           41.36  32.26
==========================================  =====  ===============

The slice model's latest clock tree path grows by 0.22 ps for each ps of slew
at its pin between 20 and 40 ps. With 0.7 the node buffer is 3.1 ps slow and
the arcs read about 2 ps early, so the two nearly cancel. With the timer's own
effective capacitance as the share (0.34 for the slices and 0.46 for the
gradient at SS, 0.13 and 0.23 at FF), ``scripts/boundary_timing.py`` failed on
2,886 rows. The slices' clock then arrives early in the model, and hold at
their inputs reads up to 7.2 ps and setup at their outputs up to 7.3 ps above
flat timing. The ramp shares are lower still and were not run. One lumped
capacitance can't match both the delay and the slew, so the share stays a
calibration and ``scripts/model_loads.py`` keeps 0.7.

Other drivers
~~~~~~~~~~~~~

The boundary check now takes ``--clock-driver CELL``, which replaces the top's
driver of every partition clock pin by that cell in both analyses, on the
routed wires. With the models of R9 unchanged:

=============  ==============  ==============  =============  =============  ============  ===============
Clock pin      SS setup        SS hold         FF setup       FF hold        Rows outside  Flat slack
driver                                                                                     moved at SS
=============  ==============  ==============  =============  =============  ============  ===============
BUFx4          -15.6 to +6.6   -18.8 to +6.1   -6.1 to +1.6   -7.6 to +2.2   1,345         -31.5 to +28.1
BUFx6f         -16.0 to +2.5   -19.3 to +3.1   -6.0 to +1.0   -7.7 to +2.2   0             -4.1 to +3.5
BUFx12 (R9)    -16.0 to +1.3   -19.4 to +3.2   -5.9 to +1.1   -7.6 to +2.2   0             0
BUFx24         -15.8 to +0.7   -19.3 to +3.2   -5.8 to +1.2   -7.5 to +2.2   0             -3.9 to +3.9
=============  ==============  ==============  =============  =============  ============  ===============

The figures are the model's slack less flat timing in ps, over every partition
pin, in the functional mode. The scan shift mode gave the same ranges, and the
rows outside the bound are counted in both modes. At half and at twice the
node buffer's size the bound holds at both corners. Flat timing moved by up to
4.1 ps, and the difference to it by at most 1.8 ps. With BUFx4, a third of the
node buffer, flat slack moved by up to 31.5 ps at SS and the gradient's model
fell behind. Hold at its inputs read up to 6.1 ps and setup at its outputs up
to 6.6 ps above flat timing, so its clock arrives early in the model, and two
slice scan outputs were just outside as well. Lines from the BUFx4 run::

    func   slow    setup   3548    -15.6     +6.6   -20 to  +5 ps  u_gradient/scan_out[0]
    func   slow    hold    3548    -18.8     +6.1   -20 to  +5 ps  u_gradient/err_half
    FAIL: func/slow u_gradient/err_data[2] (input) hold: model 118.8 ps, flat 113.2 ps, difference +5.7 ps outside -20 to +5 ps

A weak driver sees less of the wire behind its resistance, so it would need a
larger share. The ramp derivation moves the same way but stays far from 0.7,
with a slice's share at SS rising from 0.15 to 0.24 for a BUFx6f and falling
to 0.12 for a BUFx24. BUFx4 passed at FF. We keep 0.7 for drivers from BUFx6f
to BUFx24 at the node buffers' place, 2 um from the pin.

``scripts/boundary_timing.py`` and its Tcl script now take the clock pin
driver, and the hand-off rules say how to pass it. No model, view or layout
changed. ``make boundary-timing`` with the BUFx12 node buffers and ``make
top-model`` were run again on R9's views and gave R9's figures (the ports'
setup -6.5 to +0.4 ps and hold -9.9 to -0.0 ps at SS).

We did not check the typical corner at the boundary (as before), other
drivers than these four, a driver farther from the pin than the node buffers'
2 um, or any reference below the timer's own delay calculation, such as a
circuit simulation of the node buffer on the extracted wire.

Left open and unchecked
-----------------------

* The boundary comparison runs at the slow and fast corners only. The typical
  models are written and checked by ``make top-model`` for the top alone.
* The early capacitance share and the clock pin's share are calibrations on
  this layout, not derivations. The clock pin's share holds for drivers from
  BUFx6f to BUFx24 at the node buffers' place (H7). A chip that drives a
  partition's clock pin through a much longer wire or a weaker cell would see
  the clock pin's arcs move by a few picoseconds.
* The models carry no power and no noise data, and the fakeram timing under
  them is the kit's single typical view (an estimate).
