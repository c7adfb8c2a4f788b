P4: routed levels through sign-off
==================================

P4 reran every level from placement with the fixes below and took each one
through the whole sign-off command, partitions first. The netlists are the
current synthesis (slice 16,708 cells, gradient 9,039, top 8,530). Every level
passed: SIGNOFF PASS for the slice, the gradient and the top, whose check of
the levels found both partitions' runs on the same GDS and RTL.

::

    SIGNOFF PASS gadolinite_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gadolinite_gradient: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS gadolinite: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Changes after P3
----------------

* The tree is built without timing the data paths (still LVT BUFx12, 40 ps
  skew limit). Timed, it had clocked the slice's chain input registers 15 ps
  after the reference register at FF while keeping them level at SS. Built
  plain, the slice's tree skew fell from 31 to 20 ps.
* The slice chain budget moved 100 ps from the launching to the capturing
  slice: 420 ps inside the launching slice and 210 ps inside the capturing one,
  so the chain inputs see 760 ps outside and the chain outputs 550 ps. The
  routed feedthrough used about 380 ps, so the outputs keep their margin, and
  the hop still leaves 320 ps to the top. With the plain tree, a move of 80 ps
  still left 13 chain inputs short of hold at FF, by up to 4.2 ps.
* The slice's chain registers take their own bit or the bit 24 places up
  through one gate. Their D nets are held after the tree, so that hold padding
  goes on each port's branch and not in front of both.
* Each SRAM clock pin gets a BUFx12 of its own beside the pin, fed from the
  input of the leaf buffer of the nearest flop on the same clock net. This
  cured the gradient's clock slew (70.7 ps) and the gated SRAM clock.
* Inputs that placement left wired straight into a gate get a buffer, and the
  repairs from the tree on keep every input buffer. P3 had three slice inputs
  without one.
* After detailed routing, the port budgets' reference register is picked again
  on extracted wires, as sign-off picks it, and timing is repaired there.
* The top's M5 and M6 straps stop 2 um short of each partition. With them run
  flush to the gradient's west edge, one top run could not close detailed
  routing: 50 violations, all shorts and spacing between the strap ends and
  wires into the gradient's M6 pins::

      [WARNING DRT-9910] 50 violations are left after 7 rounds; this layout does not close.
      violation type: Short
        srcs: net:_04710_ net:VDD
        bbox = (479.0290, 39.7440) - (479.1280, 39.7760) on Layer M6

* The top's M8 and M9 mesh went from a 25 um to a 12.5 um pitch. At 25 um the
  whole top run failed only its IR check, with every slice about 20 mV down::

      fail drop/VDD: 2.8423 % (at most 2), 19.9 mV at u_slice3 (497.313, 167.157)
      fail drop/VSS: 2.7813 % (at most 2), 19.5 mV at u_slice3 (497.313, 166.773)

  Most of it lay along the M7 and M8 straps between crossings (0.4 ohm a
  square on both). M7 keeps its pitch because the top routes signals on it.

Results
-------

=========  ==========  =========  ============  ===========  ===========  =========  ==============
Level      Setup (ps)  Hold (ps)  Latency (ps)  Skew (ps)    Router       DRC        Sign-off
                                  SS            SS           violations   markers
=========  ==========  =========  ============  ===========  ===========  =========  ==============
slice      +1.1        +13.0      229           26           0            0          PASS
gradient   +25.2       +13.9      194           17           0            0          PASS
top        +63.8       +5.8       495           33           0            0          PASS
=========  ==========  =========  ============  ===========  ===========  =========  ==============

Setup is the worst functional slack at SS, hold the worst at FF, both as
sign-off reads them on extracted wires. The DRC column counts the markers that
the deck judges; markers of the rules that stock blocks also break (14,584 in
the slice, 12,036 in the gradient, 129,673 at the top) are not judged. The
top's whole run took 23 minutes, most of it in the deck. Latency is the mean clock arrival at
the level's own registers. The slice's worst setup path is still a chain input
(``cfg_in_data[0]`` to its register), whose hold padding used the window up to
1.1 ps of setup, and the gradient's is an error input.

=========  =============  ===========  ========  ==========  =============
Level      Core (um)      Utilization  IR drop   Power (mW)  SLVT of cells
=========  =============  ===========  ========  ==========  =============
slice      128.5 x 117.5  60.6%        0.50%     39.4        14.7%
gradient   80.6 x 95.0    60.0%        0.28%     19.0        3.9%
top        570.3 x 227.1  61.2%        1.89%     228.7       2.5%
=========  =============  ===========  ========  ==========  =============

Before and after on the slice:

==============================  ==============  ==============
Slice                           P3              P4
==============================  ==============  ==============
setup at SS                     +0.6 ps         +1.1 ps
hold at FF                      -20.4 ps        +13.0 ps
endpoints missing hold          329             0
tree skew (builder)             31.2 ps         19.7 ps
inputs without a buffer         3               0
==============================  ==============  ==============

Open and unchecked
------------------

* The top's registers see 495 ps of clock insertion at SS, against a budget of
  350 ps. The tree balances them against the partitions' registers, which sit
  194 ps (gradient) and 229 ps (slice) behind their clock pins, and the clock
  needs about 265 ps to reach the farthest partition pin from its south-middle
  entry. Skew between talking registers stays within budget, so timing is met.
* The slice's worst setup slack is 1.1 ps, on chain inputs. Flat timing
  across the levels (below) still passes there.
* The top's IR drop (1.89% against 2%) was computed with every M9 strap as a
  feed point, the sign-off default. The modeled bump array of the plan was not
  given to sign-off as feed points.
* The slice's routes still had 20 gcell edges over the adjusted capacity, all
  with free tracks.
* The routed netlists were proved by sign-off's own equivalence and RTL
  checks; the project's equivalence target was run only on the placed slice.

Project checks on P4
--------------------

The project's own checks then ran on the signed-off layouts, reading the
sign-off command's final netlists and extracted parasitics of every level.

* ``make flat-timing`` passed. Flat across the top and all five partition
  copies, with one SPEF a corner joined from the levels::

      mode   corner   setup (ps)       TNS  hold (ps)       TNS
      func   slow           30.8       0.0       22.7       0.0
      func   fast           88.2       0.0        5.7       0.0
      shift  slow         1913.8       0.0       22.7       0.0
      shift  fast         1938.2       0.0        5.7       0.0

* ``make clock-report`` failed on insertion only, as the first item above
  says::

      func   slow      22098     484.0-522.3      -28.3  284524         27.1
      FAIL: func/slow: insertion 522.3 ps at g_increment[3].u_data_station.data_out[0]$_DFF_P_, over 350 ps

  Skew between registers that talk is within 40 ps at every corner, and no
  clock pin is over its slew limit (42.9 ps at typical against 60).
* ``make bus-plan`` found every bus with its planned stations, pin sides and
  pin layers, and failed on wire layers: no bus keeps to its planned layers,
  because the router has no per-bus layer rules. Both misses stand in
  ``signoff/pending``.

``make layout`` rebuilt every level from an empty build folder in about four
minutes, and the final DEF of each level was byte for byte the one that passed
sign-off. The top runs at 6 threads and the partitions at 8, as pinned in the
tools' make include.

``make signoff`` then ran end to end on this build in 37 minutes: the layout
step found every level up to date, the sign-off command gave SIGNOFF PASS at
all three levels again (28, 28 and 30 checks passed, the record check
included), and every check of the project's own passed except the two listed
misses::

    SIGNOFF PASS gadolinite_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gadolinite_gradient: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS gadolinite: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    failed: clock-report bus-plan

The scan shift and SLVT checks in that run read the placed netlists, not the
routed ones.
