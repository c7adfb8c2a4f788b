# UNMATCHED OBJECTS
# The timer only warns when a pattern in the constraints finds nothing, so the file is read once more with
# its messages caught, and any such warning stops the flow.
utl::teeStringBegin
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
if { [llength $unmatched] > 0 } {
  utl::error FLW 930 "Constraints name objects that do not exist:\n[join $unmatched \n]"
}

# CONSTRAINT GAPS
if { ![check_setup -verbose] } {
  utl::error FLW 931 "check_setup found unconstrained endpoints, unclocked registers or loops."
}
