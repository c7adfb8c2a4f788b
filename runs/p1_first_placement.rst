P1: first placement of every level
==================================

The first netlists (slice 17,517 cells, gradient 9,138, top 10,120) were placed
on the designed floorplan: partitions sized for 56% utilization, the die at
573.2 x 229.8 um (2.49:1), upright macros only, scan flops swapped after the
floorplan and four chains per level stitched after global placement.

================  ==========  ========================================================
Level             Setup (ps)  Worst path
================  ==========  ========================================================
slice             -54.1       ``spec_out_data[108]`` output: west-edge chain register
                              through the feedthrough, against 270 ps inside
gradient          +15.9       product unit
top               -43.4       ``u_input_port.word_data`` to ``u_pass_scheduler.overdue``
top (scan_en)     -241.0      ``scan_en`` to the slices' pins at the functional period
================  ==========  ========================================================

Diagnosis:

* The slice's chain outputs leave from the input registers at its west edge and
  cross the whole slice. The port budget gave them the same 270 ps inside as a
  pin beside its register, while the capturing slice's west inputs, whose
  registers stand at the pin, also kept 270 ps that they do not need.
* In the top, a register write decodes its address and value late in the cycle,
  and the pass scheduler then added the next DELAY to the error tags and
  compared with the block number before the flag register.
* The layout session times ``scan_en`` as a free input so that the enable tree
  and the shift paths are built and hold-repaired, but at the functional
  period. Sign-off never times it so: ``func`` holds it at 0 and ``shift`` runs
  at 10 ns.

The fixes went into P2. Not checked in P1: congestion (not read), hold after a
clock tree (no tree yet).
