P2: placed timing within target at every level
==============================================

Changes after P1, each aimed at a path of P1 or of an intermediate run:

* Slice chain budgets: the launching slice gets 520 ps inside (register and
  feedthrough), the capturing slice 110 ps (pin buffer and register), with
  320 ps left for the top's repeaters and skew.
* Pass scheduler: the due and overdue flags are formed for D = 2, 3 and 4 from
  registered state, and the next D only selects (synthesis estimate -18 ps to
  +76 ps on that path).
* Synthesis keeps 8% (was 5%) on paths between registers. The slice's update
  add had met placement by 0.6 ps.
* An intermediate run put the slice at -26.5 ps on the lanes' 10 x 8
  multipliers, whose sample bits fanned out to 25 loads. Each sample is now
  held twice, one copy for the two multipliers of each coefficient part.
* That run then showed -61.8 ps from ``spec_valid_q`` to the write-data
  registers of a coefficient macro: the late request was the load enable of
  136 registers. The SRAM wrappers now keep their address, data and read
  registers behind clock gates, so the request drives one gate.
* The top's intermediate run read -220.9 ps from the error port registers,
  which stood at the gradient, through the pass scheduler, which stands with
  the input decode, and back. The error pins moved east of the delay line,
  and the station to the gradient carries the long haul (+52.5 ps).
* ``rst_n`` to ``in_ready`` read -180.1 ps, because the same gate fed both
  port registers, one of them 430 um away. The port registers now take their
  own copies of the ready flag, and the gate drives the pin alone (+36.7 ps).
* In the layout session only, paths from ``scan_en`` get the shift period for
  setup and keep their hold check.

================  ===============  ===============
Level             P1 setup (ps)    P2 setup (ps)
================  ===============  ===============
slice             -54.1            -3.7
gradient          +15.9            +56.7
top               -43.4            +46.2
================  ===============  ===============

The slice's worst path in P2 is a lane multiplier (-3.7 ps), within the 50 ps
that this stage allows. Hold reads -11.8 to -12.3 ps before any clock tree and
is left to hold repair. Global route with congestion allowed overflows on 17
gcell edges in the slice, 3 in the gradient and 4 at the top.

What ran with P2: ``make synth``, ``place-LEVEL``, ``timing-LEVEL``,
``check-floorplan-LEVEL`` (all passed), ``equiv-placed-gadolinite_slice``
(equivalent; the same job reported not equivalent on a copy with one AND
swapped for an OR), ``early`` on every level (lock, placement, exceptions,
constrained and sdc passed; verdict partial as always for an early run), and
the bench (12 of 12). Not run: clock tree, routing, sign-off timing with
parasitics.
