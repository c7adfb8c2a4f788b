read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without a width the image of a full die is too large to write. The supply mesh would hide the floorplan.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)

if { ![file exists $::env(PICTURE_FILE)] } {
  utl::error FLW 990 "No picture was written."
}

# CLOCK NETS
# A second picture shows only the clock nets over the floorplan, where the rule names one.
if { [info exists ::env(PICTURE_CLOCK_FILE)] } {
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE_CLOCK_FILE)
  if { ![file exists $::env(PICTURE_CLOCK_FILE)] } {
    utl::error FLW 990 "No picture of the clock nets was written."
  }
}
