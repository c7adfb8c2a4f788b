source $::env(PROJECT_DIR)/flow/common/plan.tcl

# MACRO LEGALITY
# FinFET macros may be mirrored or turned by 180 degrees, never by 90.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [lsearch -exact {R0 R180 MX MY} [$inst getOrient]] < 0 } {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if { ![$inst isFixed] } {
    lappend faults "$name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name lies outside the core"
  }
  foreach other $macros {
    if { [string compare [$other getName] $name] <= 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}

if { [llength $faults] > 0 } {
  utl::error FLW 950 "Illegal macro placement:\n[join $faults \n]"
}
utl::info FLW 951 "[llength $macros] macros placed legally."
