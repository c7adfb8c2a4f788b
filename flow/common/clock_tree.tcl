# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own and clock them well ahead of the flops. Their
# clock pins leave the net here and join a leaf of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram_* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# TOOL SETTINGS
if { [info exists ::env(LAYOUT_TOOL_CTS_HOOK)] } {
  source $::env(LAYOUT_TOOL_CTS_HOOK)
}
