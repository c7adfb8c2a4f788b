O1: output streams against Release 1.4
======================================

Release 1.5 changes the RTL to save power, and every output port must keep its
value in every cycle. ``make compare-outputs`` runs every case of the base,
FREEZE and ERRDROP tops on Release 1.4's RTL (commit f54af09, taken from git
into ``build/compare``) and on the working tree's, and compares the ports
cycle by cycle from the first cycle after the first reset. We ran it on the
working tree as committed, whose ``rtl/`` is still Release 1.4's, and with
``COMPARE_ALTER=tests/response_bit.patch``, which flips bit 0 of ``out_data``
on every response word in the working tree's copy.

Results
-------

===========================  =====  ====  ====  =========================  =======
Working tree's copy          Cases  Runs  Time  Streams                    Verdict
===========================  =====  ====  ====  =========================  =======
as committed                 36     72    30 s  all identical              pass
with ``response_bit.patch``  36     72    27 s  all 36 differ in bit 0 of  fail
                                                ``out_data``
===========================  =====  ====  ====  =========================  =======

The base top has 9 cases, FREEZE 12 and ERRDROP 15. Together they compare
257,054 cycles a version, of which 116,694 carry a word. Both runs used two
jobs from an empty ``build/compare``. About half of each run's time went to
the patched models writing the four ECO copies' cases.

The altered run named each case's first difference, for example::

    error: base case workload: first difference in cycle 3169 (out_valid 1), out_data f54af09
      200400000000000000000002, working 200400000000000000000003 (bit 0); 5 of 6495 cycles differ
    error: errdrop case errdrop_clear: first difference in cycle 1397 (out_valid 1), out_data f54af09
      200500000000000000000014, working 200500000000000000000015 (bit 0); 40 of 5383 cycles differ
    OUTPUT COMPARISON FAIL: 36 problems

The bench failed on these cases too, since it checks every response word.

Runs that cannot be compared
----------------------------

Scratch patches given as ``COMPARE_ALTER``, not kept in the repository, made
the target fail before or instead of a comparison:

* A missing semicolon in ``output_port.sv`` failed every working-tree run with
  "wrote no output stream" and the compile error in the log's tail.
* The bench's cycle loop cut to half the case ended each run early, reported
  as, for example, "stopped after 3541 of 7082 cycles", although the bench
  printed its pass line.
* ``workload.exp`` removed from the copy stopped the target before any run
  ("cases without both .stim and .exp: workload").
* One input bit changed in ``reset_mid.stim`` stopped it with "the two
  versions' stimuli differ".

Beyond the bench
----------------

A scratch patch that zeroes ``out_data`` in cycles without a word passed the
bench in all 36 cases and failed the comparison in all 36, first in cycle 391
of ``workload`` with ``out_valid`` at 0. Release 1.4 passes the result chain's
data to ``out_data`` in those cycles, so a power change that holds or gates the
output data register there fails the comparison, although the bench and the
specification leave that data open.

Not checked
-----------

* Cycles before the first reset ends are not recorded, because both versions
  start from unknown state.
* Every run is four-state from an unknown start with ``scan_en`` at 0. The
  comparison runs no netlist, no random start and no scan shift.
* The stimulus is the committed and generated cases alone.
