B2: bus cells placed after every repair
=======================================

Release 1.4 failed ``make bus-plan`` on one net of the error bus. The run is
named B2, since B1 is the rebuild of Release 1.2. It laid out the top again
in the working build with Release 1.4's partitions, which make did not redo,
and the FREEZE and ERRDROP tops followed from the ECO rules. Every layout ran
on 3 threads.

Cause
-----

The check read, on run S4's layout and on R11's::

    error                  wire layers                           M4/M5  M2 0%, M3 1%, M4 75%, M5 24%, M6 0%
    FAIL: error: hauls off M4 and M5: 154 um on M3; worst nets _10783_ (154 um)

The net joins the inverter ``_15646_`` to the data pin of the error port's
valid register, 15.4 um to the north, in one straight piece on M3. Two
faults met there:

* The flow's bus table matched the station registers
  ``u_input_port.error_(valid|first)`` only with ``[`` or the end of the name
  after the field. Synthesis names them ``error_valid$_SDFF_PP0_``, so their
  nets were never held to M4 and M5. The source registers of the spectra,
  configuration and feed control words had the same fault, and the fix adds
  12 nets to the buses at the floorplan (3 spectra, 1 configuration, 3 feed
  and 5 error nets).
* Nothing placed the cells on a bus after the repairs. The inverter stayed
  where placement had left it, and the router took a net of 8 to 16 um
  wholly below the bus's layers as pin access. Runs S2 and S3 missed the
  check on a repair buffer in front of an increment station in the same way
  (8 um on M2), and ``pin_registers.tcl``, which runs before repair, finds
  nothing for an input port.

Fix
---

The register patterns also accept ``$`` after the field. After each stage
that adds or moves cells, the top finds its bus nets again and gives the new
ones their range, then moves every repeater that stands 6 to 20 um from the
register, partition pin or port that ends its hop to that end
(``flow/gadolinite/bus_cells.tcl``). The stages are the repair after
placement, detailed placement, the repair after the clock tree, the repair
at global routing and the repair on extracted wires after detailed routing.
The flow stops with FLW-994 where a repeater stays off its place, and after
detailed routing with FLW-996 where a piece of bus wire over 7.3 um runs off
its layers outside the pin bands, as ``make bus-plan`` counts it. Hold
buffers on a bus are placed beside the register that they pad like any other
repeater, so no hold repair is left along a hop.

Five trials stopped before the layout that passed:

* With the flag registers' nets held from the floorplan on, global placement
  left a delay-line input register 38.1 um from the nearest spare cluster
  (FLW-1028). The same floorplan without bus ranges placed it at 25.1 um, so
  the ranges are now set after global placement.
* After the repair after placement, two cells counted as off their place
  because their registers still stood over slice 3, where global placement
  leaves them until legalization. Places are judged from detailed placement
  on.
* At global routing, with the port registers of the error and result buses
  drawn to their pins as well, 694 cells were off their place after
  legalization, output port registers up to 61.5 um from their pins. The
  legalizer had pushed the cells of the east strip along it to make room, so
  the moved cells are now legalized with every other cell held.
* Five load buffers at the gradient's north pins found no free site within
  6 um (7.0 um at worst). Their distance is now measured from the pin to the
  edge of the 2 um halo in which no cell can stand, and a cell that is still
  off its place is moved once more with its neighbours free to give way.
* With those port registers at their pins, detailed routing stopped at
  46,159 violations, most at the corner between slice 3 and the gradient,
  where the result logic's nets now ran to the east strip. Port registers
  are left where placement puts them, as in Release 1.4.

Results
-------

The stage lines of the layout that passed::

    [INFO FLW-0992] Bus cells after resize: moved 731 to their register or pin.
    [INFO FLW-0993] Bus cells after detail_place: 0 off their place.
    [INFO FLW-0992] Bus cells after clock_tree: moved 152 to their register or pin.
    [INFO FLW-0992] Bus cells after global_route: moved 198 to their register or pin.
    [INFO FLW-0992] Bus cells after detail_route: moved 0 to their register or pin.
    [INFO FLW-0995] Bus wires after detail_route: 10376 nets, 0 pieces off their layers.

``make bus-plan`` passed on the base, FREEZE and ERRDROP tops::

    error                  wire layers                           M4/M5  M2 0%, M3 0%, M4 76%, M5 24%, M6 0%
    bus plan passed: stations, partition pins and wire layers as planned

``_15646_`` now stands beside its register. Of the buses' repeaters, 3,888
stand within 6 um of their end (819 of them hold buffers) and 3,150 along
hauls, against 960 off their place in R11's top (55 of them hold buffers).

==========================================  =================  =================
Figure                                      R11                B2
==========================================  =================  =================
``make bus-plan``, base, FREEZE, ERRDROP    fails (15.4 um     passes
                                            on M3)
top setup at SS, flow's final report (ps)   +6.0               +11.9
top hold, register to register at FF,       +15.5              +20.0
flow's final report (ps)
top worst hold, flow's final report (ps)    -19.6 (in_ready,   -13.1 (in_ready,
                                            slow corner)       slow corner)
router violations after detailed routing    0                  0
flat timing, setup / hold (ps)              +33.5 / +12.9      +33.5 / +12.9
clock insertion at SS, flat (ps)            372.2 to 408.0     370.2 to 410.7
clock skew at SS / FF, flat (ps)            29.7 / 27.2        34.1 / 27.2
==========================================  =================  =================

The partitions are Release 1.4's, so their final reports stand at setup
+7.7 ps (slice) and +32.1 ps (gradient) at SS and hold +6.6 and +13.0 ps at
FF, and their sign-off figures at those of R11. Flat timing read the ERRDROP
top. Its worst paths lie inside the partitions, as in R11, and every
endpoint of the top's own holds more than +13.4 ps of hold at FF. The
in_ready line is the port path that sign-off times from the mean clock
arrival, as in every release. ``make clock-report`` passed with the insertion
open at 410.7 ps, within the 412.1 ps that ``signoff/pending`` allows and
1.4 ps short of it. The scan shift through every chain of the routed ERRDROP
top and its partitions passed.

The new stage checks were each seen to fail on a bad input. On a scratch copy
of R11's routed top::

    [ERROR FLW-0996] After detail_route, 1 pieces of bus wire run off their layers, such as 15.4 um of _10783_ on M3 (error).

On a scratch copy of B2's clock-tree database, with ``_15646_`` moved 12 um
north of its place::

    [ERROR FLW-0994] After clock_tree, 1 bus cells stand off their place, such as _15646_ 11.7 um from u_input_port.error_valid$_SDFF_PP0_/D.

Not run
-------

The sign-off command was not run on the tops, so B2 has no sign-off slack,
DRC count or ``frozen`` check of the FREEZE and ERRDROP changes on the new
base. The ECO scripts' own checks passed. The four-state runs, the hand-off
views and the model checks were not run on B2. The partitions carry no
bus check of their own, since the bus plan lies in the top.
