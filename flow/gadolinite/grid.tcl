# SUPPLY NETS
# The partitions' M6 pins carry the same names as the cells' supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ALIGNMENT
# Each rail's bumps stand on a 50 um grid, the VSS grid 25 um off the VDD grid in both directions, and the
# array is centered on the die. With the rails 5 um apart at a 10 um pitch, every 16 um pad lies across two
# M9 straps of its own rail, 5 um either side of its center.
set bump_pitch 50.0
set bump_columns 11
set mesh_pitch 10.0
set m9_width 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] dx] / double($dbu) }]
set core_left [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set array_left [expr { ($die_width - ($bump_columns - 1) * $bump_pitch - $bump_pitch / 2) / 2 }]

# The grid tool puts a VDD strap's center half a pitch before the offset that it is given (runs P7 and
# P10), so the offset is the first pad column's distance from the core's edge.
set pad_column [expr { $array_left - $core_left }]
set m9_offset [expr { $pad_column - $mesh_pitch * floor($pad_column / $mesh_pitch) }]

# TOP GRID
# Rails and M5/M6 straps serve the top's own cells. They stop at the partitions, whose abstracts block M1
# to M6. M7 straps cross everything and join the partitions' M6 pins, and the M8/M9 mesh above them takes
# the bumps, so M9 carries the top's supply pins. Fed from the bump array, 1.6 um straps at 12.5 um read
# 3.3% of drop (run P5), mostly along M9 away from each pad. M8 takes its widest strap, 2 um, at the
# closest pitch that keeps 1 um between the rails, and M9 3 um at 10 um still read 2.0% (run P7), so M9 is
# widened to 4 um, with the same 1 um between the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Sign-off draws each partition's current from its M6 pins at the partition's middle, so the drop along a
# pin to the nearest M7 strap counted for half of the top's 1.94% at a 10.8 um M7 pitch (run P11). At
# 5.4 um no point of a pin is more than 2.7 um from a strap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr { $mesh_pitch / 2 - $m9_width }] \
  -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between these straps break the kit's cut spacing, so their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The top's M5 and M6 straps stop 2 um short of each partition. Run flush to its edge, they shorted the
# router's wires into the partition's M6 pins on the same tracks.
define_pdn_grid -name partitions -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {gadolinite_slice gadolinite_gradient}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# DELAY-LINE MACROS
define_pdn_grid -name delay_line -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x64}
add_pdn_connect -grid delay_line -layers {M4 M5}
