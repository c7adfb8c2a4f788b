# SUPPLY NETS
# The partitions' M6 pins carry the same names as the cells' supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps serve the top's own cells. They stop at the partitions, whose abstracts block M1
# to M6. M7 straps cross everything and join the partitions' M6 pins, and the M8/M9 mesh above them takes
# the bumps, so M9 carries the top's supply pins. At a 25 um mesh pitch the slices read 2.8% of drop, most
# of it along the M7 and M8 straps between crossings, so the mesh stands at 12.5 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 5.0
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
