Gadolinite-FDE plan
===================

Gadolinite-FDE is a four-channel frequency-domain MIMO equalizer for a
multimode fiber receiver, built in ASAP7 at 1.0 GHz. One instance owns 256 bins
of a 4,096-point transform. It filters four input spectra (two mode groups, two
polarizations) into four output channels with a filter of four partitions, and
adapts the filter by LMS from error spectra returned by the downstream
neighbor. What is seen at the ports and registers is defined in the
specification, *Gadolinite-FDE interface*. This note describes how the block is
built.

Design
------

A bin arrives every two cycles and a block of 256 bins takes 512 cycles. Each
output bin is a sum of 16 complex products (four partitions by four inputs),
which each slice computes with eight complex multiply-accumulate lanes
(``LANES`` = 8 in ``gadolinite_pkg``). The RTL is built for eight lanes only.
In phase A of a bin the lanes use partitions 0 and 1 with X_m and X_m-1, and in
phase B partitions 2 and 3 with X_m-2 and X_m-3.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Contents
   * - ``u_slice0`` to ``u_slice3``
     - ``gadolinite_slice``
     - one output channel: four coefficient macros, eight lanes, the
       coefficient update and its place in the result chain
   * - ``u_gradient``
     - ``gadolinite_gradient``
     - the error buffer (two macros) and four complex multipliers that form
       the increments
   * - ``u_delay_line``
     - ``delay_line``
     - eight spectrum macros, their empty marks and the spectra broadcast
   * - (top)
     - ``gadolinite``
     - ports, input decode and block numbering, the pass scheduler and
       error-buffer bookkeeping, the configuration unit, and the bus stations

The slices and the gradient are hardened as partitions and are instantiated
with no parameter override. All sizes come from the package. The four slices
are identical and sit west to east in channel order. There is one clock
(``clk``) and one synchronous reset (``rst_n``, active low), and two modes:
``func`` at 1.0 GHz with ``scan_en`` at 0, and ``shift`` at 100 MHz. Every flop
has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous
one. There are no clock-domain crossings.

Pass scheduling
~~~~~~~~~~~~~~~

A pass updates one filter partition of all four slices over two input blocks,
channels 0 and 1 in the first and channels 2 and 3 in the second. The pass
scheduler and the error-buffer bookkeeping sit in the top beside the input
decoder, which numbers the blocks. At bin 0 of each input block the scheduler
applies the rules of the specification's Error blocks section, and it then
tells each partition, bin by bin, what to do:

* The slices get the pass on the control word of the spectra broadcast. It
  carries one update bit per slice, the partition being updated, the ``LEAK``
  value latched at the pass start and the active count. A slice acts on bit 0
  and shifts the update bits right by one as it passes the word on.
* The gradient gets the error half to read, the pair of slices (0 and 1, or 2
  and 3) and the ``STEP`` value on its feed control. It is a datapath and has
  no partition number.

Because one unit owns the rotation, a pass skipped for lack of a ready error
block cannot leave a slice and the gradient working on different partitions.

Error words arrive at up to one per cycle and independently of the input. The
bookkeeping tags each error block with n = b - 1 when the error-loop delay D
(register ``DELAY``) is 2 or 3, and n = b - 2 when D is 4. Here b is the latest
input block whose bin 0 arrived before the error block's first word, and D is
the value latched at that bin 0. A block is written into a half only if its
pass start block n + D is still free, and is otherwise discarded. A half is
empty, filling, ready or being read, and a pass starts only on a ready half.
No half is therefore written while a pass reads it. Tags are four bits and
compare modulo 16. That alone would read an error block completing nine or
more blocks after its s as still ahead, so each half also has an expired bit,
set at the bin 0 at which its block becomes five blocks old (past s at every
D) and cleared when the half takes a new block. A half with the bit set
becomes empty at its last word, however slowly its words came.

A half is held from its block's first word, which comes after bin 0 of block
b, until its pass ends at bin 0 of block n + D + 2. With D held, that is at
most four blocks at D = 3 and 4, and three at D = 2. A write of DELAY between
the first word and the pass can add a block. With an error block in each input
block, every other one is used and a pass starts every two blocks at every D,
so each of four active partitions is refreshed every eight blocks.

The pass reads X_n-p at age D + p in its first block and D + p + 1 in its
second. With D from 2 to 4 and p up to 3, the feed reads ages 2 to 8.

Coefficient access
~~~~~~~~~~~~~~~~~~

Each coefficient macro takes one access a cycle. We tie each access to the
input cycle t of the word that causes it, which lets collisions be found from
the input timing alone. Below, c is the slice and o is 0 for partitions 0 and 1
and 1 for partitions 2 and 3.

=============================================  ==============================
Access                                         Macro cycle
=============================================  ==============================
filter read of the bin of cycle t              t + 7 + c + o
configuration read, header at t                t + 7 + c + o
configuration write, last word at t            t + 7 + c + o
update write of the bin of cycle t             t + 14 + c + o
=============================================  ==============================

A configuration word and a bin do not share an input cycle, and a configuration
access therefore cannot meet a filter read or wait for one. An update write
meets a filter read only when the next bin arrived exactly seven cycles after
the bin being updated. The write then moves one cycle later, and that cycle is
free because bins are at least two cycles apart. The specification's section
Coefficient access and the update pass lists the cases in which a configuration
access wins and the update is dropped.

Lanes
~~~~~

Each lane forms one complex product W X of a 10-bit coefficient (wr, wi) and
an 8-bit sample (xr, xi) with three real multipliers instead of four. The
lane's common product xr (wr + wi) enters both parts: the real part is the
common product less wi (xr + xi), and the imaginary part is the common product
plus wr (xi - xr). The arithmetic is exact, so every sum and output bin is the
same as with four multipliers.

A three-product form needs a pre-addition on both operands, one on one side
and two on the other. The two go on the sample side, where they sit ahead of
the operand registers and cost no cycle. The one on the coefficient side is an
11-bit adder between the coefficient select and the multiplier, in the product
stage. The operand registers then hold three different fields of each sample,
each driving one multiplier, and the duplicate copy of the samples is gone.
On the routed slice at SS (the router's parasitics, without OCV), the product
registers keep 36 ps and the sum and difference registers 106 ps, so the
sample-side adders stay ahead of the operand registers.

=====================  ====  =======================  ====================================
Value                  Bits  Range                    Stage
=====================  ====  =======================  ====================================
xr + xi                9     -256 to 254              ahead of the operand register
xi - xr                9     -255 to 255              ahead of the operand register
wr + wi                11    -1024 to 1022            product stage, ahead of the multiplier
xr (wr + wi)           19    -130,816 to 131,072      product register
wi (xr + xi)           19    -130,816 to 131,072      product register
wr (xi - xr)           18    -130,560 to 130,560      product register
partial sum, 3 lanes   20    up to 393,216            partial register
kind sum, 8 lanes      22    up to 1,048,576          kind register
=====================  ====  =======================  ====================================

The two 19-bit products reach 2^17 only when both of their operands are at
their negative ends, and the kind sums of those two kinds reach 2^20 in the
same case.

Gradient products
~~~~~~~~~~~~~~~~~

The gradient forms E conj(X) for four inputs in each cycle of a pass, with a
12-bit error (er, ei) and an 8-bit spectrum sample (xr, xi), in the same
three-product form. The common product is xr (er + ei). The increment's real
part is the common product plus ei (xi - xr), and its imaginary part is the
common product less er (xr + xi). The spectrum hold is the pin register of
``feed_data``, so nothing can stand ahead of it, and all three pre-additions
are in the product stage: xr + xi and xi - xr (9 bits) after the spectrum hold,
and er + ei (13 bits) after the channel select. On the routed gradient at SS,
the product registers keep 25 ps, against 33 ps with four multipliers.

=====================  ====  =======================
Value                  Bits  Range
=====================  ====  =======================
er + ei                13    -4096 to 4094
xr (er + ei)           21    -524,032 to 524,288
er (xr + xi)           21    -524,032 to 524,288
ei (xi - xr)           20    -522,240 to 522,240
real, imaginary sum    21    unchanged
=====================  ====  =======================

The words for slices 2 and 3 are held for two cycles in two 128-bit registers.
They cannot be computed two cycles later instead, because the product unit is
busy in every cycle of a pass, and at a pass boundary the first bin for slices
0 and 1 follows the last bin for slices 2 and 3 by two cycles.

Pipeline and latency
--------------------

Edges count from the input cycle t of a bin. A register loaded at edge e holds
its value in cycle t + e + 1. The output port register, loaded at edge 19,
puts the bin on the output in cycle t + 20. That is 20 register stages against
the specification's limit of 22. The limit leaves room for two more stations
should the layout need them, though adding one changes the specified latency.

=======  ===========================================================  ============
Edge     Registers                                                    Level
=======  ===========================================================  ============
0        input port register                                          top, west
1        decode, block number, delay-line phase A requests            top
2        phase A macro access, phase B requests, feed control         top
         station
3        phase A read register, broadcast control word register       top
3        feed control register                                        gradient
4        phase B read register, broadcast data A, west station        top
         control, feed register
5        broadcast data B, west station data A, feed station          top
6        west station data B                                          top
6        error read data and feed data registers                      gradient
7 to 10  products                                                     gradient
10 + c   increment output for slice c                                 gradient
11 + c   increment station                                            top
18       east strip station                                           top, east
19       output port register                                         top, east
=======  ===========================================================  ============

Inside slice c:

==========  ============================================================
Edge        Registers
==========  ============================================================
5 + c       control word and configuration beat
6 + c       spectra, phase A
7 + c       spectra, phase B
8 + c       coefficient read register, phase A
9 + c       coefficient read register, phase B
9 + c to    products
11 + c
11 + c to   adder tree, with the phase A sum folded into the last phase B
13 + c      stage
12 + c      increment register
14 + c      result chain register (17 in slice 3)
==========  ============================================================

A few points make this work with no alignment registers:

* The control word, with the bin index, runs one cycle ahead of its phase A
  data, so the coefficient address is registered while the spectra are still
  on their way. Each SRAM wrapper costs three edges (request register, macro
  access, read register), and this hides one of them.
* Spectra and results both flow west to east with one register per slice on
  each chain. Slice c is c cycles late on the way in and 3 - c cycles early on
  the way out. All four channels of a bin meet at slice 3 and the latency is
  the same for each bin.
* X_m is taken from the input pipeline, not from its macro.
* The gradient forms the increment word of the first slice of a pair in the
  first cycle of a bin and that of the second in the next cycle, and holds the
  words for slices 2 and 3 two cycles longer. Each increment bus then passes
  one station in the top, so slice c receives its word at edge 12 + c in both
  blocks of a pass.
* In the slice the word read at 8 + c + o waits for the increment, and the
  updated word goes back at macro cycle t + 14 + c + o.

The testbench measures the latency of each bin and the block period.

Memories
--------

There are 26 macros, all ASAP7 fakeram, single port, with a clock to output of
218 ps from their one typical view (an estimate).

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 20 32

   * - Role
     - Macro
     - Count
     - Where
     - Accesses per bin
   * - delay line, one spectrum each
     - fakeram_256x64
     - 8
     - top, ``u_delay_line``
     - see the slot table below
   * - coefficients, one per partition
     - fakeram_256x128
     - 16
     - four in each slice
     - one filter read, and one update write or configuration access
   * - error buffer, two halves
     - fakeram_256x128
     - 2
     - gradient
     - the filling half takes error words, the other serves the pass

A delay-line macro takes one access a cycle. By the age of the spectrum it
holds, in the two cycles of a bin:

======================================  ========================  ==================
Age of the slot                         Phase A cycle             Phase B cycle
======================================  ========================  ==================
8, the slot being overwritten           feed read of X_m-8        write of X_m
1                                       filter read of X_m-1      free
2 and 3                                 feed read                 filter read
4 to 7                                  feed read                 free
======================================  ========================  ==================

Because D is at least 2 the feed does not read age 1. All feed reads fall in
phase A and take a different macro from the filter read. The slot being
overwritten still holds X_m-8 in phase A, which covers the oldest age a pass
needs. A testbench assertion checks that no macro sees two accesses in one
cycle.

Each macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``) with
registered inputs and a read data register beside the macro. The kit's
simulation model ORs written data into the old word, and the project keeps a
corrected model in its place. Contents are not reset. After reset the
delay-line slots and both error halves are marked empty, and each slice clears
its four coefficient macros in parallel over 256 cycles before ``in_ready``
rises.

Partitions and ports
--------------------

Each partition input is registered within a few microns of its pin, and each
partition output comes from a register. The port timing is in the
specification. The sides and widths are:

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - Level
     - Ports
     - Bits
     - Side and layer
   * - ``gadolinite``
     - ``rst_n``, ``in_*``, ``in_ready``
     - 69
     - west
   * -
     - ``out_*``
     - 99
     - east
   * -
     - ``clk``, ``err_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 148
     - south
   * - ``gadolinite_slice``
     - ``spec_in_*`` (150), ``result_in_*`` (99)
     - 249
     - west, M6
   * -
     - ``cfg_in_*``
     - 79
     - west, M4
   * -
     - ``spec_out_*``, ``result_out_*``, ``cfg_out_*``
     - 328
     - east, same heights and layers as west
   * -
     - ``inc_*``, ``clk``, ``rst_n``, ``scan_*``
     - 140
     - south, M5
   * - ``gadolinite_gradient``
     - ``inc0_*``, ``inc1_*`` (258), ``feed_data`` (64)
     - 322
     - west, M6
   * -
     - ``err_*`` (106), feed control (``feed_valid``, ``feed_bin``,
       ``feed_half``, ``feed_pair``, ``feed_step``, 15)
     - 121
     - west, M4
   * -
     - ``inc2_*``, ``inc3_*``
     - 258
     - north, M5, under slices 2 and 3
   * -
     - ``clk``, ``rst_n``, ``scan_*``
     - 11
     - north, M5

The broadcast is 150 bits wide. A 22-bit control word (valid, first, bin,
update, partition, leak, active) goes one cycle ahead of the bin's phase A
data, and the phase B data follows on the same 128 bits. The configuration
chain is 79 bits (valid, hop, op, partition, bin and 64 data bits) and each
increment bus is 129.

The edges have room at two tracks a pin (M4 and M5 at 0.096 um a pin, M6 at
0.128 um):

* Slice west edge, 117 um. M6 gives 914 slots for 249 pins (27%). The
  configuration chain runs on M4 in the 31 um below the macros, 323 slots for
  79 pins (24%), and its feedthrough passes under them.
* Gradient west edge, 92 um. M6 gives 718 slots for 322 pins (45%), and M4 958
  slots for 121 (13%). The feed control shares M4 with the error pins because
  both are registered at edge 3 from stations of the top.
* Gradient north edge, about 42 um under each of slices 2 and 3. M5 gives
  about 437 slots for each 129-bit bus (30%).

Each slice inserts its bin into the result chain by shifting the chain input
down by 24 bits and putting the new bin at the top. The slices thus need no
position straps. Configuration beats carry a hop count that each slice
decrements. Register-read responses come from the configuration unit and
join the output path at the east station (edge 18), in the slot of their
header, which carries no bin and no slice response.

Bus plan
--------

About 1,030 bits cross between levels, on these buses:

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 14 18

   * - Bus
     - Bits
     - Path
     - Layers
     - Stations
   * - spectra broadcast
     - 150
     - delay line, north to the west strip, slice 0 west edge, then through
       each slice
     - M7 and M5 north, M6 east
     - broadcast register and west station in the top, one in each slice
   * - result chain
     - 99
     - through each slice, east strip, output port
     - M6 east, M7 north-south in the east strip
     - one in each slice, east strip station and output port register
   * - configuration chain
     - 79
     - configuration unit, west strip, then through each slice
     - M5 north, M4 east
     - with the control word, two in the top and one in each slice
   * - feed
     - 79
     - delay line east along the band to the gradient's west edge
     - M6 east, M5 rises
     - feed control station, feed register and feed station
   * - error
     - 106
     - south pins east of the delay line, about 110 um west of the gradient,
       to its west edge
     - M5 north, M4 east
     - port register and two stations
   * - increments 0 and 1
     - 2 x 129
     - gradient west edge, west along the band, north into slices 0 and 1
     - M6 west, M7 north
     - one each, halfway
   * - increments 2 and 3
     - 2 x 129
     - gradient north edge, west along the channel, north into slices 2 and 3
     - M5 north, M4 and M6 west
     - one each, in the channel

Inside a slice the feedthroughs run east on M6 over the macros, whose
obstructions stop at M4. M7 at the top is kept for north-south legs and the
clock.

The layers were first planned by direction of travel only. M6 and M4 run east
to west and M5 and M7 north to south in this kit, so every bus that changes
height or column needs a layer of the other direction, and the routed top
(run P5) showed where the plan was short of tracks. We changed it as follows,
with the track counts from the top's floorplan:

* The west strip between the die edge and slice 0 is 9.8 um wide. It has 153
  M7 tracks, of which the M7 supply pair blocks 20, so 133 are free for the
  150 bits of the spectra broadcast that turn north there. The broadcast takes
  M5 for the rest, and the configuration chain turns north on M5 as well
  (about 187 free M5 tracks in the strip), not on M7.
* Slices 2 and 3 span 266 um of the channel under the row, while the
  gradient's north edge spans 81 um under slice 3. The increments to slice 2
  run about 100 to 200 um west along the channel, whose 10 um height holds
  208 M4 and about 140 free M6 tracks, fewer than the 258 bits on M4 alone.
  Both buses use M4 and M6 there and M5 for the turns north.
* The error pins are on M5 on the south edge, so the error bus rises on M5.
  The feed's repeaters and the gradient's west pins stand at different
  heights, and the rises take M5, which each via stack from the cells passes
  anyway. The result chain turns in the 12 um east strip, from the slice's
  pin heights to the output pins, on M7.

Each bus is given its layer range in the layout once global placement is
done, since ranges held from the floorplan on steer the placer
(``flow/gadolinite/bus_routes.tcl`` finds the nets). After every stage that
adds or moves cells (the repair after placement, detailed placement, the
repair after the clock tree, the repair at global routing and the repair on
extracted wires after detailed routing) the flow finds the bus nets again and
gives new ones their range. It then moves every repeater of a bus that stands
between 6 and 20 um from the station register, partition pin or port that
ends its hop to that end, and legalizes the moved cells with all others held.
A cell that finds no free site near its end is moved once more, with its
neighbours free to give way (``flow/gadolinite/bus_cells.tcl``). A net of 6 um or less cannot hold a piece
over the allowance below, and a haul of 20 um or more is routed on the bus's
layers. Hold buffers on a bus within 20 um of the register that they pad are
therefore placed beside it. The flow stops at the first stage where a repeater
is still off its place, and after detailed routing also where a piece of bus
wire breaks the allowance below. Before that last check, a bus net that the
detailed router took off its layers loses its wires and is routed once more.
The error flags' bus ends at the pass scheduler's ``err_write`` registers as
well as at its stations, because the flags pass through them on their way to
the gradient. Left out of the flow's bus table, a slew buffer of that path
was neither moved beside its register nor held to the bus's layers, and ran
48.6 um on M2 (run I4). Port registers are left where placement puts
them: drawn to their pins, the output port registers took the result logic's
nets through the corner between slice 3 and the gradient, and the top did not
route (run B2).

``make bus-plan`` reads the routed top and fails on any piece of a bus's wire
longer than 7.3 um on another layer. Shorter pieces are pin access: the top's
M5 and M6 supply straps and their via stacks block the layers below them at a
5.4 um pitch, so the router may run up to that far on a lower layer from a pin
to a free track of the bus's layers, and the widest cell on a bus (SDFHx4,
1.67 um) and one pitch of offset at each via up to M7 (0.23 um) come on top.
Along a partition's edge a bus fans out to its pins, which stand at their own
pitch, in the 2 um band where the top's straps stop short of the partition, so
a piece in that band counts as pin access at any length. The same holds for
the band of 3.08 um along the die's edge, the 1.08 um margin outside the rows
and 2 um more, where the router fans the result chain out to the output pins
(run P13). The check counts a
bus's own wires, from its registers, pins and ports through buffers and
inverters. A haul behind a gate, such as the reset gating in front of a
station, is not counted.

The table below is generated by ``make plan-tables`` from run R24 and sets each
bus's plan beside its routed wire and the worst flat slack at the partition
pins that it crosses.

.. Made by make plan-tables from run R24: build/flat/bus_plan.tsv (bus plan of
   build/gadolinite/results/asap7/gadolinite/base/6_final.def) and flat slack from
   build/handoff/work/boundary/boundary.rpt.

.. list-table::
   :header-rows: 1
   :widths: 14 6 22 10 12 14 11 11

   * - Bus
     - Bits
     - Stations in the top, found
     - Layers planned
     - Feedthroughs
     - Routed length (um)
     - Worst setup SS, func (ps)
     - Worst hold FF, func (ps)
   * - spectra broadcast
     - 150
     - * control word to u_slice0: 1
       * phase data to u_slice0: 1
       * u_slice0 to u_slice1: 0
       * u_slice1 to u_slice2: 0
       * u_slice2 to u_slice3: 0
     - M5, M6, M7
     - u_slice0, u_slice1, u_slice2
     - M2 59, M3 49, M4 114, M5 8834, M6 15683, M7 6588
     - 314.0 (u_slice0/spec_in_data)
     - 93.0 (u_slice0/spec_in_data)
   * - result chain
     - 99
     - * u_slice0 to u_slice1: 0
       * u_slice1 to u_slice2: 0
       * u_slice2 to u_slice3: 0
       * u_slice3 to the output port: 2
     - M6, M7
     - u_slice1, u_slice2, u_slice3
     - M2 95, M3 344, M4 128, M5 1120, M6 5614, M7 4732
     - 118.2 (u_slice3/result_out_valid)
     - 45.5 (u_slice3/result_out_data)
   * - configuration chain
     - 79
     - * beat to u_slice0: 1
       * u_slice0 to u_slice1: 0
       * u_slice1 to u_slice2: 0
       * u_slice2 to u_slice3: 0
     - M4, M5
     - u_slice0, u_slice1, u_slice2
     - M2 14, M3 24, M4 5177, M5 3328
     - 451.6 (u_slice1/cfg_out_data)
     - 62.1 (u_slice0/cfg_in_bin)
   * - delayed-spectrum feed
     - 79
     - * feed control: 1
       * feed data: 1
     - M5, M6
     - none
     - M2 24, M3 16, M4 55, M5 786, M6 27742
     - 199.8 (u_gradient/feed_data)
     - 175.4 (u_gradient/feed_data)
   * - error
     - 106
     - * error flags: 3
       * error data: 3
     - M4, M5
     - none
     - M2 37, M3 54, M4 15746, M5 4894
     - 338.4 (u_gradient/err_half)
     - 86.3 (u_gradient/err_data)
   * - increment 0
     - 129
     - * u_gradient to u_slice0: 1
     - M6, M7
     - none
     - M2 70, M3 130, M4 185, M5 203, M6 52080, M7 11064
     - 228.5 (u_gradient/inc0_valid)
     - 101.8 (u_slice0/inc_data)
   * - increment 1
     - 129
     - * u_gradient to u_slice1: 1
     - M6, M7
     - none
     - M2 34, M3 63, M4 77, M5 116, M6 33803, M7 4222
     - 308.6 (u_gradient/inc1_data)
     - 45.7 (u_slice1/inc_data)
   * - increment 2
     - 129
     - * u_gradient to u_slice2: 1
     - M4, M5, M6
     - none
     - M2 14, M3 23, M4 10272, M5 2466, M6 7946
     - 484.3 (u_gradient/inc2_data)
     - 38.8 (u_slice2/inc_data)
   * - increment 3
     - 129
     - * u_gradient to u_slice3: 1
     - M4, M5, M6
     - none
     - M2 9, M3 16, M4 3206, M5 1754, M6 2679
     - 613.3 (u_gradient/inc3_valid)
     - 37.1 (u_gradient/inc3_data)

Floorplan
---------

The outline is a 2.5:1 rectangle. The four slices sit in one row along the
north, with 10 um channels between them, 10 um strips of the top west of slice
0 and east of slice 3, and a 10 um channel under the row. The south band holds
the top region in the west and the gradient in the east.

Sizes
~~~~~

Each partition is sized for 56% utilization with its macros counted, at 0.11
um2 a cell and the macro outlines (fakeram_256x128 16.72 by 84 um,
fakeram_256x64 16.72 by 42 um). The figures below are the estimates made
before synthesis. The floorplan scripts compute each partition's core from its
synthesized cell area with the same rule, and run P2 (``runs/``) gave a slice
core of 128.7 by 118.0 um, a gradient core of 80.6 by 95.0 um and a die of
573.4 by 229.8 um (2.495 to 1), with the slice at 57.5% and the gradient at
57.7% after placement.

The outline was frozen with the RTL at run P4, so the partitions now keep P4's
cores whatever later synthesis gives: 128.466 by 117.450 um for a slice and
80.568 by 95.040 um for the gradient, in a die of 572.5 by 229.2 um. Repair,
the tree and the spares add about two points of utilization after synthesis,
so the floorplan stops when the synthesized cells and macros fill a frozen
core outside 53 to 58%, which keeps the placed design within the 55 to 60%
that the floorplan check allows. Release 1.5's RTL fills 55.2% of the slice's
core and 55.3% of the gradient's at the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Derivation
     - Estimate
   * - slice
     - (24,000 x 0.11 + 4 x 1,404) / 0.56
     - 14,750 um2
   * - gradient
     - (19,000 x 0.11 + 2 x 1,404) / 0.56
     - 8,750 um2, 95 by 92 um
   * - top region
     - (10,000 x 0.11 + 8 x 702) / 0.56
     - 12,000 um2, 126 by 95 um
   * - south band height
     - gradient 84 um macros, 2 um halo below, 6 um of output registers
       above, and 3 um to the die edge
     - 95 um
   * - slice outline w by h
     - w h = 14,750 and 10 + 4 w + 30 + 10 = 2.5 (h + 10 + 95)
     - 126 by 117 um
   * - die
     - 554 by (117 + 10 + 95)
     - 554 by 222 um, 123,000 um2

The upright error-buffer macros set the band at about 95 um. Lying down they
would have allowed a 58 um band, for which the same formula gives 499 by
200 um, so standing them upright costs about 23% of die area. The band then
has about 32,000 um2 that neither the top region nor the gradient needs. It
holds the increment, feed and error stations, the clock entry and the hold
buffers.

Placement
~~~~~~~~~

A FinFET macro may be placed only in R0, R180, MX or MY. All macros stand
upright with their pin edge (west in R0) facing a register channel of about 8 um.
The upright macros also put their M4 supply pins across the M5 straps.

* Slice, 126 by 117 um. The four coefficient macros stand in R0 in a row
  along the north edge, about 99 um wide with their channels, leaving about
  13 um at each side for the chain registers. Their read data pins are at the
  lower end of the pin edge, next to the lanes, which fill the 31 um below the
  macros beside the increment pins on the south edge.
* Gradient, 95 by 92 um, centered under the channel between slices 2 and 3
  (x from about 366 to 461 um). The two error-buffer macros stand in R0 at the
  east side with their pins facing west, and the multipliers and input
  registers fill the west side next to its pins.
* Top region, 126 by 95 um at the west end of the band. The eight delay-line
  macros stand in two rows of four, the upper row in R0 and the lower in MX,
  so that the read data pins of both rows face the middle, where the read
  registers and the slot multiplexers sit. All accesses of a bin use the
  same address, which one register drives to all eight. The input ports,
  decode, pass scheduler and configuration unit sit west of them, next to the
  input pins.

``in_*`` and ``rst_n`` enter on the west edge in the band, with ``in_ready``
beside ``rst_n`` because a single gate joins them. ``out_*`` leave on the east
edge beside the east strip. ``err_*`` enter on the south edge east of the delay
line, about 110 um west of the gradient, because the error port registers
decide each error word's half in the same cycle from the pass scheduler's
state, which sits with the input decode. The station to the gradient then
carries the long haul. ``scan_en``, ``clk`` and the gradient's scan pins enter
on the south edge just west of the gradient, and each slice's scan pins stand
under that slice.

Clocking
--------

``clk`` enters on the south edge halfway between the clock pins of slices 0
and 3 (x = 286.2 um). The clock structure is designed from the floorplan and
built by the project's own scripts: ``flow/common/clock_cells.tcl`` holds the
steps, ``flow/common/clock_tree.tcl`` builds each partition's tree,
``flow/gadolinite/clock_tree.tcl`` the trunk and the top's own branch, and
``flow/common/clock_balance.tcl`` balances the result. The tree step keeps the
tree as it stands and adds no cell. Every register of the die sees the clock
through eight cells, pads aside: four in the trunk and four in its partition's
(or the top's) branch. All clock cells are LVT.

Trunk
~~~~~

Each cell of the trunk is placed at a point that the script finds by query,
and the trunk's nets are held to M6 and M7. On M5 to M7 the west leg changed
track nine times through M5 and M4 in the band under slices 0 and 1, where its
double spacing found no free M6 neighbours, and its series resistance rose
from 1.83 to 2.33 kOhm against the east leg's (runs C16 and S2).

=================  ==========================================  ======================================
Cell               Placed at                                   Drives
=================  ==========================================  ======================================
port buffer,       beside the ``clk`` pin                      the two centre buffers
BUFx24
centre buffers,    in the channel under the slice row,         on its side, the partitions' buffer
BUFx24             straight north of the pin, at the           and the top's buffer
                   channel's middle height
side buffers,      in the channel, halfway between the clock   the nodes of those two slices, or the
BUFx24             pins of the two slices on that side         top's nodes on that side (and the
                                                               gradient's node on the east side)
partition nodes,   2 um outside each partition's clock pin     the partition's clock pin
BUFx12
top nodes          at the centre of each pair of the top's     two region roots on the same side of
                   region roots on one side of the port        the port, or one
=================  ==========================================  ======================================

The two long legs, 101 um north from the port and 141 um east or west along
the channel, each carry one buffer's input. The four slice pins are 70 um from
their side buffer. The top's roots are paired on each side of the port
separately, because a node that drove a root on each side stood near the port,
reached two roots 142 um apart and set the level's target for every other
root (run R20). The partition nodes keep their cells through the balance, and
the trunk keeps its own but for the top's two side buffers (below). A partition's own constraints keep the specification's BUFx4 as
the driver of every input, ``clk`` included, which sign-off checks. Its tree is
therefore laid out and signed off with a slower edge at the pin than the node
gives it at the top, which moves its registers evenly and changes no balance.

Branches
~~~~~~~~

Below each partition's clock pin, and below each of the top's region roots,
the branch is the same:

=================  ===========================================================
Level              Design
=================  ===========================================================
region roots       four in a partition and up to twelve at the top (eleven
                   in run C16), each at the centre of its share of the loads
                   below, except that a slice's stand 0.8 of the way from
                   its clock pin to that centre (run K1)
gate buffers       one beside each clock-gate copy, so that every gate's
                   input is driven by a buffer of its own
clock gates        each gate is copied once for every twelve leaf clusters
                   within 80 um, with the same enables, and each copy sits at
                   the centre of its clusters
ungated branch     two buffer levels, fanout four within 80 um, standing for
                   the gate buffer and the gate
leaf clusters      at most 48 registers within 50 um under one buffer, and a
                   leaf of its own for each SRAM's clock pin (in a slice
                   and at the top, the SRAM's clock gate stands in for that
                   leaf)
=================  ===========================================================

A gated and an ungated register therefore both sit four cells below the
partition's pin. The balance then sizes every cell below the trunk, level by
level from the top down, so that its loads see the clock as close as its
candidates allow to the level's target at SS and FF together. In the
partitions the candidates run from BUFx2 to BUFx24 (ICGx2 to ICGx8DC for the
gates). At the top they stop at BUFx12, and at BUFx4 for a gate buffer, which
drives a single gate, because of the clock power (below). A larger cell is
taken only where it comes more than 2 ps closer. Leaves still ahead of the
target get a BUFx2 pad in front, twice over: from 10 ps ahead in a slice and
from 15 ps at the top and in the gradient, whose registers sit closer
together. At the top an early gate buffer is padded first, before the levels
below it are sized, so that one pad serves its whole gated branch. With the
pads a register is 8 to 11 cells from the port (run C16). The sizes are chosen on placement estimates with the
kit's extraction rules in force, because plain estimates read the tree's long
wires 30 to 40 ps late.

At the top, each partition's registers see the clock at its pin plus the
insertion that its timing view gives (the middle of its shortest and longest
clock tree paths, read for the slew at the pin). The view has no derate, while
the pin's arrival carries the constraints' 5% late derate, so the view's share
is derated alike before the comparison. Without that a slice read about 9 ps
earlier than it is against the top's own registers, took a pad, and came 13
to 20 ps behind them on the routed top (runs R19 and C18). The top's own registers, each
slice and the gradient are compared by their mean arrival at SS, and a group
more than 10 ps ahead of the latest gets pads in front of its node (or of the
top's side buffers). A pad that does not bring the group closer, or leaves it
more than 5 ps behind the latest, is taken out again: one pad is about 19 ps
at SS, and in run I3 it moved slices 2 and 3 from 10.3 ps ahead to 9.6 ps
behind, which set the insertion (runs I3 and K2). The top's own registers
are then brought closer by the size of the top's two side buffers (BUFx8 to
BUFx24), which moves them in steps of about 10 ps, with at most 100 ps of
slew at the nodes that they drive. Left 7.5 ps ahead of the slices at this
step, the top's registers were 11.3 ps ahead after routing, and the increment
stations set the skew against the slices at 34.0 ps (run C19). With BUFx12
the top's mean came within 3.1 ps of the latest group after routing (run
C20). The gradient's node hangs on the east side buffer, so its size also
moves the gradient, which the step does not compare again (review row K-W1).

Release 1.5 put a clock gate in front of each coefficient SRAM. As a gate
under the region roots, with its own gate buffer at the SRAM's clock pin on
the slice's north edge, 118 um from the clock pin, it pulled two of the four
roots north, the pin's own wire grew, and every register of the slice came
about 16 ps later (run I2). In a slice the SRAM's gate therefore takes the
place of the pin's leaf buffer under the ungated branches, so the SRAM keeps
four stages from the pin, and the roots stand 0.8 of the way from the pin to
their loads' centre, which keeps the pin's wire at 21 fF at the tree step.
The top's own SRAM gates take their leaves' place in the same way (run B4).
There they hold the top's tree where it was when the error flags' bus cells
moved (below): with a leaf buffer behind each gate, the top's registers came
about 8 ps later and the insertion reached 425.3 ps (run I5). The gradient
keeps the layout of its gates (run K1).

Budget
~~~~~~

We budget 350 ps of insertion at SS: about 150 ps from the port to a
partition's clock pin, about 200 ps from the pin to its registers, and the
top's own registers no later than the latest partition register. The 40 ps of
skew between registers that talk is judged as ``make clock-report`` measures
it, on extracted wires without derates, and is shared as 10 ps between the
groups, 25 ps inside a partition and 5 ps between the trunk's pins. The OCV
stays in the timing checks and the port budgets.

``scripts/clock_budget.py`` derives each stage from the kit's Liberty tables
and the platform's wire resistance and capacitance, for the loads and lengths
of this floorplan. It gives 273 ps from the port to a slice's pin and 237 to
243 ps inside at SS (199 and 163 to 171 ps at FF). The routed tree is 20 to 30%
faster than this model, because the platform's wire values run high against
extraction: run S4 measures 205 to 215 ps to the slice pins and 372 to 408 ps
at the registers (run C16, 202 to 215 and 372 to 412 ps). Either way eight
cells of 45 to 55 ps, with 312 um from the port to the far slices' pins, do
not reach a register in 350 ps, which needs 44 ps a cell. The budget stands,
and the item stays open in ``signoff/pending`` with run C16's figure, which
Release 1.4's layouts stay under.

The skew holds: 29.7 ps at SS and 27.2 ps at FF between registers that talk,
and the partitions' registers and the top's within 10 ps of each other by
their means (run S4). The four slices' pins, read at their region roots, see
the clock within 2.1 ps of each other at SS and 1.5 ps at FF, inside the 5 ps
share of the trunk (run S4). Run C16 had 6.6 ps, and run S2 6.9 ps, from two
causes that we traced on C16's layout: the west leg's detour above, and the
gradient's node on the east slice buffer, which held slice 3 about 4 ps
behind slice 2. The gradient's node now hangs on the east top buffer.
The whole skew stays within 40 ps. Each clock gate's stage (the gate with its wire to the
leaves) measured 16 to 48 ps at SS (median 31 ps) and 9 to 29 ps at FF in
run C14. The
ungated branch's second level stands for it, and the balance sizes both to
the same target at both corners.

The port registers of every level keep their offset from the level's mean
clock arrival within 30 ps at SS and at FF, and the offset may move by at most
10 ps from SS to FF (``make clock-report``), because the port budgets are
counted from that mean. In run C16 the worst port register sits 13.6 ps from
its mean in ``func`` and 17.0 ps in ``shift``, where every register of a chain
counts, and moves by at most 9.7 ps. The balance aims at 50 ps of slew at each
level's loads at SS, where the candidates allow. Register and gate clock pins
stay under sign-off's 60 ps at typical (45.1 ps in run C16), while the trunk's
and the roots' inputs reach about 85 ps at SS against Liberty's 320 ps.

Clock power
~~~~~~~~~~~

Most of a tree's power at typical is the switching of the leaves' nets, which
carry the registers' clock pins and which any tree pays. The rest is the cells'
internal power, which at 1 GHz follows a buffer's size far more than its load:
sign-off's power check of run C14 reads about 1.1 uW for a BUFx2, 2.0 for a
BUFx4, 4 for a BUFx8, 5.7 for a BUFx12 and 12 uW for a BUFx24. In C14 the
top's balance had chosen 31 BUFx24 and 7 BUFx16f below the trunk, nine of the
BUFx24 as gate buffers that drive one gate each, and had padded 109 leaves
behind early gate buffers. That put the top at 2.225 mW against Release 1.2's
1.971 mW.

The top's candidates therefore stop at BUFx12 (BUFx4 for a gate buffer), and
its early gate buffers are padded instead of their leaves. With C14's cell
counts and the figures above we predicted about 0.3 mW less at the top: 0.14
mW from the branch and leaf cells, 0.10 mW from the gate buffers and 0.06 mW
from about 70 fewer pads. That would bring the top to about 1.92 mW and the
instance (the top, four slices and the gradient) about 0.45 mW under Release
1.2's 10.717 mW. Run C16 measures 1.918 mW at the top and 10.260 mW for the
instance, 0.457 mW under Release 1.2. The trunk (0.17 mW) and the partitions'
nodes (0.09 mW) keep their cells, since the slice pins' spread and the port
registers' move depend on them.

Clock gates sit in the ``clock_gate`` wrapper, which holds the gate open while
reset is asserted so that a synchronous reset reaches the flops behind it.
``scan_en`` drives the test enable of each gate and of each copy.

Reset
~~~~~

``rst_n`` is registered at its port and then once more, in a separate register
for the top's logic and for each partition, placed beside its destination. The
flops thus see reset two cycles after the port does, which gives the ``out_valid`` timing
of the specification's Reset section. The specified minimum of 8 cycles
covers this pipeline and a clock gate's latch.

Power grid
----------

* Partitions use M1 and M2 rails and M5 and M6 straps, have their supply pins
  on M6 and stay at or below M6.
* The top uses the same rails and straps in its region and strips, M7 straps
  (0.544 um at 5.4 um) that cross everything and join the partitions' M6
  pins, and an M8 and M9 mesh over the whole die: M8 2 um at 6 um, M9 4 um at
  10 um.
* The mesh is fed on M9 from a modeled bump array of 16 um pads, 44 a rail,
  each rail on a 50 um grid, the VSS grid 25 um off the VDD grid in both
  directions, and the array centered on the die. The M9 straps are aligned so
  that each pad lies across two straps of its own rail. Sign-off reads the
  pads as feed points on those straps (``make bump-sources``).

Static drop must stay within 3% per rail. The drops of the two levels add, so
we give 2.0% to the top and 1.0% to each partition. The macros are taken at
4 mW for each of the 18 fakeram_256x128 and 2.5 mW for each of the eight
fakeram_256x64 (92 mW in all), and the logic at the activity of the
testbench's workload run. The partitions' strap pitch is set where the first
placed slice meets its 1.0%. The top's mesh was sized from the drop map of
runs P5 to P12 (``runs/``): the 1.6 um M8 and M9 straps of P4 read 3.3%, and
the last step, M7 at 5.4 um instead of 10.8 um, took the top from 1.94% to
1.46%, because sign-off draws each partition's current from its M6 pins at
the partition's middle. Every drop and power figure is an estimate: the SRAMs
have abstract power views, to which sign-off adds the assumed 4 mW and 2.5 mW
a macro, and one typical timing view.

Scan and Vt
-----------

There are 24 scan chains, four in each slice, four in the gradient and four in
the top's registers, each under about 1,300 flops (an estimate). The RTL has
no chains and drives ``scan_out`` to 0. Flops are swapped for scan flops after
the floorplan, and chains are stitched by location after the first global
placement. ASAP7 scan flops have only a QN output. The chains therefore
invert, and the scan shift simulation expects it.

``func`` holds ``scan_en`` at 0. ``shift`` leaves it free and times it as an
ordinary input on the 10 ns clock, so the enable's buffer tree is timed and
repaired for hold.

Flops and clock buffers are LVT. SLVT is used only where a path needs it, and
hold buffers may be RVT.

Power
-----

Power is read from sign-off's power check on the testbench's workload run at
typical (``make power-breakdown`` gives the table below for every level, and
the same for the partition_rotation run). The workload runs four active
partitions at full rate with a pass in 10 of its 12 blocks, so the lanes'
gates are open in 94.6% of cycles and idle gating has little left to take.
Every figure rests on the abstract SRAM models and is an estimate.

Release 1.4 (run A1, on the layouts of run R11), in mW:

==============================  =======  ========  =======
Group                           Slice    Gradient  Top own
==============================  =======  ========  =======
Macros, assumed figure          16.00    8.00      20.00
Macros, Liberty                 11.40    5.65      22.68
Clock network                   1.93     0.68      2.56
Registers                       4.76     2.23      3.83
Combinational                   5.15     2.49      4.79
power_mw                        39.24    19.04     229.85
==============================  =======  ========  =======

The top's power_mw counts the four slices and the gradient with their own
runs. The Liberty views of the macros charge 1.345 pJ on each edge of the
clock pin, whether or not the macro is enabled, which is 2.69 mW a macro at
1 GHz and 74 of the 138 mW that the whole block spends above the assumed
figures. The wrappers clocked the macros on every cycle, while the workload
holds a slice's coefficient requests in 55 to 59% of cycles, the error
buffer's in 28 to 36% and the delay line's in 16 to 47%. Outside the macros
the largest single users are the lane multipliers (3.26 mW a slice), the
gradient's multipliers (3.10 mW), the top's bus repeaters and hold buffers
(3.12 mW) and the lanes' operand and adder-tree registers (1.65 mW a slice).

Measures, with the saving predicted from the breakdown (mW):

================================================  ======  ========  =======
Measure                                           Slice   Gradient  Top own
================================================  ======  ========  =======
Macro clock gated by the registered request       4.72    3.69      16.01
Write data registers loaded on writes only        0.39    0.08      0.23
Complex products with three multipliers           0.75    0.50      --
Operand copy and delay registers removed          0.26    0.24      --
Downsizing above the margin (below)               0.20    0.10      0.40
Bus repeaters sized against their slack           --      --        0.30
Spare flops behind a gate of their own            0.03    0.02      0.50
Total                                             6.35    4.63      17.44
================================================  ======  ========  =======

* Macro clock. Each wrapper gates its macro's clock with the registered
  request, the same signal that drives the macro's enable, so a macro sees an
  edge only in the cycle of its access. The saving is 2.69 mW for each macro
  times its idle share, less about 4 uW for each new gate.
* Write data. The write data registers (128 or 64 flops a macro) were loaded
  with every request, reads included. They now load on writes, which are 4 to
  12% of cycles.
* Three multipliers. A complex product (a + jb)(c + jd) is formed as
  c(a + b) - b(c + d) and c(a + b) + a(d - c), exact in integer arithmetic.
  The lanes' multiplier arrays shrink by about 16% in partial products and
  their product, partial and kind registers by a quarter in count. The
  gradient's 12 by 8 products shrink likewise.
* Registers. The lanes keep a second copy of their samples for fanout (128
  flops, 0.26 mW), which the three-multiplier form no longer needs. The
  gradient delays the words of slices 2 and 3 by two registers (256 flops,
  0.24 mW), which a later start of the same products can replace at equal
  latency.
* Downsizing. Cells whose setup slack at SS stays above the margin are
  downsized on the routed database, with hold at FF kept. The margin is the
  spares' reach budget of two connections, 66 ps at SS (section Spare cells),
  so a later metal-only change still meets timing. Flops and clock cells stay
  LVT. The prediction takes a tenth of the combinational power of the cells
  that can move, which the runs measure.
* Bus repeaters. At the top 3,940 slew buffers and 7,012 hold buffers on the
  bus hops take 2.6 mW. The prediction took them into the downsizing stage,
  but that stage holds every cell between a pin and its register, which
  includes every bus repeater and hold buffer, so this share was not taken
  (below).
* Spare flops. The top's 138 spare flops added 0.64 mW of clock power in
  Release 1.4 for their leaves. A gate for each group of clusters stops their
  clock in functional mode (section Spare cells).

The function at the ports does not change with any of these: every output
stays the same in every cycle, and the latency stays 20 cycles.

Each level's sign-off configuration holds a power goal of Release 1.4's
figure less the total predicted for that level: 32.89 mW for the slice, 14.41
mW for the gradient, and 182.38 mW for the top, which counts four slices
and the gradient. The predicted savings are 27% of the
slice's power above the assumed macro figure, 42% of the gradient's and 34% of
the whole block's.

Measured
~~~~~~~~

Each measure was laid out on its own before the next (runs L1 to L4) and the
whole release was then signed off (run I2). In mW:

=============================================  =====  =====  =====  =====  ======  ======
Measure                                        Slice         Gradient      Top own
---------------------------------------------  ------------  ------------  --------------
\                                              Pred.  Meas.  Pred.  Meas.  Pred.   Meas.
=============================================  =====  =====  =====  =====  ======  ======
Macro clock gated by the registered request    4.72   4.67   3.69   3.64   16.01   15.96
Write data registers loaded on writes only     0.39   0.54   0.08   0.14   0.23    0.49
Three multipliers and the operand copy         1.01   0.79   0.50   0.32   --      --
Gradient's delay registers for slices 2, 3     --     --     0.24   0      --      --
Downsizing above the margin                    0.20   0.08   0.10   0.00   0.40    0
Bus repeaters sized against their slack        --     --     --     --     0.30    0
Spare flops behind a gate of their own         0.03   0      0.02   0      0.50    0
=============================================  =====  =====  =====  =====  ======  ======

* The macros' gates saved what the breakdown predicted. The write data gates
  saved more, because the macros' write data pins also stop switching on
  reads.
* The operand copy was removed inside the three-multiplier change, but the
  three products take 8, 9 and 9 bits a lane, so 208 operand flops replace
  256 and only 48 go (0.105 mW, against 0.26 predicted).
* The gradient's delay registers stay. Its product unit is busy in every
  cycle of a pass, and at each pass boundary the first bin of slices 0 and 1
  follows the last bin of slices 2 and 3 by two cycles, so the later words
  cannot be computed later (section Gradient products).
* Downsizing takes only threshold swaps (section Downsizing), and most of the
  logic's power is switching, which a threshold does not change. At the top
  it holds every cell between a pin and its register, so neither the top's
  0.40 mW nor the bus repeaters' 0.30 mW was taken.
* The spare flops' gates moved the top's placement so that ERRDROP missed
  setup (runs G1 to G3), so they stay out (section Spare cells).

The goals are therefore missed, and each miss stands in ``signoff/pending``
with its figure. In Release 1.5, whose slice tree was balanced again after I2
(section Clocking), the slice spends 17.06 mW above the assumed macro figures
against Release 1.4's 23.24 (27% less), the gradient 6.93 against 11.04 (37%
less) and the whole block 92.56 against 137.84 (33% less; the FREEZE top reads
184.56 mW against 229.84, run R15). Outside the macros' Liberty power as well,
the slice's logic and clock fell from 11.84 to 10.34 mW (13%) and the
gradient's from 5.39 to 4.95 mW (8%, run I4's breakdown). Release 1.5.1,
which lays out the top alone again, reads 184.42 mW (run R17), Release 1.6,
whose top also holds FREEZE, ERRDROP and the new error numbering in its
netlist, 184.56 mW (run R20), and Release 1.7 184.63 mW (run R24).

Downsizing
~~~~~~~~~~

After routing, every level goes through a downsizing stage
(``flow/common/downsize.tcl``) before its final report. A logic cell whose
worst setup slack at SS stays above a margin takes a higher threshold, and it
can also take a smaller drive of its own function. The margin keeps room for a
later metal-only change. The spare plan (section Spare cells) allows 33 ps at
SS for each connection from the logic to a spare, and a change joins a path
through at most two such connections, so a path needs 66 ps to take one. The
margin is therefore 66 ps at SS, and a swap is kept only while every path
through the cell keeps it. Note that this is a floor. With the final report's
parasitics, ERRDROP's two spares and their wires take 111 ps on its worst
path on the downsized top and 140 ps on Release 1.4's, which still met with
+60.2 and +39.7 ps (run D1).

The stage leaves these cells as they are:

* flops, clock gates and every cell of the clock network, which stay LVT
* spare cells, dont_touch cells and tie cells
* the cells between a port, a macro pin or a partition pin and the nearest
  register, which carry the port budgets, the stations and the timing views

A swap is checked at SS with every other swap in place. The cell's own paths
must keep the margin, every driver of its inputs and every cell that it drives
must keep its slack or the margin, whichever is lower, and no slew,
capacitance or fanout limit may break. The timer takes the worst slew of a
cell's inputs to its output, so a swap can still slow a critical path that
merges downstream. Each endpoint under the margin must therefore keep its
slack before the stage, and every other endpoint the margin, and the swaps in
the fan-in of an endpoint that breaks this rule go back. Cells with a hold
slack under 20 ps at FF, and the cells that they drive, are left alone.

Each corner is timed in a session of its own, because two corners in one
session mix their clock latencies. The stage fails if the worst setup slack at
SS falls, if an endpoint breaks the rule above (both read at the report's 0.1
ps), if the worst hold slack at FF falls, or if a hold slack at FF turns
negative or falls where it was negative before. The last case is there for the
top, where the flow's own port constraints leave the path from ``rst_n`` to
``in_ready`` at about -15 ps of hold (sign-off times the ports by their
budgets and passes them).

A new threshold keeps the cell's footprint and pins, so the routing stays as it
is. A smaller drive moves the pins, and the nets of those cells must be routed
again. On the slice that route took up to 1.8 ps from port paths under the
margin whose own cells had not changed, which the rule above does not allow,
and resizing saved no more power than the threshold swaps alone (run D1).
The stage therefore swaps thresholds only (``DOWNSIZE_SIZES = 0`` in
``flow/layout.mk``), and resizing with its incremental route is kept as an
option.

Budgets
-------

Each partition port has its register within a few microns, and the register
at the far end sits in the next slice, the gradient or a top station. We share
a hop of 1,000 ps as 270 ps inside the launching partition, 430 ps of top
wiring, 270 ps inside the capturing partition and 30 ps of uncertainty, so a
partition port sees 700 ps outside. The 430 ps, less up to 40 ps of skew, is
enough for the longest top hop (about 200 um, from the delay line to the west
station or on either side of the increment 0 station) with repeaters.

The slice chains are the exception. Their east pins are driven from the
west-edge chain registers across the slice, so the launching slice gets 420 ps
(clock to output and the 129 um feedthrough) and the capturing slice 210 ps
(pin buffer, hold buffers and setup), with 20 ps for the 10 um channel, 30 ps
of uncertainty and 320 ps left over. The chain inputs therefore see 760 ps
outside and the chain outputs 550 ps. Run P1 showed the feedthrough 54 ps over
a 270 ps share, and the routed slice of run P3 used about 380 ps of it. The
capturing side needs its 210 ps because its hold check starts at 0 ps and both
ends of the port path carry the tree's derated latency (about 23 ps of the
window at SS). Run P3 left 110 ps too narrow to pad hold at FF without
breaking setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Budget
     - Value
   * - clock
     - 1.000 ns in ``func`` and 10 ns in ``shift``, uncertainty 30 ps setup
       and 8 ps hold, 5% OCV and 10% on the SRAMs, which have one view
   * - clock tree
     - 350 ps insertion, 40 ps skew between registers that talk, slow corner
   * - top ports, ``func``
     - ``in_*`` and ``rst_n`` 400 ps, ``out_*`` 450 ps, ``err_*`` 550 ps from
       the clock, driven by BUFx4 into 5 fF
   * - top ports, ``shift``
     - 4.0 ns in and out
   * - partition ports, ``func``
     - 0.70 ns input and output delay; slice chain inputs 0.76 ns and chain
       outputs 0.55 ns; ``rst_n`` 0.40 ns; scan inputs 0.60 ns and outputs
       0.65 ns; not locked
   * - partition ports, ``shift``
     - 7.0 ns, ``rst_n`` 4.0 ns, scan 5.0 ns
   * - cells (estimates)
     - slice 24,000, gradient 19,000, top 10,000. The locked counts are twice
       these as a ceiling, and each level's count is reported against its
       estimate. Run P2 synthesized 17,174, 9,039 and 8,594 cells, so
       ``LANES`` stays at 8, the top of the accepted range. The corrected size
       is 16,708, 9,039 and 8,530 synthesized cells (84,401 for the top with
       its five partition copies), and 130,769 placed logic and clock-tree
       cells over the whole design (run R1, ``make flat-cells``), 5% over the
       specification's 125,000, most of the growth being hold and repair
       buffers. Taps (24,633), fill and decaps, and the 26 macros are counted
       apart
   * - utilization
     - 56% in each partition
   * - routing
     - M1 to M6 in partitions, M1 to M7 at the top, M8 and M9 for power
   * - Vt
     - SLVT at most 32% of the cells of each level
   * - static IR drop
     - 2.0% top, 1.0% each partition
   * - latency
     - 20 cycles for each bin, limit 22 (testbench figures
       ``latency_cycles`` and ``latency_min_cycles``)
   * - throughput
     - one block every 512 cycles (figure ``block_cycles``)

Boundary timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip integration times the top on the partitions' timing models, and the
receiver DSP times each instance on the top's model. Both kinds of model are
checked against the routed layouts with their extracted parasitics.

``make boundary-timing`` times the top on the partitions' models and the whole
hierarchy flat, in ``func`` and ``shift`` at the slow and fast corners, and
compares the worst setup and hold path through every partition pin. ``make
top-model`` times the top's model in a wrapper under the top's own
constraints at every corner and mode and compares every port's worst setup and
hold path with the routed top and its partitions. In both, the model may read
a slack at most 5 ps above the layout's (optimistic) and at most 20 ps below it
(pessimistic). The top's model must also carry the block's insertion: its
clock tree paths, plus the arrival at its clock pin, must lie within 5 ps of
the earliest and latest clock arrival on the routed top and of the clock
report's highest insertion.

The models are written from the same parasitics that sign-off extracts, with
propagated clocks and without the constraints' derates and driving cells. The
late and early clock-to-output arcs are the level's own late and early
arrivals, so the user's OCV derate applies once. An output's wire inside the
level is part of its arcs. An input's wire is lumped at the pin, which in early
analysis slows the top's driver and hides hold, so each input's early
capacitance counts only half of its wire (runs H2 to H4). The clock pin's
inner wire, lumped at the pin, slowed the top's node buffer in front of it by
5.5 ps, so the clock pin counts 0.7 of its wire, early and late (run H6).
That share holds for drivers of the pin from BUFx6f to BUFx24 (run H7).
What remains on the final layouts:

============  =====  =====================  =====================
Models        Check  Slow, model less flat  Fast, model less flat
============  =====  =====================  =====================
partitions    setup  -17.7 to +1.8 ps       -14.5 to +1.0 ps
partitions    hold   -21.0 to +4.6 ps       -11.8 to +3.4 ps
top, ports    setup  -4.0 to +0.5 ps        -4.2 to +0.2 ps
top, ports    hold   -9.1 to +0.0 ps        -2.9 to +0.0 ps
============  =====  =====================  =====================

The figures are from the release run R24, with the top of Release 1.7 (R20,
Release 1.6: -20.8 to +4.8 ps for the partitions' hold at SS). The
partitions give the same figures in both modes, the top's ports read up to
3.0 ps lower in ``shift`` than in ``func``, and the typical corner of the top
lies between the two. The largest optimistic figure, +4.6 ps of hold, is on a
result chain output of slice 3. The largest pessimistic one, -21.0 ps of hold
at SS on the result chain hops from ``result_data_q[88]`` of one slice to
``result_data_q[64]`` of the next, is 1.0 ps beyond the bound, and ``make
boundary-timing`` fails on it (``signoff/pending``). In the capturing slice,
``result_in_data[88]`` runs 46 um from its pin to its first cell, a hold
buffer, on its way to the chain register at the east edge. The model counts
half of that wire in the pin's early capacitance, which brings the launch
8.7 ps early, and reads the hold arc at the pin's slew rather than at that
buffer's, which asks 12.3 ps more (run records *I4 to R16: Release 1.5* and
*I6 to R18: Release 1.5.1*). Release 1.4 read -15.1 ps on the same kind of
hop. Buffers beside the pins brought the models within -19.2 ps but cost
the slice 0.8 ps of setup, and the chain registers at the west pins, which
these budgets assume, cost it 8.8 ps for the hold padding of the shortened
inputs (run record *J1 to J7: flat hold and the partition models*). The run record *H1 to H7: timing models that chip integration can close
on* gives the causes of the rest.

The table below is generated by ``make plan-tables`` from run R24 and gives
each pin group's budget and its worst flat slack in ps over every copy of the
partition.

.. Made by make plan-tables from run R24: flat slack from build/handoff/work/boundary/boundary.rpt,
   budgets from constraints/gadolinite_slice_func.sdc, constraints/gadolinite_slice_shift.sdc,
   constraints/gadolinite_gradient_func.sdc, constraints/gadolinite_gradient_shift.sdc.

========  ================  ======  ======  ======  ======  ========  =======  ========  =======
Level     Pin group         Dir     Copies  Budget  Budget  Setup SS  Hold FF  Setup SS  Hold FF
                                            func    shift   func      func     shift     shift
========  ================  ======  ======  ======  ======  ========  =======  ========  =======
slice     cfg_in_bin        input   4       760     7000    506.8     62.1     9506.8    same
slice     cfg_in_data       input   4       760     7000    451.6     75.3     9451.6    same
slice     cfg_in_hop        input   4       760     7000    493.6     63.5     9493.6    same
slice     cfg_in_op         input   4       760     7000    504.7     72.8     9504.7    same
slice     cfg_in_part       input   4       760     7000    492.0     74.2     9492.0    same
slice     cfg_in_valid      input   4       760     7000    474.0     75.5     9474.0    same
slice     result_in_data    input   3       760     7000    400.1     53.0     9400.1    same
slice     result_in_first   input   3       760     7000    414.4     176.1    9414.4    same
slice     result_in_kind    input   3       760     7000    443.4     166.7    9443.4    same
slice     result_in_valid   input   3       760     7000    435.7     174.7    9435.7    same
slice     spec_in_active    input   4       760     7000    536.1     99.2     9536.1    same
slice     spec_in_bin       input   4       760     7000    478.7     110.5    9478.7    same
slice     spec_in_data      input   4       760     7000    314.0     93.0     9314.0    same
slice     spec_in_first     input   4       760     7000    414.1     103.8    9414.1    same
slice     spec_in_leak      input   4       760     7000    395.6     128.0    9395.6    same
slice     spec_in_part      input   4       760     7000    438.5     122.6    9438.5    same
slice     spec_in_update    input   4       760     7000    380.0     104.2    9380.0    same
slice     spec_in_valid     input   4       760     7000    528.0     108.3    9528.0    same
slice     cfg_out_bin       output  3       550     7000    506.8     108.2    9506.8    same
slice     cfg_out_data      output  3       550     7000    451.6     108.7    9451.6    same
slice     cfg_out_hop       output  3       550     7000    493.6     113.8    9493.6    same
slice     cfg_out_op        output  3       550     7000    504.7     96.9     9504.7    same
slice     cfg_out_part      output  3       550     7000    492.0     109.0    9492.0    same
slice     cfg_out_valid     output  3       550     7000    474.0     136.6    9474.0    same
slice     result_out_data   output  4       550     7000    157.8     45.5     9157.8    same
slice     result_out_first  output  4       550     7000    268.4     176.1    9268.4    same
slice     result_out_kind   output  4       550     7000    314.9     166.7    9314.9    same
slice     result_out_valid  output  4       550     7000    118.2     174.7    9118.2    same
slice     spec_out_active   output  3       550     7000    544.4     114.3    9544.4    same
slice     spec_out_bin      output  3       550     7000    491.0     110.9    9491.0    same
slice     spec_out_data     output  3       550     7000    405.7     93.1     9405.7    same
slice     spec_out_first    output  3       550     7000    414.1     176.9    9414.1    same
slice     spec_out_leak     output  3       550     7000    395.6     136.3    9395.6    same
slice     spec_out_part     output  3       550     7000    438.5     138.8    9438.5    same
slice     spec_out_update   output  3       550     7000    380.0     151.9    9380.0    same
slice     spec_out_valid    output  3       550     7000    528.0     125.9    9528.0    same
slice     inc_data          input   4       700     7000    400.1     38.8     9400.1    same
slice     inc_valid         input   0       700     7000    no path   no path  no path   no path
slice     rst_n             input   4       400     4000    363.4     46.7     9363.4    same
slice     scan_en           input   4       600     5000    no path   no path  3626.7    177.4
slice     scan_in           input   4       600     5000    191.6     42.3     5591.6    same
slice     scan_out          output  4       650     5000    227.5     86.5     5677.5    same
gradient  err_bin           input   1       700     7000    535.8     88.8     9535.8    same
gradient  err_data          input   1       700     7000    564.1     86.3     9564.1    same
gradient  err_half          input   1       700     7000    338.4     189.4    9338.4    same
gradient  err_valid         input   1       700     7000    557.1     105.2    9557.1    same
gradient  feed_bin          input   1       700     7000    213.8     195.0    9213.8    same
gradient  feed_data         input   1       700     7000    199.8     175.4    9199.8    same
gradient  feed_half         input   1       700     7000    269.8     220.6    9269.8    same
gradient  feed_pair         input   1       700     7000    247.8     229.3    9247.8    same
gradient  feed_step         input   1       700     7000    271.4     213.6    9271.4    same
gradient  feed_valid        input   1       700     7000    305.1     201.8    9305.1    same
gradient  inc0_data         output  1       700     7000    233.7     153.6    9233.7    same
gradient  inc0_valid        output  1       700     7000    228.5     242.7    9228.5    same
gradient  inc1_data         output  1       700     7000    308.6     118.7    9308.6    same
gradient  inc1_valid        output  1       700     7000    329.1     194.8    9329.1    same
gradient  inc2_data         output  1       700     7000    484.3     70.5     9484.3    same
gradient  inc2_valid        output  1       700     7000    516.6     117.6    9516.6    same
gradient  inc3_data         output  1       700     7000    623.5     37.1     9623.5    same
gradient  inc3_valid        output  1       700     7000    613.3     88.3     9613.3    same
gradient  rst_n             input   1       400     4000    281.2     101.8    9281.2    same
gradient  scan_en           input   1       600     5000    no path   no path  4219.2    265.7
gradient  scan_in           input   1       600     5000    180.5     60.9     5580.5    same
gradient  scan_out          output  1       650     5000    208.9     115.6    5658.9    same
========  ================  ======  ======  ======  ======  ========  =======  ========  =======

Changes after sign-off
----------------------

A change after sign-off leaves the signed-off RTL as it is. Its RTL, model and
testbench changes are a patch in ``eco/`` that make applies, after the earlier
ones, to a copy (``make eco-source``), whose model then writes the copy's
cases. The layout then takes the change in one of two ways:

* as an ECO script on the routed database that the release's scripts rebuild,
  with a sign-off configuration of its own whose ``[frozen]`` table starts
  from the release's routed top, so the sign-off shows what moved. FREEZE
  (Release 1.2) was made this way with new cells, and ERRDROP (Release 1.4)
  in the metal masks alone;
* by laying the top out again from the patched copy. Releases 1.6 and 1.7
  do this. The top of Release 1.7 is laid out from the copy with all four
  patches (``eco/freeze.patch``, ``eco/errdrop.patch``,
  ``eco/numbering.patch`` and ``eco/late_completion.patch``), so it holds
  every change in its netlist and uses no spare. The copy is synthesized as
  the frozen top was, and the layout starts from that netlist
  (``LAYOUT_NETLIST_gadolinite``). The partitions do not change.

The ECO scripts of FREEZE and ERRDROP (``eco/freeze.tcl``, ``eco/errdrop.tcl``,
``eco/held_route.tcl`` and ``eco/queries.tcl``) made the tops of Releases 1.2
to 1.5.1. The build no longer runs them, and they run as they did at commit
01316f6. Their two sections below describe them as they ran there.

Error numbering at D = 4 (Release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch (``eco/numbering.patch``) changes ``pass_scheduler`` alone, with
the model, the cases and the model's tests. Two 4-bit registers hold the
number of an error block that starts in the current block and the number
below it, loaded at each bin 0 from the block-number registers by the D that
the bin 0 latches (b - 1 and b - 2, or b - 2 and b - 3 at D = 4). They take
the place of the old b - 1 and b - 2 tags in the discard comparison and in a
half's tag and delay-line slot, so the decision at a first word gains no
logic. The change adds 8 flops with their next-value logic to the top. We
laid the top out again rather than make a third ECO on the two before it, so
that one netlist and one layout hold every change and every spare stays free
(run R19).

Late error blocks (Release 1.7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch (``eco/late_completion.patch``) changes ``pass_scheduler`` and the
case ``error_phase``. Each half has an expired bit, set at the bin 0 at which
its block becomes five blocks old and cleared when the half takes a new
block, and a half with the bit set becomes empty at its last word (section
Pass scheduling). The 4-bit distance to s, by which the last word is also
judged, wraps only for a block nine or more blocks past s, which the bit has
marked by then. The change adds two flops to the top. The due and overdue
flags and the discard comparison see only ready halves, which are at most
four blocks old, and the other block counters (the delay-line slot, the bin
count) are not compared across a wrap.

Functional ECO: FREEZE (Release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds register ``FREEZE`` to the top's configuration unit. The
patch (``eco/freeze.patch``) changes three top modules and no partition:

* ``config_unit`` stores bit 0 of a write to address 0x06, returns it on a
  read, and gives the next value to the scheduler, as it does for D.
* ``pass_scheduler`` prepares its bin 0 flags a cycle ahead from that next
  value. With FREEZE set, a half that is due is flagged overdue instead, so it
  is emptied and no pass starts. The start decision itself keeps its short
  path, and the flags had 250 ps of slack in Release 1.1.
* ``gadolinite`` connects the two.

``eco/freeze.tcl`` makes the same change in the routed top
(``make eco-layout`` at that commit) and writes it as the layout variant
``freeze``:

* The register is a scan flop named as synthesis names it in the patched top.
  It is placed beside the other configuration registers, on DELAY's clock leaf
  and scan enable, and goes into DELAY's chain right after it.
* The write decode takes the input port register's complemented outputs and
  the packet state, the reset comes from the nearest copy of the top's reset
  tree, and the due and overdue flags and bit 0 of the read response each get
  one gate in front of their register.
* Every existing cell is locked, the new cells are legalized into the sites of
  the fillers and decaps nearest to their connections, and the rest of the
  fill is put back as it was. Only the touched nets lose their wires. The
  global router reroutes them incrementally, and the detailed router finishes
  them.
* The stage fails if a touched endpoint misses setup or hold at either corner
  on extracted wires, or if any slew, capacitance or fanout limit is broken,
  rather than repairing cells that the change did not touch.
* It fails if the base top has a buffer that drives nothing. The base top's
  floorplan takes out the nets of partition outputs that nothing reads (slice
  3 is the last slice, so its chain outputs go nowhere), so the repair after
  global routing finds no stub to buffer. Release 1.2's base top had 51 such
  buffers, which its ECO removed.

We predicted the size of the change from the patch before laying it out:

================  =========  ==============================================
Figure            Predicted  Counted from
================  =========  ==============================================
cells added       19         18 gates (address 3, operation 2, word and
                             header 2, write 1, hold 1, next value 2, reset
                             1, flags 4, read-back 2) and the register
cells removed     0          the base top has no buffer without a load
cells moved       0          every existing cell is locked
nets rerouted     45         19 new nets and 26 existing nets that gain or
                             lose a pin (17 register outputs of the decode,
                             reset, clock leaf, scan enable, chain, four flag
                             inputs, one response input)
================  =========  ==============================================

Release 1.2 counted 51 cells removed and 96 nets, with the 51 buffers on slice
3's chain outputs and their input nets, and measured 19 added, 51 removed and
110 nets rerouted (run E1). On the designed clock tree's base top the ECO
measured 19 added, none removed, none moved and 78 nets rerouted on run C14's
layout (run R8), and 53 nets on Release 1.3's (run R9).

The changed top's sign-off holds the ECO to no cell moved and at most twice
the predicted cells added and nets rerouted.

Spare cells
~~~~~~~~~~~

From Release 1.4 every level carries clusters of spare cells, so that a fix
after tape-out can be made in the metal masks alone. Before that the layouts
held none, and ASAP7's fillers and decaps have no logic function, so FREEZE
needed new cells on the base layers.

A cluster holds one cell of each kind that a small change needs, and more of
the two that the changes so far used most:

================  ======  ====================================================
Cell              Count   Use
================  ======  ====================================================
NOR2x1            4       AND and OR trees on complemented register outputs
NAND2x1           2       the same in the other polarity
INVx1             2       polarity, and the mux output with AOI22
BUFx2             1       a long connection or a fan-out
AOI21x1, OAI21x1  1 each  an AND-OR term in one cell
AOI22x1, OAI22x1  1 each  a 2:1 mux with an inverter (the kit has no MUX2)
XOR2x1            1       compare, parity or a counter bit
SDFHx1            1       a state bit, on clk and scan_en and in a chain
TIELOx1           1       holds the cluster's gate inputs and the flop's data
TIEHIx1           1       a constant 1 for the change
================  ======  ====================================================

The gates are RVT, whose leakage is the lowest of the flavours in the flow,
and the flop is LVT as every other flop. A cluster is 17 cells and 1.84 um2.

We sized the mix from the two changes the block has taken, each counted in
these cells before layout:

==========  =====  =====  ====  =====  =====  ====  =====================
Change      NOR2   NAND2  INV   AOI21  AOI22  SDFH  Cells
==========  =====  =====  ====  =====  =====  ====  =====================
FREEZE      7      11     12    3      1      1     35 (19 synthesized)
ERRDROP     24     8      1     0      0      0     33
Twice the   48     22     24    6      2      2
larger
==========  =====  =====  ====  =====  =====  ====  =====================

FREEZE's 19 synthesized cells include AND3, AND4, AND5, AO21 and AO22, which
the mix builds from two or three cells each. ERRDROP's count is the gates of
its patch: an 8-input AND for the full count, a write decode that reuses
FREEZE's, one inverter for the reset, and two NOR2 in front of each of the
eight counter registers.

The top needs twice the larger change of each kind within reach of its
control logic, which is 12 clusters for the NOR2, 11 for the NAND2 and 12 for
the inverters. It gets 16 clusters at a 6 um pitch, the grid points nearest
to the median of the registers that the changes joined (the configuration
unit's packet state and DELAY, the scheduler's due and overdue flags and
ERRDROP). This is the rule for the base top, before a change takes spares.
On Release 1.5.1's top ERRDROP took 24 of the dense clusters' 64 NOR2 and
left 40, and the clusters of the normal grid around them hold more. Release
1.6's top takes ERRDROP in its netlist and uses no spare. The partitions have taken
no change yet, so their count follows from the grid alone. Up to Release 1.4
the dense clusters stood 15 um apart. On Release 1.5's base top that left
ERRDROP's late-path spares 14 to 26 um from the counter, and with the wires
read back its two high bits missed setup by 66.5 and 31.6 ps (run I1); at a
6 um pitch all 16 clusters lie within about 12 um of the median.

Reach sets the pitch. A spare x1 gate at SS drives about 6.4 ps per fF
(NOR2x1, rising), and M2 to M4 carry about 0.17 fF per um, so each micron of
wire between the logic and a spare costs about 1.1 ps. We allow 33 ps for
each connection, which is 30 um of reach. That estimate leaves out the spare's
own delay into the register's pin and the wire's resistance. Timed on
extracted wires, one NOR2x1 spare with its wire costs 37 to 68 ps at SS and
ERRDROP's two 111 ps on run D1's top (140 ps on Release 1.4's), against the
66 ps that two connections allow. Release 1.4's ERRDROP check had timed the
change without its wires and read about 38 ps. A change on a path with less
slack than that must therefore take spares within a few microns of the
path's end, which is what the dense clusters and ERRDROP's reservation of its
late-path spares give. Every level gets clusters on a grid of at most 25 um over its
core. A grid point that falls on a macro or partition, or within 3 um of one,
moves to the nearest free point within a pitch, so the strips, channels and
register channels between macros get clusters too, unless another cluster
already stands within half a pitch. The script then measures the distance
from every register to its nearest cluster and stops the flow above 30 um.
A 30 um grid without the moves left a slice register 101 um from a cluster,
and with them 30.7 um, so the grid is 25 um.

The clusters are placed in two steps, both by query. After global placement
the flop and its tie cell of each cluster are created at the grid point, with
CLK on ``clk``, SE on ``scan_en`` and D on the tie cell. They are left free,
because the tree builder must take the flop, and the location stitch that
follows puts every spare flop in a chain, so the chains stay balanced. After
detailed placement the gates are placed in the free sites nearest to their
cluster's flop, found by scanning the rows for gaps, with every input on the
tie cell's net and every output open. The gates, the tie cells and the tie
nets carry dont_touch, so repair, the optimizer and the hold fixing leave them
alone.

Cost at each level, from the routed layouts of runs S2 (partitions) and S4
(top), with utilization of the placed core as the floorplan check reads it
against Release 1.3's, and power from sign-off's workload run at typical
(estimates):

========================  =========  =========  =========
Figure                    Slice      Gradient   Top
========================  =========  =========  =========
Clusters                  24         12         138
Cells                     408        204        2,346
Area (um2)                44.1       22.0       253.5
Farthest register (um)    24.2       27.5       26.4
Utilization               57.8%      58.0%      60.8%
                          (57.5%)    (57.7%)    (60.6%)
Spares' leakage (uW)      0.094      0.047      0.542
Spares' power (uW)        30.6       15.4       174.4
Clock power of the        1.927      0.675      2.555
level (mW)                (1.919)    (0.666)    (1.918)
========================  =========  =========  =========

The spares' own power is almost all their flops' clock pins. At the top the
138 spare flops spread over the strips, channels and band also need their
leaves: the top's ungated branch grew from 92 to 178 buffers (0.92 to 1.38
mW) and its pads from 52 to 121, so the top's clock power rose by 0.64 mW
(33%). The partitions' rose by under 1.5%, since their clusters stand among
their registers. The changes so far used one flop between them, so a later
base could keep spare flops in the dense clusters alone.

The spare flops stay on the clock in ``func`` mode. Runs G1 and G2 put the
flops of the clusters within 80 um of each other (a gate copy's span) behind a
clock gate of their own, 4 in a slice, 1 in the gradient and 29 at the top,
and took 0.29 mW of the 0.64 mW back at the top, while the partitions gained
at most 8 uW. A gated base must keep to three rules that they found:

* ENA takes ``scan_en`` and SE the other enable. OpenSTA takes a constant ENA
  for a gate that is shut in every mode, whatever SE does, so with ENA tied
  the flow leaves the spare flops unclocked even with ``scan_en`` free.
* The gate is open while reset is asserted, as every clock gate of the design
  is. With SE tied low a spare flop's next state is its own value, and the
  sign-off command's equivalence check cannot decide it.
* A metal-only change that uses a spare flop opens its group's gate by moving
  the gate's SE to a TIEHIx1, so the enable net (``spare_gate_N_enable``) is
  one of the nets that the change reroutes.

With those rules the partitions passed timing, scan and equivalence, but
their new timing views moved the top's placement. In G1 the ERRDROP counter
split and the ERRDROP top missed flat setup by 180.2 ps, and in G2 a station
register fell beyond the spares' 30 um reach. The gates therefore wait for a
top whose spare grid and ERRDROP change hold when the partitions' views
change.

A metal-only change maps its gates onto the nearest free spare of each kind
(``eco/errdrop.tcl``). ERRDROP reserves the two NOR2 spares of each counter
bit first, nearest to the register, because the old next value from the
discard decision is the latest signal of the change, and its decode, reset and
saturation gates, whose inputs are early, take the spares left. It
lifts the spare's dont_touch while it is rewired and
puts it back, and frees the spare's inputs from the tie net. The detailed
router alone would also move the wires of nets that the change never
touched, dont_touch or not, wherever it finds something to improve (seven
such nets at the top, on M4 to M7, in a trial of run M1). So the touched nets
are routed in a scratch copy of the design read from DEF, in which every other
net's wires are special wiring that the router cannot move, and only the
touched nets' new wires are copied back. Every touched net is held to M2 to
M4. A net that the change taps keeps its old wires and gains a branch, but one
that already runs on M5 or M6 can gain it through new vias from there,
whatever its range or the router's seed (run M1). The method therefore holds
the masks from V6 up, and the ECO stage compares every touched net's shapes
on them with the start before it writes its database.

==========  ======================================  ========================
Level       Masks that a metal-only change alters   Masks held
==========  ======================================  ========================
top         V1, M2, V2, M3, V3, M4, and V4 to M6    V6 to V8, M7 to M9, and
            where a tapped net runs there (M1 only  the base layers
            where a pin is reached)
slice,      V1, M2, V2, M3, V3, M4, and V4 to M6    the base layers
gradient    where a tapped net runs there
==========  ======================================  ========================

A change inside a partition would alter that partition's GDS and its timing
views, and the LEF only if a pin moved. The top would then be streamed again
with the new partition GDS, and its own masks would not change.

Metal-only ECO: ERRDROP (Release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 makes ``ERRDROP`` stop at 255 and clear on a register write, so
that software can poll it slowly (see the specification, Configuration). The
patch (``eco/errdrop.patch``, applied after FREEZE's) changes three top
modules and no partition:

* ``config_unit`` decodes a register write to address 0x05 exactly as it
  decodes one to FREEZE, in the cycle of the port register.
* ``pass_scheduler`` clears the count on that strobe and otherwise counts a
  discard only while the count is below 255.
* ``gadolinite`` connects the two.

The change adds no register, so it fits the spares. ``eco/errdrop.tcl`` makes
it on the routed FREEZE top and writes the layout variant ``errdrop``:

* The write decode takes the four low address bits from the input port
  register's complemented outputs and the rest from the nets of FREEZE's
  decode, in eight gates.
* A NAND2 joins the decode with the copy of the top's reset tree nearest to
  the counter among those whose wires stay at or below M4, through an
  inverter where that copy is active high, so the counter's next value is
  forced to 0 on reset or a clear.
* Seven gates find the full count from the registers' complemented outputs.
* Each register's old next value passes through two NOR2 gates, which give 1
  when the count is full and 0 on a clear or reset. No old gate is left
  without a load, so no input has to be tied.
* The stage fails if a counter register misses setup or hold at either corner
  on extracted wires, or on any slew, capacitance or fanout violation, and if
  a touched net's shapes from V6 up differ from the FREEZE top's.

We counted the change from the patch before laying it out:

================  =========  ==============================================
Figure            Predicted  Counted from
================  =========  ==============================================
cells added       0          every gate is a spare
cells removed     0          no old gate is left without a load
cells moved       0          the spares stand where the base placed them
nets rerouted     69         33 new nets, 18 existing nets that gain a pin
                             (four address complements, five FREEZE decode
                             outputs, a reset copy, eight counter
                             complements), 8 next-value nets that lose their
                             register, and about 10 tie nets of the clusters
                             whose spares are used
================  =========  ==============================================

The changed top's sign-off holds the change to no cell added, removed or moved,
to at most twice the predicted nets, and to the base layers and the masks from
V6 to M9 of the FREEZE top. On the release
layouts it took 32 spares of 11 clusters (the nearest reset copy is active
low, so no inverter), and 69 nets changed, as predicted.
