# ARGUMENTS
lassign $argv top out sdc
set libs {}
set lefs {}
set blocks {}
set kept {}
set threads 8
set sources {}
foreach word [lrange $argv 3 end] {
    switch -glob -- $word {
        lib=* { lappend libs [string range $word 4 end] }
        lef=* { lappend lefs [string range $word 4 end] }
        block=* { lappend blocks [string range $word 6 end] }
        keep=* { lappend kept [string range $word 5 end] }
        threads=* { set threads [string range $word 8 end] }
        default { lappend sources $word }
    }
}
file mkdir $out
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units (ps, fF), so the cells come before the macros and hardened blocks.
foreach lib $libs {
    read_liberty $lib
}
foreach lef $lefs {
    read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the clock tree's depth is not charged at ports.
# Paths between registers get 8% on top of the layout's derate, which keeps about 50 ps for the clock tree and routing at 1 GHz.
set_layout_estimate -figures {latency 0 derate 0.08}

# CELLS
# DFFHQx4 has no scan twin, so flops must map to DFFHQN. Scan flops come from scan insertion alone. The
# fractional-drive cells are barred as in the platform, which also keeps them out of repair.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_reset_inputs rst_n
# Registers keep their names, their polarity and their count, so that the RTL check of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}

# DESIGN
set options [list -top $top]
foreach block $blocks {
    lappend options -blackbox $block
}
read_rtl {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_reference -findings $out/$top.ref.found $out/$top.ref.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
