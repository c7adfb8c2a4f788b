P5 to P12: IR drop fed from the bump array
==========================================

Run P4 passed sign-off's IR check with the top's grid fed from every M9
strap. The plan feeds the mesh from a modeled bump array instead: 16 um pads,
each rail on a 50 um grid, the VSS grid 25 um off the VDD grid in both
directions, 44 pads a rail centered on the die. ``make bump-sources`` now writes
that array into ``signoff/gadolinite.bumps.toml`` as feed points on the M9
straps under each pad, five points along each strap, and the top's sign-off
includes it.

P5: the P4 mesh on the bump array
---------------------------------

We ran sign-off's ``power`` and ``ir`` checks on the unchanged P4 top with the
new feed points::

    fail drop/VDD: 3.286 % (at most 2), 23 mV at u_slice3 (497.313, 167.157)
    fail drop/VSS: 2.7531 % (at most 2), 19.3 mV at u_slice0 (75.105, 166.773)
    power_mw=228.67

The P4 mesh had 1.6 um M8 and M9 straps at a 12.5 um pitch. At that pitch a
16 um pad lands on one VDD strap and on two VSS straps, which is why VSS reads
lower. Sign-off prices M8 and M9 at 0.401 ohm a square, so a 1.6 um strap has
0.25 ohm/um, and each pad's 7 to 11 mA leaves along one or two such straps.
The worst points are the slices, which draw 39.4 mW each on 15,600 um2, about
twice the die's mean density.

Fix:

* M9 at a 10 um pitch, with VDD and VSS 5 um apart and the offset computed
  from the die so that each pad lies across two straps of its own rail, 5 um
  either side of its center.
* M8 at its widest strap, 2 um (the kit's maximum width), at 6 um, the closest
  pitch that keeps 1 um between the rails.
* M9 first at 3 um.

P7: the new mesh
----------------

After P6 and P7 had rebuilt the top with this mesh, the partitions' own
sign-off runs were repeated, since their power is what the top counts for
them. Sign-off's ``power`` and ``ir`` checks on P7::

    PASS  power        3 of 3 items passed
    fail drop/VDD: 2.004 % (at most 2), 14 mV at u_slice3 (497.313, 167.157)
    VSS within 2 %
    power_mw=229.1

The 3 um straps missed the limit by 0.004%. M9 has no maximum width in the
kit, so the straps were widened to 4 um, which keeps the 1 um spacing that
wide M9 needs between the rails.

P10 and P11: 4 um M9
--------------------

P10 read 1.948% on VDD. Its straps stood 2 um west and 8 um east of each
pad's center rather than 5 um either side, because the grid tool puts a VDD
strap's center half a pitch before the offset that it is given. P11 corrected
the offset and read 1.941% (13.6 mV), with the worst point again at slice 3.

The current file of P11 shows where that drop arises. Sign-off draws each
partition's 56 mA from its M6 supply pins at the partition's middle, and from
there along 0.288 um M6 pins (0.38 ohm a square, 1.3 ohm/um) to the nearest
M7 strap, 3.2 um away for slice 3: 1.6 mA a pin over about 4 ohm, some 7 mV,
half of the total. The M8 and M9 mesh takes only a few mV. The M7 straps were
therefore set at 5.4 um instead of 10.8 um, so that no point of a pin is more
than 2.7 um from a strap (run P12).

=======  =====================  ===========  ===========
Run      Mesh (M8 / M9)         VDD drop     VSS drop
=======  =====================  ===========  ===========
P4       1.6 um at 12.5 um,     1.89%        not read
         fed at every strap
P5       same, bump array       3.29%        2.75%
P7       2 um at 6 / 3 um at    2.004%       under 2%
         10, bump array
P10      2 um at 6 / 4 um at    1.948%       under 2%
         10, off center
P11      same, centered         1.941%       under 2%
P12      same, M7 at 5.4 um     1.462%       under 2%
=======  =====================  ===========  ===========

P12 kept its sign-off timing (setup +63.7 ps at SS, hold +2.4 ps at FF, on a
scan input's path into a station), its bus layers and its clock tree. The
partitions read 0.50% (slice) and 0.28% (gradient) of their 1.0%, so the drops
add up to at most 1.96% a rail against the specification's 3%.

Power and drop are estimates: the macros are counted at the specification's
4 mW and 2.5 mW on top of what their abstract Liberty views state, and the
activity is that of the workload run without cell delays.

The IR figure read on run P6 is not used, because the partitions had just been
rebuilt byte for byte but their GDS carries a new date stamp, so sign-off
counted them without their own runs' power (52 mW in all).
