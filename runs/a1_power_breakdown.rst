A1: where Release 1.4's power goes
==================================

Run A1 is ``make power-breakdown`` on the layouts of run R11 (Release 1.4,
commit f54af09, with the breakdown script of this release added to that
checkout). It runs sign-off's power check alone on the workload run and on the
partition_rotation run of every level and reads back the check's own
per-instance table, activity and parasitics. The ERRDROP top's bench leaves
partition_rotation to the FREEZE top, which is read for that run. All figures
are at typical, in mW, and estimates, since the macros have abstract power
views.

Groups
------

===========================  =========  =========  =========  =========  =========  =========
Group                        Slice      Slice      Gradient   Gradient   Top own    Top own
                             workload   rotation   workload   rotation   workload   rotation
===========================  =========  =========  =========  =========  =========  =========
Macros, assumed figure       16.00      16.00      8.00       8.00       20.00      20.00
Macros, Liberty              11.40      11.39      5.65       5.65       22.68      22.67
Clock network                1.93       1.91       0.68       0.66       2.56       2.54
Registers                    4.76       4.73       2.23       2.15       3.83       3.71
Combinational                5.15       5.21       2.49       2.41       4.79       4.61
power_mw                     39.24      39.23      19.04      18.87      229.85     229.53
===========================  =========  =========  =========  =========  =========  =========

The top's power_mw counts four slices and the gradient with their workload
runs (39.24 and 19.04 mW) in both columns. Leakage is 0.55 mW a slice, 0.28
in the gradient and 1.05 at the top, almost all of it in the macros' views.

The macros' Liberty power is their clock pin: 1.345 pJ an edge, charged
whether or not the macro is enabled, 2.69 mW a macro at 1 GHz. The wrappers
clock every macro in every cycle, while the registered request is high in
55.3 to 59.2% of cycles in a slice, 27.7 and 35.6% in the gradient and 15.9
to 47.4% in the delay line. These 26 macros take 74 of the 138 mW that the
block spends above the assumed figures.

Units (workload)
----------------

Cells without a name of their own take the unit of the named cells that
their outputs reach. Each line is internal, switching and leakage, then the
total.

=================================  ======  ======  ======  ======
Slice                              Int.    Sw.     Leak.   Total
=================================  ======  ======  ======  ======
Coefficient macros                 10.81   0.08    0.52    11.40
Lane multipliers with products     1.88    1.85    0.01    3.74
Lane operands and adder tree       1.66    0.84    0.01    2.51
Clock network                      0.69    1.27    0.00    1.96
Coefficient memory wrappers        1.05    0.46    0.00    1.51
Chain stations                     0.63    0.26    0.01    0.90
Coefficient update                 0.50    0.22    0.01    0.73
Configuration response             0.11    0.03    0.00    0.13
Spare cells                        0.03    0.00    0.00    0.04
=================================  ======  ======  ======  ======

=================================  ======  ======  ======  ======
Gradient                           Int.    Sw.     Leak.   Total
=================================  ======  ======  ======  ======
Error buffer macros                5.39    0.01    0.26    5.65
Gradient multipliers               1.78    1.31    0.01    3.10
Increment output stations          0.50    0.22    0.00    0.72
Clock network                      0.24    0.45    0.00    0.68
Input stations and bin control     0.30    0.08    0.00    0.39
Error buffer and wrappers          0.28    0.08    0.00    0.36
=================================  ======  ======  ======  ======

=================================  ======  ======  ======  ======
Top own                            Int.    Sw.     Leak.   Total
=================================  ======  ======  ======  ======
Delay-line macros                  21.57   0.07    1.03    22.68
Bus repeaters and hold buffers     0.97    2.14    0.01    3.12
Clock network                      0.97    1.60    0.00    2.57
Delay line and wrappers            1.48    0.44    0.01    1.92
Bus stations                       0.87    0.23    0.00    1.11
Configuration unit                 0.70    0.12    0.00    0.82
Port registers                     0.65    0.15    0.00    0.80
Input word pipeline                0.28    0.06    0.00    0.34
Pass scheduler                     0.25    0.03    0.00    0.27
Spare cells                        0.18    0.01    0.00    0.19
=================================  ======  ======  ======  ======

Cells, nets and gates
---------------------

* Largest cell types outside the macros: SDFHx1 (4.72 mW in a slice, 2.22
  in the gradient, 3.80 at the top), then INVx1, BUFx2 and FAx1 in the
  slice (0.85, 0.76, 0.72). At the top BUFx2 (2.30 mW, 9,238 cells) and
  BUFx4 (1.22 mW, 2,816) come next: the bus's slew buffers (3,940 cells,
  1.57 mW) and hold buffers (7,012 cells, 1.01 mW).
* The nets with the most wire switching are clock nets, the largest 0.02
  mW (the top's clock_root_9_net, 39.6 fF). No data net reaches 0.01 mW.
* Registers behind a clock gate: 86.9% in a slice, 91.2% in the gradient,
  67.5% at the top.
* The lanes' six gates (1,416 flops, 2.79 mW with the staged spectrum
  register) are open in 94.6% of the workload's cycles and 95.6% of
  partition_rotation's. The gradient's product gates are open 78.9% and
  76.5%, its increment words 19.8%.

Findings
--------

* The workload leaves little idle time: every gate of the lanes is open in
  nearly every cycle, so idle gating and Vt swaps can take little. The one
  large share that does not follow the datapath's work is the macros' clock.
* partition_rotation reads within 0.2 mW of the workload at every level. A
  partition above the active count gets zeroed samples and a zeroed
  coefficient, but its lanes are still clocked in every phase, so its
  operand and product registers switch between real values and zero each
  cycle. Holding them instead would need a select after the products; the
  workload, which sets the figure, runs every partition active, so we left
  it alone.
* The slice's write data registers (512 flops, 0.47 mW) load with every
  request, though writes are 8 to 12% of cycles.

Not checked: glitch power (the activity comes from a run without cell
delays), and any corner but typical.
