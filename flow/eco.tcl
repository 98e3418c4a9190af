# ----------------------------------------------------------------------------
# eco.tcl : timing and limit repair on the routed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] routed.tcl]

load_stage $layout_dir/pme_droute.def {ss ff}
keep_hand_built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/eco_start.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco_start.spef
}
report_slack_table eco_start {ss ff}

# ============================================================================
# Limits
# ============================================================================

proc cell_places {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

remove_fillers
set before [cell_places]
global_route -start_incremental

set slew_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# The functional mode holds scan_en at 0, which hides the slew of the nets
# behind it. Those nets switch in shift mode, so limits are repaired once
# more with the enable free.
unset_case_analysis [get_ports $scan(enable)]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# ============================================================================
# Scan enable tree
# ============================================================================

# The hand-built tree is kept from repair, and its leaves miss the
# library's 320 ps slew limit at SS once the routed wire is extracted. Each
# of its buffers whose loads see more than 290 ps moves up one size. A
# larger buffer loads its parent more, so this runs for a few rounds.
set scan_tree_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                     BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set scan_slew_target 290.0

proc worst_load_slew {inst} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

for {set round 1} {$round <= 4} {incr round} {
  set grown 0
  foreach inst [get_cells scan_en_tree_*] {
    if {[worst_load_slew $inst] <= $scan_slew_target} continue
    set size [lsearch -exact $scan_tree_sizes [get_property $inst ref_name]]
    if {$size < 0 || $size == [llength $scan_tree_sizes] - 1} continue
    unset_dont_touch $inst
    replace_cell $inst [lindex $scan_tree_sizes [expr {$size + 1}]]
    set_dont_touch $inst
    incr grown
  }
  puts "scan enable tree, round $round: $grown buffers grown"
  if {$grown == 0} break
}
set_case_analysis 0 [get_ports $scan(enable)]

# ============================================================================
# Macro leads
# ============================================================================

# The clock stage sets each macro group's lead on wires estimated at
# placement. Routed and extracted, the macros of run 018 came 0 to 21 ps
# earlier than estimated (leads of 50.3 to 70.6 ps at SS against 45.7 to
# 54.4 estimated), most of all in the north row, whose clock pins face the
# die edge and whose pin buffers stand 34 to 43 um away at the channels'
# other ends. Here the leads are set again on the extracted wires. For
# each group, every cell of cts(macro_root_cells) is tried at its root,
# and with each, every macro's pin buffer takes the cell of
# cts(macro_pin_cells) that brings its lead nearest cts(macro_lead)
# without passing cts(macro_pin_slew) at its clock pin. The root cell whose
# worst lead error is smallest stands, with the pin buffers chosen for it.
# Arrivals and slews are the latest over the corners loaded, the slow
# corner's.

# The group root above a macro's pin buffer, through the macro's own gate
proc macro_root_above {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst findITerm CLK]
    }
    set driver [driver_of [$input getNet]]
    if {![string match *dbITerm* $driver]} break
    set inst [$driver getInst]
    if {[string match macro_clock_root_* [$inst getName]]} {
      return $inst
    }
  }
  error "no macro clock root above [$buffer getName]"
}

proc macro_pin_slew {pin_name} {
  set pin [get_pins $pin_name]
  set value [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![string is double -strict $value]} {
    error "no slew at $pin_name"
  }
  return $value
}

# Sets the leads and writes them to a report. Returns the number of cells
# whose master changed.
proc set_macro_leads {round} {
  global cts
  set target $cts(macro_lead)
  set groups [dict create]
  foreach inst [macro_instances] {
    set pin [$inst findITerm $cts(macro_pin)]
    set driver [driver_of [$pin getNet]]
    if {![string match *dbITerm* $driver]
        || ![string match macro_clock_pin_* [[$driver getInst] getName]]} {
      error "the clock pin of macro [plain_name $inst] has no pin buffer"
    }
    set buffer [$driver getInst]
    set root [macro_root_above $buffer]
    unset_dont_touch [$buffer getName]
    unset_dont_touch [$root getName]
    dict lappend groups [$root getName] \
      [list $inst $buffer [neighbour_mean $inst] [arrival [plain_name $inst]/$cts(macro_pin)] \
            [[$buffer getMaster] getName]]
  }

  set changed 0
  set rows {}
  dict for {root_name members} $groups {
    set root [[block] findInst $root_name]
    set root_before [[$root getMaster] getName]
    set best {}
    foreach root_cell $cts(macro_root_cells) {
      $root swapMaster [master_of $root_cell]
      set choice {}
      foreach member $members {
        lassign $member inst buffer mean
        set pin [plain_name $inst]/$cts(macro_pin)
        set pick {}
        foreach pin_cell $cts(macro_pin_cells) {
          $buffer swapMaster [master_of $pin_cell]
          if {[macro_pin_slew $pin] > $cts(macro_pin_slew)} continue
          set miss [expr {abs($mean - [arrival $pin] - $target)}]
          if {$pick eq "" || $miss < [lindex $pick 1]} {
            set pick [list $pin_cell $miss]
          }
        }
        if {$pick eq ""} {
          error "no cell of cts(macro_pin_cells) keeps the slew at $pin within $cts(macro_pin_slew) ps"
        }
        $buffer swapMaster [master_of [lindex $pick 0]]
        lappend choice [lindex $pick 0]
      }
      set worst 0.0
      foreach member $members {
        lassign $member inst buffer mean
        set miss [expr {abs($mean - [arrival [plain_name $inst]/$cts(macro_pin)] - $target)}]
        set worst [expr {max($worst, $miss)}]
      }
      if {$best eq "" || $worst < [lindex $best 2]} {
        set best [list $root_cell $choice $worst]
      }
    }
    lassign $best root_cell choice worst
    $root swapMaster [master_of $root_cell]
    if {$root_cell ne $root_before} {
      incr changed
    }
    foreach member $members pin_cell $choice {
      lassign $member inst buffer mean before buffer_before
      $buffer swapMaster [master_of $pin_cell]
      if {$pin_cell ne $buffer_before} {
        incr changed
      }
    }
    foreach member $members {
      lassign $member inst buffer mean before buffer_before
      set pin [plain_name $inst]/$cts(macro_pin)
      lappend rows [list $root_name $root_before $root_cell [plain_name $inst] \
        [$buffer getName] $buffer_before [[$buffer getMaster] getName] \
        [expr {$mean - $before}] [expr {$mean - [arrival $pin]}] [macro_pin_slew $pin]]
    }
  }

  # The hand-built cells stay out of repair
  dict for {root_name members} $groups {
    set_dont_touch $root_name
    foreach member $members {
      set_dont_touch [[lindex $member 1] getName]
    }
  }

  set record [open [report_file eco_$round.leads] w]
  puts $record "Macro leads on the extracted wires, round $round, latest arrivals over the corners loaded"
  puts $record [format "lead wanted %.1f ps, clock pin slew at most %.1f ps" $target $cts(macro_pin_slew)]
  puts $record ""
  puts $record [format "%-20s %-22s %-22s %-56s %-20s %-22s %-22s %8s %8s %8s" \
    group "root before" "root now" macro "pin buffer" "before" "now" "lead was" "lead now" "slew"]
  foreach row $rows {
    puts $record [format "%-20s %-22s %-22s %-56s %-20s %-22s %-22s %8.1f %8.1f %8.1f" {*}$row]
  }
  close $record
  set low 1e9
  set high -1e9
  foreach row $rows {
    set lead [lindex $row 8]
    set low [expr {min($low, $lead)}]
    set high [expr {max($high, $lead)}]
  }
  puts [format "eco %s: %d cells changed, leads %.1f to %.1f ps" $round $changed $low $high]
  return $changed
}

set_macro_leads leads1

# ============================================================================
# Timing
# ============================================================================

# Hold is repaired last, so that setup repair cannot take back what it
# gained
repair_timing -setup -setup_margin $timing(setup_margin)
repair_timing -hold -hold_margin $timing(hold_margin)
detailed_placement
check_placement -verbose
connect_supplies

# ============================================================================
# Incremental route
# ============================================================================

# Nets whose pins changed, moved or are new lose their wires, and only they
# are routed again. Returns the number of nets and of cells added.
proc route_changes {before round} {
  set after [cell_places]
  set touched {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed [expr {[dict size $after] - [dict size $before]}]
  puts "eco $round: [dict size $touched] nets to route again, $changed cells added"

  global_route -end_incremental
  place_fillers
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -droute_time_limit 2400 -or_seed 1 \
    -output_drc [report_file eco_$round.drc.rpt] -verbose 1
  return [list [dict size $touched] $changed]
}

lassign [route_changes $before timing] nets_routed cells_added

# The second round reads the leads on the wires as routed after the first
# and repairs the hold that a later macro clock takes from its inputs
extract_parasitics -ext_model_file $rules
write_spef $layout_dir/eco_leads.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/eco_leads.spef
}
remove_fillers
set before [cell_places]
global_route -start_incremental
if {[set_macro_leads leads2] > 0} {
  repair_timing -hold -hold_margin $timing(hold_margin)
  detailed_placement
  check_placement -verbose
  connect_supplies
}
lassign [route_changes $before leads2] nets cells
incr nets_routed $nets
incr cells_added $cells

# ============================================================================
# Limits on the routed wires
# ============================================================================

# The cells that repair added above were sized on wires estimated before
# they were routed. A hold buffer that drives a macro pin 68 um away left
# the 320 ps slew limit at SS by 33 ps in that way (run 015). Each round
# extracts the routed wires, counts the slew, capacitance and fanout
# violations in both modes, and repairs them on the extracted wires.
proc limit_violations {round} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::layout_dir/eco_$round.spef
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set file [report_file eco_$round.limits.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  unset_case_analysis [get_ports $::scan(enable)]
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set_case_analysis 0 [get_ports $::scan(enable)]
  set count [regexp -all -line {VIOLATED} [read_file $file]]
  puts "eco $round: $count limit violations on the routed wires"
  return $count
}

for {set round 1} {$round <= 2} {incr round} {
  if {[limit_violations limits$round] == 0} break
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  unset_case_analysis [get_ports $scan(enable)]
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  set_case_analysis 0 [get_ports $scan(enable)]
  detailed_placement
  check_placement -verbose
  connect_supplies
  lassign [route_changes $before limits$round] nets cells
  incr nets_routed $nets
  incr cells_added $cells
}

# ============================================================================
# Router violations
# ============================================================================

# A violation that the router leaves after all its passes lies at one pin
# or between two nets, which it routed in the same way on every pass. The
# nets that the marker names, and every net of the cells that it names,
# lose their wires and are routed again from a fresh global route around
# them, for up to three rounds.
proc marker_objects {file} {
  set nets {}
  set insts {}
  foreach line [split [read_file $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets $name
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        lappend insts $name
      } else {
        error "unread marker source '$source' in $file"
      }
    }
  }
  return [list [lsort -unique $nets] [lsort -unique $insts]]
}

proc route_markers {round shift} {
  set file [report_file eco_$round.markers.rpt]
  drt::check_drc -output_file $file
  set count [regexp -all -line {^violation type:} [read_file $file]]
  puts "eco $round: $count router violations"
  if {$count == 0} {
    return 0
  }
  lassign [marker_objects $file] net_names inst_names
  if {[llength $net_names] + [llength $inst_names] == 0} {
    error "router violations in $file name no net or cell"
  }
  set nets [dict create]
  foreach name $net_names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets $name $net
  }
  foreach name $inst_names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  remove_fillers
  global_route -start_incremental
  # From the second round on, the cells that the markers name move by a few
  # sites, since the same places give the same access to their pins. Every
  # other cell is held where it stands while they are legalized.
  if {$shift != 0} {
    set moved {}
    foreach name $inst_names {
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      lappend moved $inst
    }
    set held {}
    foreach inst [[block] getInsts] {
      if {[lsearch -exact $moved $inst] >= 0} continue
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
    set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
    foreach inst $moved {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift * $site_width}] $y
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $moved {
      puts "eco $round: [$inst getName] moved to [$inst getLocation]"
    }
  }
  puts "eco $round: [dict size $nets] nets at the violations routed again"
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  place_fillers
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -droute_time_limit 2400 -or_seed 1 \
    -output_drc [report_file eco_$round.drc.rpt] -verbose 1
  return [dict size $nets]
}

set marker_shifts {0 2 -2}
for {set round 1} {$round <= [llength $marker_shifts]} {incr round} {
  set nets [route_markers markers$round [lindex $marker_shifts [expr {$round - 1}]]]
  if {$nets == 0} break
  incr nets_routed $nets
}

# ============================================================================
# Saved design
# ============================================================================

rename_clashing_nets
save_routed pme_final

report_routed final [list "nets routed again" $nets_routed "cells added" $cells_added]
