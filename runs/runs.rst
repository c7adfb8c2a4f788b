Runs
====

Every layout run that decided something, newest last. Slack is the functional
setup and hold slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps setup uncertainty, on ideal clocks after detailed placement, from paths
that do not start at ``scan_en`` (sign-off holds it at 0 in ``func`` and times
it at 10 ns in ``shift``). Overflow is the number of gcell edges over capacity
in a trial global route of the placed database with congestion allowed. No run
has reached detailed routing, so there is no DRC count yet.

===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================
Run  Level                    Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Cells   Area (um)      Record
===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================
P1   ``gadolinite_slice``     placement  -54.1     -871.6    -8.0       not read  none yet  17,517  128.6 x 118.0  p1_first_placement.rst
P1   ``gadolinite_gradient``  placement  +15.9     0         -10.5      not read  none yet  9,138   80.8 x 95.0    p1_first_placement.rst
P1   ``gadolinite``           placement  -43.4     not read  -11.7      not read  none yet  10,120  573.2 x 229.8  p1_first_placement.rst
P2   ``gadolinite_slice``     placement  -3.7      -3.7      -11.8      17        none yet  17,174  128.7 x 118.0  p2_placed_timing.rst
P2   ``gadolinite_gradient``  placement  +56.7     0         -11.9      3         none yet  9,039   80.6 x 95.0    p2_placed_timing.rst
P2   ``gadolinite``           placement  +46.2     0         -12.3      4         none yet  8,594   573.4 x 229.8  p2_placed_timing.rst
===  =======================  =========  ========  ========  =========  ========  ========  ======  =============  ======================

Cells are the synthesized netlist's, without the partitions at the top. Area is
the partition's core, or the top's die. Hold is read before the clock tree and
hold repair, so its sign is not yet a result. P1's top setup is its worst
functional path; the worst path overall (-241 ps) started at ``scan_en``, and
its TNS was read with those paths in.

Layout pictures of P2: ``gadolinite.png``, ``gadolinite_slice.png``,
``gadolinite_gradient.png`` in this folder.
