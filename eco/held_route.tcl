foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set work $::env(ECO_ROUTE_WORK)
read_def $work/edit.def
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# TOUCHED NETS
# Each line names a net that the change touched and the layer range for its new wires.
set ranges {}
set list [open $work/touched.txt]
foreach line [split [string trim [read $list]] "\n"] {
  dict set ranges [lindex $line 0] [lindex $line 1]
}
close $list

# HELD WIRING
# Every other net's wires become special wiring of the same shapes, which the router leaves as it is.
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set open {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $ranges [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend open [$net getName]
    }
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if { [llength $open] > 0 } {
  utl::error FLW 985 "[llength $open] untouched nets have no wires, such as [lindex $open 0]."
}
utl::info FLW 986 "Held as special wiring: $held nets. To route: [dict size $ranges] nets."

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
dict for {name range} $ranges {
  set_net_routing -layers $range $name
}
global_route
detailed_route -output_drc $work/route_drc.rpt -verbose 1
write_def $work/routed.def

