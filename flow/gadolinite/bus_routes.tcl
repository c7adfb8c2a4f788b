# BUS ROUTES
# The wires of each bus in the plan, found from the registers, partition pins and ports that it joins, and
# the routing layers that the plan gives it, east-west and north-south. A register counts with its output
# net, a station with its input and output nets, and a net is followed through buffers and inverters to the
# next register or pin.
namespace eval bus_routes {
  variable table {
    {spectra M5-M7 {
      {source {^u_delay_line\.spec_(valid|first|bin|update|part|leak|active|data)(\[|\$|$)}}
      {station {^u_west_spec_(control|data)\.data_out}}
      {pin {^u_slice[0-3]$} {^spec_(in|out)_}}}}
    {result M6-M7 {
      {pin {^u_slice[0-3]$} {^result_(in|out)_}}
      {station {^u_east_(control|data)\.data_out}}
      {station {^u_output_port\.out_(valid|kind|first|data)}}
      {port {^out_}}}}
    {configuration M4-M5 {
      {source {^u_config_unit\.beat_(valid|hop|op|part|bin)(\[|\$|$)}}
      {source {^u_word_pipeline\.data_edge3}}
      {station {^u_west_cfg_(control|data)\.data_out}}
      {pin {^u_slice[0-3]$} {^cfg_(in|out)_}}}}
    {feed M5-M6 {
      {source {^u_pass_scheduler\.feed_(valid|bin|half|pair|step)(\[|\$|$)}}
      {source {^u_delay_line\.feed_data}}
      {station {^u_feed_(control|data)_station\.data_out}}
      {pin {^u_gradient$} {^feed_}}}}
    {error M4-M5 {
      {port {^err_}}
      {station {^u_input_port\.error_(valid|first|data)(\[|\$|$)}}
      {station {^u_pass_scheduler\.err_write_(valid|half|bin)(\[|\$|$)}}
      {station {^u_error_(control|data)_station\.data_out}}
      {pin {^u_gradient$} {^err_}}}}
    {increment0 M6-M7 {
      {pin {^u_gradient$} {^inc0_}}
      {station {^g_increment\[0\]\.u_(valid|data)_station\.data_out}}
      {pin {^u_slice0$} {^inc_}}}}
    {increment1 M6-M7 {
      {pin {^u_gradient$} {^inc1_}}
      {station {^g_increment\[1\]\.u_(valid|data)_station\.data_out}}
      {pin {^u_slice1$} {^inc_}}}}
    {increment2 M4-M6 {
      {pin {^u_gradient$} {^inc2_}}
      {station {^g_increment\[2\]\.u_(valid|data)_station\.data_out}}
      {pin {^u_slice2$} {^inc_}}}}
    {increment3 M4-M6 {
      {pin {^u_gradient$} {^inc3_}}
      {station {^g_increment\[3\]\.u_(valid|data)_station\.data_out}}
      {pin {^u_slice3$} {^inc_}}}}
  }
}

proc bus_routes::plain {name} {
  return [string map {\\ {}} $name]
}

proc bus_routes::is_register {master} {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" } {
      return [expr { ![string match ICG* [$master getName]] }]
    }
  }
  return 0
}

proc bus_routes::is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc bus_routes::signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } continue
    if { [[$iterm getMTerm] getIoType] ne $direction } continue
    if { $direction eq "INPUT" && [[$iterm getMTerm] getName] ni {D A} } continue
    lappend iterms $iterm
  }
  return $iterms
}

# Nets reached from a net through repeaters, both ways.
proc bus_routes::through_repeaters {seeds} {
  set done [dict create]
  set queue $seeds
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $done [$net getName]] } continue
    dict set done [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![is_repeater [$inst getMaster]] } continue
      set other [expr { [$iterm isOutputSignal] ? "INPUT" : "OUTPUT" }]
      foreach next [signal_iterms $inst $other] {
        lappend queue [$next getNet]
      }
    }
  }
  return [dict values $done]
}

proc bus_routes::nets {} {
  variable table
  set block [ord::get_db_block]
  set routes {}
  foreach entry $table {
    lassign $entry bus layers rules
    set seeds {}
    foreach rule $rules {
      set kind [lindex $rule 0]
      set pattern [lindex $rule 1]
      switch $kind {
        port {
          foreach bterm [$block getBTerms] {
            if { [regexp $pattern [plain [$bterm getName]]] && [$bterm getNet] ne "NULL" } {
              lappend seeds [$bterm getNet]
            }
          }
        }
        pin {
          set pin_pattern [lindex $rule 2]
          foreach inst [$block getInsts] {
            if { ![regexp $pattern [plain [$inst getName]]] } continue
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [regexp $pin_pattern [[$iterm getMTerm] getName]] } {
                lappend seeds $net
              }
            }
          }
        }
        source -
        station {
          foreach inst [$block getInsts] {
            if { ![regexp $pattern [plain [$inst getName]]] || ![is_register [$inst getMaster]] } continue
            set iterms [signal_iterms $inst OUTPUT]
            if { $kind eq "station" } {
              set iterms [concat $iterms [signal_iterms $inst INPUT]]
            }
            foreach iterm $iterms {
              lappend seeds [$iterm getNet]
            }
          }
        }
      }
    }
    if { [llength $seeds] == 0 } {
      utl::error FLW 990 "Bus $bus: no register, pin or port matches its rules."
    }
    lappend routes [list $bus $layers [through_repeaters $seeds]]
  }
  return $routes
}
