# BALANCE
# Level by level from the roots down, every cell of the designed tree is sized so that its loads see the
# clock close to the level's target, and leaves still early by more than the threshold get a small buffer
# in front (plan, section Clocking). The sizes are chosen on placement estimates with the tree's wire rules.
source $::env(PROJECT_DIR)/flow/common/clock_cells.tcl
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_cells_named { pattern } {
  return [lmap inst [[ord::get_db_block] getInsts] { if { [string match $pattern [$inst getName]] } { set inst } else continue }]
}

set block [ord::get_db_block]
set gates [lmap inst [$block getInsts] { if { [string match ICG* [[$inst getMaster] getName]] } { set inst } else continue }]
# A gate that drives an SRAM's clock pin itself stands in for the pin's leaf buffer and is sized with the
# leaves (CLOCK_MACRO_LEAF).
proc clock_drives_macro { gate } {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [string match fakeram* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set leaf_gates [lmap gate $gates { expr { [clock_drives_macro $gate] ? $gate : [continue] } }]
set gates [lmap gate $gates { expr { [clock_drives_macro $gate] ? [continue] : $gate } }]
# The partitions' nodes keep their cells: a partition's constraints name its node's cell as the driver of its
# clock pin. The trunk is sized only where the groups are compared, and the top's own nodes with the levels
# below.
set levels [list \
  nodes [lmap inst [clock_cells_named clock_node_*] { expr { [string match clock_node_u_* [$inst getName]] ? [continue] : $inst } }] \
  roots [clock_cells_named clock_root_*] \
  upper [concat [clock_cells_named clock_gate_buffer_*] [clock_cells_named clock_free_branch1_*]] \
  lower [concat $gates [clock_cells_named clock_free_branch0_*]] \
  leaves [concat [clock_cells_named clock_*_leaf_*] $leaf_gates]]
set ::clock_pad_count 0
foreach {level cells} $levels {
  if { [llength $cells] == 0 } continue
  lassign [clock_balance $cells $::env(CLOCK_SLEW_AIM)] target earliest latest target_fast earliest_fast latest_fast
  utl::info FLW 1006 [format "Clock %s: target %.1f ps, loads at %.1f to %.1f ps; fast %.1f ps, %.1f to %.1f ps." \
    $level $target $earliest $latest $target_fast $earliest_fast $latest_fast]

  # A gate buffer that is early pads its whole gated branch with one cell, where padding its leaves takes one
  # for each of them.
  if { $level eq "leaves" || $level ni $::env(CLOCK_PAD_LEVELS) } continue
  set padded 0
  foreach round {1 2} {
    incr padded [clock_pad $cells $::env(CLOCK_PAD_THRESHOLD)]
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 1010 "Clock $level: $padded pads."
}

# Leaves of a few registers at the edge of a group stay early by more than one pad, so padding runs twice.
set padded 0
foreach round [expr { "leaves" in $::env(CLOCK_PAD_LEVELS) ? {1 2} : {} }] {
  incr padded [clock_pad [clock_cells_named clock_*_leaf_*] $::env(CLOCK_PAD_THRESHOLD)]
  detailed_placement
  estimate_parasitics -placement
}
lassign [clock_balance [concat [clock_cells_named clock_*_leaf_*] $leaf_gates] $::env(CLOCK_SLEW_AIM)] target earliest \
  latest target_fast earliest_fast latest_fast
utl::info FLW 1006 [format "Clock leaves after %d pads: target %.1f ps, loads at %.1f to %.1f ps; fast %.1f ps,\
  %.1f to %.1f ps." $padded $target $earliest $latest $target_fast $earliest_fast $latest_fast]

# PARTITIONS AGAINST THE TOP
# At the top, a partition's registers see the clock at its pin plus the insertion that its timing view gives,
# and the top's own registers hang below its two top buffers. Each group (every partition, and the top's
# registers) is compared by its mean arrival at the slow corner with the latest group, and a group more than
# the group threshold ahead gets a pad in front of its node (or of the top buffers), one at a time, up to
# three.
proc clock_group_mean { group } {
  if { $group ne "top" } {
    set pin [get_pins $group/clk]
    set master [get_property [get_cells $group] ref_name]
    return [expr { [get_property $pin arrival_max_rise] + $::env(CLOCK_VIEW_DERATE) * \
      [clock_view_latency $master $::env(SLOW_LIB_FILES) [get_property $pin slew_max]] }]
  }
  set arrivals [lmap pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    expr { [string match ICG* $master] || [string match gadolinite_* $master] ? [continue] : [get_property $pin arrival_max_rise] }
  }]
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc clock_group_inputs { group } {
  if { $group ne "top" } {
    return [list [[[ord::get_db_block] findInst clock_node_$group] findITerm A]]
  }
  return [lmap name {clock_trunk_west_top clock_trunk_east_top} {
    set inst [[ord::get_db_block] findInst $name]
    expr { $inst eq "NULL" ? [continue] : [$inst findITerm A] }
  }]
}

set groups [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]] ? [$inst getName] : [continue] }
}]
if { [llength $groups] > 0 } {
  lappend groups top
  set means [lmap group $groups { clock_group_mean $group }]
  set latest [tcl::mathfunc::max {*}$means]
  foreach group $groups {
    for { set round 0 } { $round < 3 } { incr round } {
      set lead [expr { $latest - [clock_group_mean $group] }]
      if { $lead <= $::env(CLOCK_GROUP_THRESHOLD) } break
      set pads {}
      foreach input [clock_group_inputs $group] {
        lassign [clock_pin_point $input] - x y
        set pad [clock_cell $::env(CLOCK_PAD_CELL) clock_pad_$::clock_pad_count $x $y]
        incr ::clock_pad_count
        set net [$input getNet]
        [$pad findITerm A] connect $net
        clock_connect $input [clock_output $pad]
        lappend pads [list $pad $input $net]
      }
      detailed_placement
      estimate_parasitics -placement

      # A pad that does not bring the group closer, or leaves it behind the latest group by more than half the
      # threshold, is taken out again: a group behind the latest adds to the insertion, and one pad is about 19 ps
      # at SS, so that two slices 10.3 ps ahead ended 9.6 ps behind and set the insertion (run I3).
      set padded_lead [expr { $latest - [clock_group_mean $group] }]
      if { abs($padded_lead) >= abs($lead) || $padded_lead < -$::env(CLOCK_GROUP_THRESHOLD) / 2.0 } {
        foreach entry $pads {
          lassign $entry pad input net
          set pad_net [clock_output $pad]
          clock_connect $input $net
          [$pad findITerm A] disconnect
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $pad_net
        }
        detailed_placement
        estimate_parasitics -placement
        utl::info FLW 1011 [format "Clock %s: a pad would leave its registers %.1f ps behind the latest group, against %.1f\
          ps ahead without it, so it is taken out again." $group [expr { -$padded_lead }] $lead]
        break
      }
    }

    # The top's own registers are then moved by the size of the trunk's two top buffers, in steps of a few ps
    # where a pad takes about 19. Left 7.5 ps ahead of the slices at this step, they were 11.3 ps ahead after
    # routing, and the increment stations then set the skew against the slices' registers (run C19).
    if { $group eq "top" } {
      set buffers [lmap input [clock_group_inputs top] { $input getInst }]
      set best [[lindex $buffers 0] getMaster]
      set best_lead [expr { $latest - [clock_group_mean top] }]
      foreach name $::env(CLOCK_TRUNK_SIZES) {
        set master [[ord::get_db] findMaster $name]
        foreach buffer $buffers {
          $buffer swapMaster $master
        }
        set lead [expr { $latest - [clock_group_mean top] }]
        set slew [tcl::mathfunc::max {*}[lmap buffer $buffers { lindex [clock_load_arrival $buffer] 1 }]]
        utl::info FLW 1013 [format "Clock top: with %s the registers are %.1f ps ahead, slew %.1f ps." $name $lead $slew]
        if { $slew <= $::env(CLOCK_TRUNK_SLEW) && $lead >= -$::env(CLOCK_GROUP_THRESHOLD) / 2.0 \
          && abs($lead) < abs($best_lead) } {
          set best $master
          set best_lead $lead
        }
      }
      foreach buffer $buffers {
        $buffer swapMaster $best
      }
      detailed_placement
      estimate_parasitics -placement
      utl::info FLW 1012 [format "Clock top: the trunk's top buffers take %s." [$best getName]]
    }
    utl::info FLW 1006 [format "Clock %s: registers %.1f ps ahead of the latest group at the slow corner after %d\
      pads." $group [expr { $latest - [clock_group_mean $group] }] $round]
  }
}

# The repairs from here on keep the tree as designed.
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    set_dont_touch [get_nets [$net getName]]
  }
}
