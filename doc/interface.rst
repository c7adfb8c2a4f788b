Gadolinite-FDE interface
========================

Gadolinite-FDE filters four input spectra (two mode groups, two polarizations)
into four output channels with a frequency-domain filter of four partitions,
and adapts the filter from error spectra returned by a downstream neighbor.
One instance owns 256 bins of a 4,096-point transform. This document defines
what is seen at the ports of every level, the data formats, the configuration
packets and registers, the latency, the reset, and the outcome wherever two
requests meet on one resource. The testbench and the reference model in
``model/`` are written from it.

All ports are synchronous to the rising edge of ``clk``. A cycle number below
is the cycle in which a value is on a port; "the edge after cycle t" samples it.

Top level ``gadolinite``
------------------------

Ports
~~~~~

=================  =====  =====  ==========================================
Port               Dir    Width  Meaning
=================  =====  =====  ==========================================
``clk``            in     1      clock, 1.0 GHz in ``func``
``rst_n``          in     1      synchronous reset, active low
``in_valid``       in     1      input word present
``in_kind``        in     1      0: spectrum bin, 1: configuration word
``in_first``       in     1      bin 0 of a block (read only with kind 0)
``in_data``        in     64     four complex input samples or a
                                 configuration word
``in_ready``       out    1      the block accepts input words
``out_valid``      out    1      output word present
``out_kind``       out    1      0: output bin, 1: response word
``out_first``      out    1      bin 0 of a block (0 for responses)
``out_data``       out    96     four complex output samples or a response
``err_valid``      in     1      error word present
``err_first``      in     1      bin 0 of an error block
``err_data``       in     96     four complex error samples
``scan_en``        in     1      scan shift enable, 0 in functional mode
``scan_in``        in     24     scan chain inputs
``scan_out``       out    24     scan chain outputs
=================  =====  =====  ==========================================

An input word is accepted in a cycle with ``in_valid`` and ``in_ready`` both 1.
``in_ready`` is 0 in every cycle in which ``rst_n`` is 0 and during the
coefficient clear after reset (see Reset), and 1 otherwise, so the source never
has to hold a word for more than the clear. An error word is taken in a cycle
with ``err_valid`` 1 and ``in_ready`` 1; error words offered while ``in_ready``
is 0 are ignored. The output has no ready: the downstream neighbor takes every
word.

Data formats
~~~~~~~~~~~~

All samples are two's complement. A complex sample has its real part (I) in
the lower half of its field and the imaginary part (Q) in the upper half.

================  ==========================================================
Word              Layout
================  ==========================================================
input bin         input i (0 to 3) at ``in_data[16i+15:16i]``: I in
                  ``[16i+7:16i]``, Q in ``[16i+15:16i+8]``, 8 bits each
output bin        channel c (0 to 3) at ``out_data[24c+23:24c]``: I in
                  ``[24c+11:24c]``, Q in ``[24c+23:24c+12]``, 12 bits each
error bin         channel c at ``err_data[24c+23:24c]``, as the output bin
coefficient word  input i at bits ``[32i+31:32i]``: I in ``[32i+15:32i]``,
                  Q in ``[32i+31:32i+16]``, 16 bits each (128 bits)
increment word    as the coefficient word
================  ==========================================================

Blocks and bins
~~~~~~~~~~~~~~~

A spectrum word (``in_kind`` 0) with ``in_first`` 1 starts a new input block
and is its bin 0. Each following spectrum word with ``in_first`` 0 is the next
bin of that block. Blocks are numbered from 0, the first block after reset
being block 0. Bins must be at least two cycles apart: a spectrum word in the
cycle right after another accepted spectrum word is outside this
specification. Gaps of any length are allowed, within and between blocks.
Configuration words can use any accepted cycle that carries no bin.

Irregular blocks are handled as follows:

* Spectrum words before the first ``in_first`` after reset are discarded.
* Bins after bin 255 of a block, up to the next ``in_first``, are discarded.
* A block that is cut short by the next ``in_first`` is filtered for the bins
  that arrived, and is then stored as empty (see Filter).

A discarded word produces no output word and changes no state.

Filter
~~~~~~

For output channel c and bin k of block m, with the active partition count A
(1 to 4) latched at bin 0 of block m:

    Y_c[k] = sum over p < A and i = 0..3 of W10_c,p,i[k] * X_m-p,i[k]

W10 is the coefficient's 16-bit I or Q with its lowest six bits dropped
(``w >>> 6``, a signed 10-bit value). X_m-p is the spectrum of the block p
blocks earlier. The complex products are exact; the real part of one term is
``wr*xr - wi*xi`` and the imaginary part ``wr*xi + wi*xr``. The sums over 16
terms are exact (23 bits). The output is

    y = sat12((acc + 32) >>> 6)

for I and Q separately, where ``>>>`` is an arithmetic shift and sat12 clamps
to -2048 to 2047.

X_m-p is read as zero where block m-p does not exist since reset, or its stored
copy is empty. A block is stored complete when its bins 0 to 255 have all
arrived before the next ``in_first``; a short block is stored empty. Every
spectrum younger than eight blocks is kept: X_m-1 to X_m-8 can be read during
block m.

Each output bin appears exactly 20 cycles after its input bin: a bin on the
input in cycle t is on the output in cycle t + 20, with ``out_first`` equal to
its ``in_first``. The latency is the same for every bin, regardless of gaps,
configuration traffic or adaptation.

Adaptation
~~~~~~~~~~

The gradient pass updates one filter partition p of all four slices over two
consecutive input blocks. A pass that starts at block s is based on error block
E_n with n = s - D, where D is the error-loop delay (register ``DELAY``). In
its first block (s) it updates channels 0 and 1, in its second (s + 1)
channels 2 and 3. For each bin k that arrives during the pass, the channel
being updated gets, for each input i,

    inc_c,i[k] = sat16((E_n,c[k] * conj(X_n-p,i[k]) + r) >>> STEP)

where the product is exact (real part ``er*xr + ei*xi``, imaginary part
``ei*xr - er*xi``), r is 2^(STEP-1) for STEP of 1 or more and 0 for STEP 0, and
sat16 clamps to -32768 to 32767. X_n-p is the spectrum of block n - p, which is
D + p blocks old in the pass's first block and D + p + 1 in its second, and
reads as zero where absent or empty as for the filter. Every I and Q component
w of W_c,p,i[k] is then replaced by

    w' = sat16(w + inc - (w >>> LEAK))

with the term ``w >>> LEAK`` left out when LEAK is 0. STEP and LEAK are latched
when the pass starts. Bins that do not arrive during a pass (a short block)
are not updated. A pass on an error block that was not received updates
nothing: see Error blocks.

Partitions are updated in rotation 0, 1, ..., A-1, 0, ... The first pass after
reset updates partition 0. Each later pass updates the partition after the
last updated one, or partition 0 if that number is not below A at the pass's
start. A partition at or above A is neither read for the filter nor updated.

Error blocks
~~~~~~~~~~~~

Error words carry the four channels of E_n for one bin. An error word with
``err_first`` 1 starts an error block and is its bin 0; following words are
bins 1, 2, and so on. Bins after bin 255 are ignored, as are error words before
the first ``err_first`` after reset and words of a discarded block. Error words
can arrive in any cycle, up to one per cycle, independently of the input.

An error block is numbered n = b - 1 when D is 2 or 3, and n = b - 2 when D
is 4. Here b is the number of the latest input block whose bin 0 arrived in a
cycle before the error block's first word, and D is the value latched at that
bin 0. Before Release 1.6 the number was b - 1 at every D. The block's pass can
start at block s = n + D only. The block is buffered in one of two halves of
the error buffer. Each half is empty, filling, ready (complete, with its number
n) or being read by a pass. Block numbers are held modulo 16, and the rules
below hold however many input blocks an error block takes to arrive.

An error block whose first word arrives before the first bin 0 after reset,
or in the same cycle as that bin 0, has no number. It is ignored with all its
words, which means it is not buffered and is not counted in ``ERRDROP``.

At the first word of an error block (cycle t):

1. A half that is still filling is abandoned and becomes empty.
2. The block is discarded if block s is already taken: a pass that started at
   block b covers block b + 1, and a ready half numbered n' covers blocks
   n' + D and n' + D + 1.
3. Otherwise it goes into an empty half, the lower-numbered one if both are
   empty, and is discarded if neither is.

Register ``ERRDROP`` counts the blocks discarded in steps 2 and 3 (see
Configuration for its limit and its clear). A filling half becomes ready when
its bin 255 is written, provided that s is still later than the current input
block; otherwise it becomes empty. A last word in the same cycle as a bin 0 is
judged on the block and D before that bin 0, and that bin 0 does not see the
half. A half made ready then starts no pass at that bin 0, and it covers its
blocks until a later bin 0 acts on it.

At bin 0 of input block b:

1. A pass that started at block b - 2 has ended; its half becomes empty.
2. A ready half with n + D below b becomes empty.
3. If no pass started at block b - 1, and a ready half has n + D equal to b,
   a pass starts on it at block b and the half is being read. A ready half with
   n + D equal to b while a pass covers block b becomes empty.

Register ``PASSES`` counts passes started. An error block whose last word is
on the port in cycle t can serve a pass whose first bin is on the input port
in cycle t + 1 or later. With errors arriving continuously, one block every
input block, every other error block is used at every D. With D = 4, for
example, E_0 serves the pass at block 4, E_1 is discarded because block 5 is
taken, E_2 serves the pass at block 6, and so on. D and FREEZE are latched at
bin 0 of every input block and used for every decision in that block.

Freezing adaptation
~~~~~~~~~~~~~~~~~~~

Register ``FREEZE`` (Release 1.2) stops adaptation without touching STEP or the
error stream, for instance while the link retrains and the returned errors
cannot be trusted. At bin 0 of an input block b that sees FREEZE at 1, step 3
above starts no pass: a ready half with n + D equal to b becomes empty instead,
and neither ``PASSES`` nor ``ERRDROP`` counts it. Steps 1 and 2 are unchanged.
Everything else goes on as without FREEZE:

* A pass that started at block b - 1 still updates channels 2 and 3 during
  block b, so a pass that has started always runs to its end.
* The partition rotation does not move. The first pass after FREEZE returns
  to 0 updates the partition after the last one updated, or partition 0 if
  that number is not below A at that pass's start or no pass has started
  since reset.
* Error blocks are received, numbered, buffered and discarded by the rules
  above. A ready half still covers its blocks n + D and n + D + 1 at the
  arrival of a later error block, so that block is discarded and counted in
  ``ERRDROP`` even where the half is later emptied by FREEZE. Once a frozen
  bin 0 has emptied a half, no pass covers the next block, so with D = 2 and
  an error block every input block no block is discarded while frozen, and
  with D = 3 or 4 every other one still is.
* A half that is ready when FREEZE returns to 0 serves its pass if its block
  n + D has not yet begun.
* The filter, the output stream and coefficient writes and reads are not
  affected.

Which bin 0 sees a write of FREEZE follows the register rule below: a write in
cycle t is seen by every bin 0 that arrives after cycle t, so a write in the
cycle right before a bin 0 already counts for that block, and a write in any
later cycle counts from the next bin 0.

An error block whose first word arrives in the same cycle as a bin 0 is taken
by the steps at its first word on the halves and D as they were before that
bin 0. A half that this bin 0 empties, by FREEZE or by steps 1 and 2,
therefore still covers its blocks and is not yet free for it.

Configuration
~~~~~~~~~~~~~

Configuration travels as packets of configuration words (``in_kind`` 1). Bins
may come between the words of a packet. The first word is a header:

===========  ===========================================================
Bits         Field
===========  ===========================================================
``[63:60]``  operation: 1 register write, 2 register read, 3 coefficient
             write, 4 coefficient read; any other value is ignored
``[55:48]``  register address (register operations)
``[31:0]``   value (register write)
``[13:12]``  slice, that is the output channel c (coefficient operations)
``[9:8]``    filter partition p (coefficient operations)
``[7:0]``    bin k (coefficient operations)
===========  ===========================================================

Bits outside the operation's fields are ignored. A register write or register
read packet is the header alone. A coefficient write is the header followed by
two data words, W[63:0] and then W[127:64]. A coefficient read is the header
followed by one more word of any content. A packet cut by reset is dropped,
and the first configuration word after reset is a header.

Registers:

=======  ===========  =====  =======  =====================================
Address  Name         Bits   Reset    Meaning
=======  ===========  =====  =======  =====================================
0x00     ``STEP``     4      8        gradient step, a right shift
0x01     ``LEAK``     4      0        coefficient leak shift, 0 for none
0x02     ``ACTIVE``   2      3        active partitions A minus one
0x03     ``DELAY``    3      2        error-loop delay D, 2 to 4; a write
                                      below 2 stores 2, above 4 stores 4
0x04     ``PASSES``   8      0        passes started, wraps, read only
0x05     ``ERRDROP``  8      0        error blocks discarded, stays at
                                      255; a write sets 0; changed in
                                      Release 1.4
0x06     ``FREEZE``   1      0        1: no pass starts (see Freezing
                                      adaptation); added in Release 1.2
=======  ===========  =====  =======  =====================================

A register write in cycle t is seen by every bin 0 that arrives after cycle t,
and by every read of that register whose header arrives after cycle t. A pass
started by a bin 0 in cycle t is seen by every read of ``PASSES`` whose header
arrives after cycle t. A write to STEP, LEAK, ACTIVE or FREEZE stores the low
bits of the value (bit 0 alone for ``FREEZE``). A write to DELAY compares the
whole 32-bit value as an unsigned number, so 9 and 0x80000000 store 4. A read
returns the register zero-extended. Writes to read-only or unknown addresses
are ignored. A read of an unknown address returns 0. Before Release 1.2,
address 0x06 was unknown.

``ERRDROP`` (Release 1.4) counts discarded error blocks up to 255 and then
stays at 255. A register write to address 0x05 sets it to 0, whatever the
value field, and changes no other register, ``PASSES`` included. Before
Release 1.4 the count wrapped from 255 to 0 and writes to 0x05 were ignored.

A discard acts in the cycle in which its error block's first word is on the
error port, and the register rule above covers discards as it covers writes.
A read whose header arrives in cycle t returns ``ERRDROP`` with every discard
and every write of cycle t - 1 and earlier, and with none of cycle t or later.
A write and a discard in the same cycle act on the same edge, and the write
wins. FREEZE leaves the discard rules as they are (see Freezing adaptation),
and a write while frozen clears the count as at any other time.
A read and a write never share a cycle, because each is a header.

The table gives the outcome where requests meet on ``ERRDROP``. The count is e
after every request before cycle t, and "after t" means as read by a header in
cycle t + 1 or later, before any further request.

==============================  ============================================
Requests (port cycles)          Outcome
==============================  ============================================
write in t, discard in t        0 after t, the discard is not counted
write in t, discard in t - 1    0 after t, the discard is cleared
write in t, discard in t + 1    1 after t + 1
discard in t, e = 254           255 after t
discard in t, e = 255           255 after t
read in t, discard in t         the read returns e
read in t + 1, discard in t     the read returns e + 1, or 255 at e = 255
read in t + 1, write in t       the read returns 0, and a discard in t + 1 is
                                first seen by a read in t + 2
write in t while FREEZE is 1    0 after t, as with FREEZE at 0
==============================  ============================================

Responses are output words with ``out_kind`` 1. Each is placed in the output
slot of the request word that caused it, 20 cycles after that word, which is
a slot that carries no bin:

* Register read: one response, 20 cycles after the header.
* Coefficient read: two responses, 20 cycles after the header (W[63:0]) and 20
  cycles after the second word (W[127:64]).

===========  ===========================================================
Bits         Response field
===========  ===========================================================
``[95:92]``  operation of the request (2 or 4)
``[91:88]``  response word index, 0 or 1
``[87:80]``  register address (register read)
``[87:86]``  slice; ``[85:84]`` partition; ``[83:76]`` bin (coefficient read)
``[63:0]``   register value, zero-extended, or half of the coefficient word
===========  ===========================================================

All other response bits are 0.

Coefficient access and the update pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each coefficient macro (slice c, partition p) takes one access per cycle. Its
accesses are tied to input cycles by fixed offsets, with o = 0 for p = 0, 1
and o = 1 for p = 2, 3:

==================================  =======================================
Access                              Macro cycle
==================================  =======================================
filter read of the bin of cycle t   t + 7 + c + o
configuration read (header at t)    t + 7 + c + o
configuration write (last word t)   t + 7 + c + o
update write of the bin of cycle t  t + 14 + c + o, or one cycle later
==================================  =======================================

Filter reads and configuration accesses never meet, because a configuration
word and a bin never share an input cycle. The update write of the bin of
cycle t moves one cycle later when a bin arrived in cycle t + 7. It is
dropped when a configuration access to the same macro takes its cycle (after
the move). The update write of word k is also dropped when a configuration
write to the same word of the same macro lands after that update's filter
read, so that the configured value stands. In every other case the update
lands. A coefficient read returns the word as stored in the macro in its
access cycle: a read between an update's filter read and its write returns the
old word.

Reset
~~~~~

``rst_n`` is sampled like any input and must stay low for at least 8 cycles.
While it is low, ``in_ready`` is 0. From the fourth cycle with ``rst_n`` low,
``out_valid`` is 0 and stays 0 until the output word of the first bin or read
request accepted after reset. Reset returns every register to its reset value,
drops every word and packet in flight, marks every stored spectrum empty and
both error halves empty, ends any pass, and resets the partition rotation and
the block numbering. The macros are not reset. Instead every coefficient word
is cleared to zero after reset: if ``rst_n`` is high from cycle r on,
``in_ready`` is 1 from cycle r + 272 on. The delay-line and error-buffer
contents are never read before they are written, by the marks above.

Partition ports
---------------

Every partition input is registered beside its pin, and every partition output
comes from a register. The Edge column gives the edge, after the input cycle t
of the bin or configuration word that the value belongs to, at which the
partition's own register for that port is loaded; a register loaded at edge e
holds the value during cycle t + e + 1. c is the slice number.

Slice ``gadolinite_slice``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four slices are identical. Slice c gets the spectra, configuration and
result chains from slice c - 1 (slice 0 from the top's west strip) and passes
them to slice c + 1 one cycle later.

========================  =====  ===  =======  ===================================
Port                      Dir    W    Edge     Meaning
========================  =====  ===  =======  ===================================
``spec_in_valid``         in     1    5 + c    a bin: control word of bin k
``spec_in_first``         in     1    5 + c    bin 0 of its block
``spec_in_bin``           in     8    5 + c    bin index k
``spec_in_update``        in     4    5 + c    bit 0: this slice updates bin k
``spec_in_part``          in     2    5 + c    partition updated by the pass
``spec_in_leak``          in     4    5 + c    LEAK latched at the pass start
``spec_in_active``        in     2    5 + c    A - 1 for this block
``spec_in_data``          in     128  6 + c    phase A: X_m in [63:0],
                                               X_m-1 in [127:64]
                                      7 + c    phase B: X_m-2 in [63:0],
                                               X_m-3 in [127:64]
``spec_out_*``            out         5 + c    the input registers themselves,
                                               ``update`` shifted right by one
``result_in_valid``       in     1    14 + c   result chain from the west
``result_in_kind``        in     1    14 + c   0: bin, 1: response
``result_in_first``       in     1    14 + c
``result_in_data``        in     96   14 + c
``result_out_*``          out         14 + c   the chain register, see Result
                                               chain
``cfg_in_valid``          in     1    5 + c    configuration beat
``cfg_in_hop``            in     2    5 + c    slices to pass before acting
``cfg_in_op``             in     2    5 + c    0 read, 1 read second word,
                                               2 write low data, 3 write
``cfg_in_part``           in     2    5 + c    partition (read, write)
``cfg_in_bin``            in     8    5 + c    bin (read, write)
``cfg_in_data``           in     64   5 + c    read: the header word;
                                               writes: the data word
``cfg_out_*``             out         5 + c    hop decreased by one; a beat
                                               with hop 0 stops here
``inc_valid``             in     1    12 + c   increment present
``inc_data``              in     128  12 + c   increment word for bin k
``clk``, ``rst_n``        in     1             reset from the top's pipeline
``scan_en``               in     1
``scan_in``               in     4
``scan_out``              out    4             tied to 0 in the RTL
========================  =====  ===  =======  ===================================

Inactive fields of ``spec_in_data`` are don't-care. Configuration beats are
sent in the input cycle of their configuration word: op 0 for a coefficient
read header, op 1 for its second word, op 2 for a write's first data word and
op 3 for its second. A slice inserts a response word into its result chain
register at edge 14 + c of the beat's cycle, and its own output bin of bin k
at edge 14 + c of the bin's cycle.

Result chain: when the slice has a bin, ``result_out_data`` is its own bin in
``[95:72]`` above ``result_in_data[95:24]``, with ``result_out_first`` the
bin's first flag; when it inserts a response, the response word; otherwise the
chain input unchanged. Slice 3's ``result_out`` therefore holds channel c at
``[24c+23:24c]``.

Gradient ``gadolinite_gradient``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gradient holds the error buffer (two halves) and the increment datapath.
The pass schedule is decided in the top and given to it bin by bin.

======================  =====  ===  ======  ======================================
Port                    Dir    W    Edge    Meaning
======================  =====  ===  ======  ======================================
``feed_valid``          in     1    3       a pass bin: form increments
``feed_bin``            in     8    3       bin k
``feed_half``           in     1    3       error half to read
``feed_pair``           in     1    3       0: slices 0 and 1, 1: slices 2 and 3
``feed_step``           in     4    3       STEP latched at the pass start
``feed_data``           in     64   6       X_n-p[k]
``err_valid``           in     1    3       write an error bin
``err_half``            in     1    3       error half to write
``err_bin``             in     8    3       bin index
``err_data``            in     96   3       E_n[k]
``inc0_valid``          out    1    10      increment for slice 0
``inc0_data``           out    128  10
``inc1_valid``,         out         11      slice 1
``inc1_data``
``inc2_*``              out         12      slice 2
``inc3_*``              out         13      slice 3
``clk``, ``rst_n``,     in
``scan_en``,
``scan_in[3:0]``
``scan_out[3:0]``       out    4            tied to 0 in the RTL
======================  =====  ===  ======  ======================================

Error-port edges count from the error word's cycle on ``err_*`` of the top;
the others from the input cycle of the bin. Each increment bus passes one
station register in the top, so slice c sees its increment at edge 12 + c.
``inc_valid`` of slice c is 1 exactly for the bins whose control word has
this slice's update bit set.

Hierarchy
---------

================================  ============================================
Instance                          Module
================================  ============================================
``u_slice0`` to ``u_slice3``      ``gadolinite_slice``, west to east
``u_gradient``                    ``gadolinite_gradient``
``u_delay_line``                  ``delay_line``: eight ``sram_256x64``, the
                                  slot marks and the broadcast
================================  ============================================

Scan chains at the top: ``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` belong
to slice c, ``[19:16]`` to the gradient and ``[23:20]`` to the top's own
registers.
