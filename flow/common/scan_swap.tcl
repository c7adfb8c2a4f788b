source $::env(PROJECT_DIR)/flow/common/plan.tcl

# SCAN FLOPS
# Each plain flop is rebuilt as its scan twin under the same name, because the masters' pins differ. SE goes
# to scan_en and SI stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF} $master_name] } {
    continue
  }
  set twin [plan::scan_twin $master_name]
  if { $twin eq "" } {
    lappend unscannable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

if { [llength $unscannable] > 0 } {
  utl::error FLW 940 "Flops without a scan twin:\n[join $unscannable \n]"
}
utl::info FLW 941 "Swapped $swapped flops to scan flops."
