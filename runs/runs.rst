Runs
====

Every layout run that decided something, newest last. For the placed runs (P1
and P2), slack is the functional setup and hold slack at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, on ideal clocks after
detailed placement, from paths that do not start at ``scan_en`` (sign-off holds
it at 0 in ``func`` and times it at 10 ns in ``shift``), and overflow is the
number of gcell edges over capacity in a trial global route with congestion
allowed. For the routed runs (P3 on), slack is sign-off's on extracted wires,
setup at SS and hold at FF, overflow is counted against the real capacity after
global routing, and DRC is the number of markers that the deck judges.

===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================
Run  Level                    Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Cells   Area (um)      Record
===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================
P1   ``gadolinite_slice``     placement  -54.1     -871.6    -8.0       not read  none yet  17,517  128.6 x 118.0  p1_first_placement.rst
P1   ``gadolinite_gradient``  placement  +15.9     0         -10.5      not read  none yet  9,138   80.8 x 95.0    p1_first_placement.rst
P1   ``gadolinite``           placement  -43.4     not read  -11.7      not read  none yet  10,120  573.2 x 229.8  p1_first_placement.rst
P2   ``gadolinite_slice``     placement  -3.7      -3.7      -11.8      17        none yet  17,174  128.7 x 118.0  p2_placed_timing.rst
P2   ``gadolinite_gradient``  placement  +56.7     0         -11.9      3         none yet  9,039   80.6 x 95.0    p2_placed_timing.rst
P2   ``gadolinite``           placement  +46.2     0         -12.3      4         none yet  8,594   573.4 x 229.8  p2_placed_timing.rst
P3   ``gadolinite_slice``     GDS        +0.6      0         -20.4      0         0         17,174  128.7 x 118.0  p3_first_route.rst
P3   ``gadolinite_gradient``  GDS        +30.6     0         +13.4      0         0         9,039   80.6 x 95.0    p3_first_route.rst
P3   ``gadolinite``           GDS        +63.7     0         +13.7      0         not run   8,594   573.4 x 229.8  p3_first_route.rst
P4   ``gadolinite_slice``     sign-off   +1.1      0         +13.0      0         0         16,708  128.5 x 117.5  p4_routed_signoff.rst
P4   ``gadolinite_gradient``  sign-off   +25.2     0         +13.9      0         0         9,039   80.6 x 95.0    p4_routed_signoff.rst
P4   ``gadolinite``           sign-off   +63.8     0         +5.8       0         0         8,530   572.5 x 229.2  p4_routed_signoff.rst
P5   ``gadolinite``           IR only    not run   not run   not run    0         not run   8,530   572.5 x 229.2  p5_ir_bumps.rst
P6   ``gadolinite``           GDS        not run   not run   not run    2         not run   8,530   572.5 x 229.2  p6_bus_layers.rst
P7   ``gadolinite``           GDS        +63.6     0         +4.0       4         not run   8,530   572.5 x 229.2  p6_bus_layers.rst
P8   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  p8_clock_trees.rst
P9   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  p8_clock_trees.rst
P10  ``gadolinite``           GDS        +62.7     0         +9.9       not read  not run   8,530   572.5 x 229.2  p8_clock_trees.rst
P11  ``gadolinite``           GDS        +63.7     0         +9.9       not read  not run   8,530   572.5 x 229.2  p5_ir_bumps.rst
P12  ``gadolinite``           GDS        +63.7     0         +2.4       5         not run   8,530   572.5 x 229.2  p5_ir_bumps.rst
P13  ``gadolinite``           GDS        +63.7     0         +10.0      not read  not run   8,530   572.5 x 229.2  p12_port_hold.rst
P14  ``gadolinite``           GDS        +63.7     0         +10.6      not read  not run   8,530   572.5 x 229.2  p12_port_hold.rst
P15  ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,530   572.5 x 229.2  p14_clock_skew.rst
P16  ``gadolinite``           GDS        +63.7     0         +10.8      not read  not run   8,530   572.5 x 229.2  p14_clock_skew.rst
R1   ``gadolinite_slice``     release    +1.1      0         +13.0      not read  0         16,708  128.5 x 117.5  this table
R1   ``gadolinite_gradient``  release    +25.2     0         +13.9      not read  0         9,039   80.6 x 95.0    this table
R1   ``gadolinite``           release    +63.7     0         +10.8      6         0         8,530   572.5 x 229.2  this table
R2   every level              release    as R1     0         as R1      6         0         34,277  572.5 x 229.2  this table
H1   every level              hand-off   as R1     0         as R1      as R1     not run   34,277  572.5 x 229.2  h1_timing_models.rst
H2   every level              hand-off   as R1     0         as R1      as R1     not run   34,277  572.5 x 229.2  h1_timing_models.rst
H3   every level              hand-off   as R1     0         as R1      as R1     not run   34,277  572.5 x 229.2  h1_timing_models.rst
H4   every level              hand-off   as R1     0         as R1      as R1     not run   34,277  572.5 x 229.2  h1_timing_models.rst
H5   ``gadolinite``           hand-off   as R1     0         as R1      as R1     not run   8,530   572.5 x 229.2  h1_timing_models.rst
R3   every level              release    as R1     0         as R1      6         0         34,277  572.5 x 229.2  this table
R4   every level              GDS        not run   not run   not run    6         not run   34,277  572.5 x 229.2  this table
E1   ``gadolinite``           ECO        +63.7     0         +10.9      not read  0         8,503   572.5 x 229.2  e1_freeze_eco.rst
R5   every level              release    as R1/E1  0         as R1/E1   not read  0         34,250  572.5 x 229.2  r5_release_1_2.rst
R6   every level              GDS        not run   not run   not run    not read  not run   34,250  572.5 x 229.2  r5_release_1_2.rst
B1   every level              rebuild    not run   not run   not run    not read  not run   34,250  572.5 x 229.2  r5_release_1_2.rst
C0   every level              clock      as R5     0         as R5      not read  not run   34,250  572.5 x 229.2  c0_clock_baseline.rst
C1   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C2   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C3   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C4   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C5   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C6   both partitions          GDS        not run   not run   not run    not read  not run   25,747  as R5          c1_clock_designs.rst
C7   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C8   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C9   every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
C10  ``gadolinite``           stopped    not run   not run   not run    not read  not run   8,530   572.5 x 229.2  c1_clock_designs.rst
C11  every level              GDS        not run   not run   not run    not read  not run   34,277  572.5 x 229.2  c1_clock_designs.rst
R7   ``gadolinite_slice``     sign-off   -0.7      -0.7      +12.7      not read  0         16,708  128.5 x 117.5  c1_clock_designs.rst
R7   ``gadolinite_gradient``  sign-off   +50.1     0         +13.4      not read  0         9,039   80.6 x 95.0    c1_clock_designs.rst
R7   ``gadolinite``           sign-off   +63.7     0         +18.7      not read  0         8,517   572.5 x 229.2  c1_clock_designs.rst
C12  ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,530   572.5 x 229.2  c1_clock_designs.rst
C13  ``gadolinite_slice``     slack      +6.9      0         +9.4       not read  not run   16,708  128.5 x 117.5  c1_clock_designs.rst
C13  ``gadolinite_gradient``  slack      +32.1     0         +13.1      not read  not run   9,039   80.6 x 95.0    c1_clock_designs.rst
C14  ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,530   572.5 x 229.2  c1_clock_designs.rst
C15  ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,530   572.5 x 229.2  c1_clock_designs.rst
R8   ``gadolinite_slice``     sign-off   +6.9      0         +9.4       not read  0         16,708  128.5 x 117.5  c1_clock_designs.rst
R8   ``gadolinite_gradient``  sign-off   +32.1     0         +13.1      not read  0         9,039   80.6 x 95.0    c1_clock_designs.rst
R8   ``gadolinite``           sign-off   +63.8     0         +18.2      not read  0         8,591   572.5 x 229.2  c1_clock_designs.rst
C16  ``gadolinite``           sign-off   +63.9     0         +18.5      not read  not run   8,591   572.5 x 229.2  c1_clock_designs.rst
C17  ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,530   572.5 x 229.2  c1_clock_designs.rst
H6   every level              hand-off   as C16    0         as C16     not read  not run   34,277  572.5 x 229.2  h1_timing_models.rst
R9   ``gadolinite_slice``     release    +6.9      0         +9.4       not read  0         16,708  128.5 x 117.5  r9_release_1_3.rst
R9   ``gadolinite_gradient``  release    +32.1     0         +13.1      not read  0         9,039   80.6 x 95.0    r9_release_1_3.rst
R9   ``gadolinite``           release    +63.9     0         +18.5      not read  0         8,591   572.5 x 229.2  r9_release_1_3.rst
R10  every level              GDS        not run   not run   not run    not read  not run   34,338  572.5 x 229.2  r9_release_1_3.rst
H7   every level              hand-off   as R9     0         as R9      not read  not run   34,338  572.5 x 229.2  h1_timing_models.rst
S1   ``gadolinite_slice``     sign-off   +1.0      0         +3.6       not read  0         16,708  128.5 x 117.5  s1_spare_cells.rst
S1   ``gadolinite``           GDS        not read  not read  not read   not read  not run   8,530   572.5 x 229.2  s1_spare_cells.rst
S2   ``gadolinite_slice``     sign-off   +4.7      0         +5.1       not read  0         16,708  128.5 x 117.5  s1_spare_cells.rst
S2   ``gadolinite_gradient``  sign-off   +37.7     0         +12.9      not read  0         9,039   80.6 x 95.0    s1_spare_cells.rst
S2   ``gadolinite``           sign-off   not kept  0         not kept   not read  0         8,525   572.5 x 229.2  s1_spare_cells.rst
S3   ``gadolinite``           GDS        not read  not read  not read   not read  not run   8,525   572.5 x 229.2  s1_spare_cells.rst
S4   ``gadolinite``           sign-off   +63.7     0         +18.2      not read  0         8,525   572.5 x 229.2  s1_spare_cells.rst
M1   ``gadolinite``           ECO        as top    0         as top     not read  not run   8,536   572.5 x 229.2  m1_errdrop_eco.rst
R11  ``gadolinite_slice``     release    +4.7      0         +5.1       not read  0         16,708  128.5 x 117.5  r11_release_1_4.rst
R11  ``gadolinite_gradient``  release    +37.7     0         +12.9      not read  0         9,039   80.6 x 95.0    r11_release_1_4.rst
R11  ``gadolinite``           release    +61.3     0         +18.2      not read  0         8,535   572.5 x 229.2  r11_release_1_4.rst
R12  every level              GDS        not run   not run   not run    not read  not run   34,282  572.5 x 229.2  r11_release_1_4.rst
O1   ``gadolinite``           RTL        not run   not run   not run    not run   not run   as R11  as R11         o1_output_compare.rst
A1   every level              power      as R11    0         as R11     as R11    as R11    as R11  as R11         a1_power_breakdown.rst
D1   ``gadolinite_slice``     downsize   +4.7      0         +5.1       not read  0         16,708  128.5 x 117.5  d1_downsizing.rst
D1   ``gadolinite_gradient``  downsize   +38.3     0         +12.9      not read  0         9,039   80.6 x 95.0    d1_downsizing.rst
D1   ``gadolinite``           downsize   not run   not run   not run    not read  not run   8,535   572.5 x 229.2  d1_downsizing.rst
B2   ``gadolinite``           GDS        not run   not run   not run    not read  not run   8,535   572.5 x 229.2  b2_bus_plan.rst
G1   ``gadolinite_slice``     GDS        -2.1      -2.1      +5.5       not read  not run   16,708  128.5 x 117.5  g1_spare_clock_gate.rst
G1   ``gadolinite_gradient``  GDS        +38.4     0         +13.2      not read  not run   9,039   80.6 x 95.0    g1_spare_clock_gate.rst
G1   ``gadolinite``           ECO        not run   not run   not run    not read  not run   8,535   572.5 x 229.2  g1_spare_clock_gate.rst
G2   ``gadolinite_slice``     GDS        +3.1      0         +9.8       not read  not run   16,708  128.5 x 117.5  g1_spare_clock_gate.rst
G2   ``gadolinite_gradient``  GDS        +2.7      0         +13.1      not read  not run   9,039   80.6 x 95.0    g1_spare_clock_gate.rst
G2   ``gadolinite``           routing    not run   not run   not run    not read  not run   8,535   572.5 x 229.2  g1_spare_clock_gate.rst
G3   ``gadolinite``           ECO        not run   not run   not run    not read  not run   as I2   572.5 x 229.2  g1_spare_clock_gate.rst
L1   ``gadolinite_slice``     power      +1.2      0         +4.4       not read  not run   --      128.5 x 117.5  l1_power_measures.rst
L1   ``gadolinite``           power      not run   not run   not run    not read  not run   --      572.5 x 229.2  l1_power_measures.rst
L2   every level              power      not run   not run   not run    not read  not run   --      572.5 x 229.2  l1_power_measures.rst
L3   ``gadolinite_slice``     power      +4.5      0         +9.7       not read  not run   --      128.5 x 117.5  l1_power_measures.rst
L3   ``gadolinite_gradient``  power      +28.8     0         +13.3      not read  not run   --      80.6 x 95.0    l1_power_measures.rst
L4   ``gadolinite_slice``     power      +4.5      0         +9.7       not read  not run   --      128.5 x 117.5  l1_power_measures.rst
L4   ``gadolinite_gradient``  power      +28.8     0         +13.3      not read  not run   --      80.6 x 95.0    l1_power_measures.rst
I1   ``gadolinite``           ECO        not run   not run   not run    not read  not run   --      572.5 x 229.2  i2_release_1_5_base.rst
I2   ``gadolinite_slice``     sign-off   +4.5      0         +9.7       not read  0         16,400  128.5 x 117.5  i2_release_1_5_base.rst
I2   ``gadolinite_gradient``  sign-off   +28.8     0         +13.3      not read  0         8,791   80.6 x 95.0    i2_release_1_5_base.rst
I2   ``gadolinite``           sign-off   +57.9     0         +14.6      not read  0         8,557   572.5 x 229.2  i2_release_1_5_base.rst
K1   ``gadolinite_slice``     clock      not run   not run   not run    not read  not run   --      128.5 x 117.5  k1_slice_clock_tree.rst
I3   every level              GDS        not run   not run   not run    not read  not run   --      572.5 x 229.2  k1_slice_clock_tree.rst
K2   ``gadolinite``           GDS        not run   not run   not run    not read  not run   --      572.5 x 229.2  k1_slice_clock_tree.rst
I4   ``gadolinite_slice``     sign-off   +4.9      0         +5.4       not read  0         16,393  128.5 x 117.5  r15_release_1_5.rst
I4   ``gadolinite_gradient``  sign-off   +28.8     0         +13.3      not read  0         8,786   80.6 x 95.0    r15_release_1_5.rst
I4   ``gadolinite``           sign-off   +63.7     0         +18.2      not read  0         8,552   572.5 x 229.2  r15_release_1_5.rst
B3   ``gadolinite``           GDS        not run   not run   not run    not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
I5   ``gadolinite``           stopped    not run   not run   not run    not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
R13  every level              stopped    not run   not run   not run    not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
R14  every level              rebuild    not run   not run   not run    not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
R15  ``gadolinite_slice``     release    +4.9      0         +5.4       not read  0         16,393  128.5 x 117.5  r15_release_1_5.rst
R15  ``gadolinite_gradient``  release    +28.8     0         +13.3      not read  0         8,786   80.6 x 95.0    r15_release_1_5.rst
R15  ``gadolinite``           release    +63.7     0         +18.2      not read  0         8,552   572.5 x 229.2  r15_release_1_5.rst
R16  every level              rebuild    as R15    0         as R15     not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
B4   ``gadolinite``           GDS        not run   not run   not run    not read  not run   --      572.5 x 229.2  r15_release_1_5.rst
I6   ``gadolinite``           sign-off   +46.5     0         +8.4       not read  0         8,552   572.5 x 229.2  r17_release_1_5_1.rst
R17  ``gadolinite_slice``     release    +4.9      0         +5.4       not read  0         16,393  128.5 x 117.5  r17_release_1_5_1.rst
R17  ``gadolinite_gradient``  release    +28.8     0         +13.3      not read  0         8,786   80.6 x 95.0    r17_release_1_5_1.rst
R17  ``gadolinite``           release    +46.5     0         +8.4       not read  0         8,552   572.5 x 229.2  r17_release_1_5_1.rst
R18  every level              rebuild    as R17    0         as R17     not read  not run   --      572.5 x 229.2  r17_release_1_5_1.rst
J1   every level              GDS        not run   not run   not run    not read  not run   --      572.5 x 229.2  j1_hold_and_models.rst
J2   ``gadolinite``           route      not run   not run   +15.2      not read  0         --      572.5 x 229.2  j1_hold_and_models.rst
J3   ``gadolinite_slice``     slack      -0.8      -0.8      +3.2       not read  not run   --      128.5 x 117.5  j1_hold_and_models.rst
J3   ``gadolinite``           stopped    not run   not run   not run    not read  not run   --      572.5 x 229.2  j1_hold_and_models.rst
J4   ``gadolinite_slice``     slack      +4.4      0         +5.4       not read  not run   --      128.5 x 117.5  j1_hold_and_models.rst
J4   ``gadolinite_gradient``  slack      +28.8     0         +14.3      not read  not run   --      80.6 x 95.0    j1_hold_and_models.rst
J4   ``gadolinite``           slack      +57.2     0         +16.2      not read  not run   --      572.5 x 229.2  j1_hold_and_models.rst
J5   ``gadolinite_slice``     route      -8.8      -240.7    +1.0       not read  not run   --      128.5 x 117.5  j1_hold_and_models.rst
J6   ``gadolinite``           stopped    not run   not run   not run    not read  not run   --      572.5 x 229.2  j1_hold_and_models.rst
J7   ``gadolinite``           stopped    not run   not run   not run    not read  not run   --      572.5 x 229.2  j1_hold_and_models.rst
R19  ``gadolinite``           sign-off   +63.2     0         +15.3      not read  0         8,660   572.5 x 229.2  r19_release_1_6.rst
C18  ``gadolinite``           GDS        not read  not read  not read   not read  not run   8,660   572.5 x 229.2  r19_release_1_6.rst
R20  ``gadolinite_slice``     release    +4.9      0         +5.4       not read  0         16,400  128.5 x 117.5  r19_release_1_6.rst
R20  ``gadolinite_gradient``  release    +28.8     0         +13.3      not read  0         8,791   80.6 x 95.0    r19_release_1_6.rst
R20  ``gadolinite``           release    +63.2     0         +15.0      not read  0         8,660   572.5 x 229.2  r19_release_1_6.rst
R21  ``gadolinite``           record     as R20    0         as R20     not read  0         8,660   572.5 x 229.2  r19_release_1_6.rst
R22  every level              rebuild    as R20    0         as R20     not read  not run   --      572.5 x 229.2  r19_release_1_6.rst
C19  ``gadolinite``           GDS        not read  not read  not read   not read  not run   8,690   572.5 x 229.2  c19_release_1_7.rst
C20  ``gadolinite``           GDS        +62.1     0         +18.9      not read  not run   8,690   572.5 x 229.2  c19_release_1_7.rst
R23  ``gadolinite``           record     +62.1     0         +18.9      not read  0         8,690   572.5 x 229.2  c19_release_1_7.rst
R24  ``gadolinite_slice``     release    +4.9      0         +5.4       not read  0         16,400  128.5 x 117.5  c19_release_1_7.rst
R24  ``gadolinite_gradient``  release    +28.8     0         +13.3      not read  0         8,791   80.6 x 95.0    c19_release_1_7.rst
R24  ``gadolinite``           release    +62.1     0         +18.9      not read  0         8,690   572.5 x 229.2  c19_release_1_7.rst
===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================

Cells are the synthesized netlist's, without the partitions at the top. Area is
the partition's core, or the top's die. In P1 and P2, hold is read before the
clock tree and hold repair, so its sign is not a result. P1's top setup is its worst
functional path; the worst path overall (-241 ps) started at ``scan_en``, and
its TNS was read with those paths in.

The routed slice had 16 to 24 gcell edges over the adjusted capacity in P3 and
20 in P4, all with free tracks, and every level's detailed route closed with no
violation.

R1 is the release run, in a clean clone with an empty build folder, described
in the README. Its top is P16's layout, and its partitions are P4's, built
again from their RTL with the same result. The sign-off command passed at
every level, with ``--release`` and with the record written to
``signoff.csv``, and every own check passed. R2 repeated it in one ``make
signoff SIGNOFF_FLAGS=--release`` and one ``make handoff`` from a clean clone
of commit 882c0a4 with an empty build folder. Both passed, with the same
layouts and figures.

H1 to H5 re-read the layouts of R1 and R2 to rebuild the hand-off timing
models and their checks (run record ``h1_timing_models.rst``): H1 with the
flat parasitics mended, H2 with the hand-off parasitics extracted as sign-off
extracts them, H3 and H4 with two early capacitances of the partitions'
inputs, and H5 with the top's model in its context. R3 is the release run of
Release 1.1: ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff``,
``make boundary-timing`` and ``make top-model`` in a clean clone with an empty
build folder. R4 built every level and the hand-off views from a second clean
clone of the same commit at the same time, and every GDS, LEF, Liberty,
netlist, SPEF and SDC came out byte-identical to R3's (digests in the README).
Neither changed a layout: their slack, overflow and DRC are R1's.

C1 to C17 laid out every level, or the top alone, with the designed clock
structure (``c1_clock_designs.rst``). R7 and R8 were trial sign-offs of C11
and C14 from clean clones. R9 is the release run of Release 1.3, ``make
signoff SIGNOFF_FLAGS=--release`` in a clean clone with an empty build folder,
and R10 built every level and the hand-off views from a second clean clone of
the same commit, with the same bytes in all 35 files. H7 re-read R9's views to
derive the partitions' clock pin share and to time the boundary with other
drivers of the partitions' clock pins (run record *H1 to H7: timing models
that chip integration can close on*).

S1 to S4 laid out every level with spare cells (S3 and S4 the top alone, from
the clock tree in S4), and M1 tried three ways to route the metal-only ERRDROP
change with the masks above M4 held (``s1_spare_cells.rst``,
``m1_errdrop_eco.rst``). The top lines of S2 and S4 are their FREEZE tops'
sign-off with ``--record``. S2's figures were not kept, since S4 replaced its
layout and its log. M1's slack is the changed top's, for which see the
release record. R11 is the release run of Release 1.4 (the ERRDROP top's line
is the changed top's sign-off), and R12 a second clean build of the same
commit, with the same bytes in all 36 files.

L1 to L4 laid out each power measure on its own and read sign-off's power
check alone (``l1_power_measures.rst``). I1 and I2 built the whole release;
I2 is ``make signoff`` without ``--release`` in the working build, and its top
line is the ERRDROP top's sign-off (``i2_release_1_5_base.rst``).

K1 tried designs of the slice's clock tree at its tree step, I3 built every
level with the kept one, and K2 laid out the top again on I3's partitions
with two designs of its group pads (``k1_slice_clock_tree.rst``). I4 is
``make signoff SIGNOFF_FLAGS=--record`` in the working build, whose top line
is the ERRDROP top's sign-off. B3 put the error flags' registers into the
flow's bus table in a scratch build, and I5's sign-off on it was stopped when
its clock report failed. R13 and R14 were clean builds under ``make -j2``,
R15 is the release run of Release 1.5 and R16 a second clean build of the
same commit (``r15_release_1_5.rst``).

B4 laid out the top with B3's bus table and its own SRAM clock gates as
leaves in a scratch build. I6 recorded the FREEZE and ERRDROP tops on B4's
layouts in the working build; its line is the ERRDROP top's sign-off. R17 is
the release run of Release 1.5.1, whose top line is the ERRDROP top's, and R18
a second clean build of the same commit (``r17_release_1_5_1.rst``).

R19 laid out the top of Release 1.6 from the numbering copy in a new working
build and signed it off with ``--record``. C18 laid it out again in a scratch
build with each partition view's insertion derated at the clock tree step,
and was read by ``make clock-report`` and ``make flat-timing`` alone. R20 is
the release run of Release 1.6, R21 recorded the top's figures on R20's
layouts, and R22 built the same commit again to the same bytes
(``r19_release_1_6.rst``).

C19 laid out the top of Release 1.7 in the working build from the numbering
copy with the late-completion patch, with the top's region roots paired by
side, and was read by ``make clock-report`` alone. C20 added the sizing of
the top's side buffers and was read by ``make clock-report``, ``make
flat-timing`` and the sign-off command's slack check. R23 signed C20's top
off with ``--record``, and R24 is the release run of Release 1.7, whose
layouts are the same bytes as C20's (``c19_release_1_7.rst``).

J1 to J7 tried port buffers beside their pins, chain registers at their
input pins and delay cells on register hops, in scratch builds from Release
1.5.1's stages (``j1_hold_and_models.rst``). J2's hold is the top's lowest
register hop in the flow's own session after the delay cells; the slack rows
of J3 and J4 are sign-off's slack check alone, and J5's is the slice's routed
repair in the flow's session. None was taken.

A1 read sign-off's power check on R11's layouts, on the workload and the
partition_rotation runs, into groups, units, cells and clock gates (run record
*A1: where Release 1.4's power goes*).

O1 compared the output ports of Release 1.4's RTL and the working tree's in
every case of the base, FREEZE and ERRDROP tops, cycle by cycle, and once with
one output bit altered in the working tree's copy (run record *O1: output
streams against Release 1.4*).

D1 added the downsizing stage after routing on the Release 1.4 build
(``d1_downsizing.rst``). Its partition lines are sign-off's slack, electrical
and DRC checks alone. Its top was laid out again on the partitions' new views,
with both ECOs, and was not signed off.

B2 laid out the top again with its bus cells placed after every repair, on
Release 1.4's partitions, and passed ``make bus-plan`` on the base, FREEZE
and ERRDROP tops (``b2_bus_plan.rst``). Its slack was read from the flow's
final report and flat timing, not from sign-off.

G1 and G2 put the spare flops of each group of clusters behind a clock gate
that is shut in functional mode, G1 with its SE tied low and G2 with SE on the
reset, and laid out every level again from global placement
(``g1_spare_clock_gate.rst``). Their partition lines are sign-off's timing
check alone. G1's top was read by the project's flat timing only, which
missed setup by 180.2 ps on the ERRDROP counter, and G2's top did not finish
its detailed route. Neither was kept. G3 put G2's gates on the Release 1.5
base, where ERRDROP's own check stopped the top at -44.8 ps.

From P5 on only the top changed, except in P8 and P9, which rebuilt every
level in a separate build folder to try other partition clock trees and were
not kept. Their slack was read by sign-off's slack check alone, and their DRC
was not run. P5 re-read the P4 layout with the bump array as feed points.

Layout pictures (``make picture-LEVEL``) in this folder: ``gadolinite.png``
from R24, the top of Release 1.7, and ``gadolinite_slice.png`` and
``gadolinite_gradient.png`` from R15, the same bytes as R24's.

RTL freeze
----------

The RTL is frozen at run P4, where every level passed the sign-off command.
Later RTL changes need a reason from a report, a review or a failing test. The
die outline that 56% utilization in each partition gives is 572.5 x 229.2 um
(2.498 to 1), with slice cores of 128.5 x 117.5 um and a gradient core of
80.6 x 95.0 um.
