# ----------------------------------------------------------------------------
# cts.tcl : clock trees, early macro clocks and repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

load_stage $layout_dir/pme_placed.def {ss ff}
read_sdc $::env(SDC_FUNC)
keep_hand_built 0 0

# ============================================================================
# Unit clock gates
# ============================================================================

# Each unit gate stands where the plan puts it, at the mean of the sinks
# below it, and is fixed there. The tree builder would otherwise move it,
# so the ungated part of the tree changed from one layout to the next. The
# gate drives its unit's whole subtree and the macros' trunk, so it is
# given a stronger cell than synthesis chose.
set gate_master [[ord::get_db] findMaster $cts(unit_gate_cell)]
foreach {name x y} $cts(unit_gates) {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "unit clock gate $name not found"
  }
  set best_row ""
  set best_distance 1e12
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[to_dbu $x] < [$box xMin] || [to_dbu $x] > [$box xMax] - 2000} continue
    lassign [$row getOrigin] row_x row_y
    set gap [expr {abs($row_y - [to_dbu $y])}]
    if {$gap < $best_distance} {
      set best_distance $gap
      set best_row $row
    }
  }
  lassign [$best_row getOrigin] row_x row_y
  set site_width [[$best_row getSite] getWidth]
  set column [expr {$row_x + round(([to_dbu $x] - $row_x) / double($site_width)) * $site_width}]
  $inst swapMaster $gate_master
  $inst setOrient [$best_row getOrient]
  $inst setLocation $column $row_y
  $inst setPlacementStatus FIRM
}
detailed_placement

# ============================================================================
# Macro clocks
# ============================================================================

# Every macro is clocked 50 ps ahead of the registers it talks to, which
# eases its hold and gives its read path the same margin. The source of a
# macro's clock is the port or the unit gate above it. A macro behind a
# clock gate of its own is clocked through that gate, which stands beside
# the macro's pin buffer, and its tree ends at the gate's clock pin.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName]]
    }
    set inst [$driver getInst]
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL" && $gate_output ne ""} {
      return [list gate [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock source found for net [$net getName]"
}

set macros [macro_instances]
array set macro_source {}
array set macro_net {}
set macro_pins {}
array set macro_end {}
foreach inst $macros {
  set pin [macro_clock_iterm $inst]
  set macro_end([$inst getName]) $pin
  set macro_source([$inst getName]) [clock_source [$pin getNet]]
  set macro_net([$inst getName]) [$pin getNet]
  lappend macro_pins [plain_name $inst]/$cts(macro_pin)
}

# The macros' own gates take the cell of cts(macro_gate_cell) in place of
# the smallest gate that synthesis gives them, as the unit gates do
set macro_gate_master [[ord::get_db] findMaster $cts(macro_gate_cell)]
foreach inst $macros {
  set gate [macro_gate $inst]
  if {$gate ne ""} {
    $gate swapMaster $macro_gate_master
  }
}

# The macros are taken off the clock before the register tree is built, so
# that the tree builder sees only registers and clock gates, and its result
# does not depend on how it would make the macros' lead. Each group of
# macros on one source gets a tree of its own once the register tree
# stands.
foreach inst $macros {
  $macro_end([$inst getName]) disconnect
}

# A unit gate that clocks macros clocks its registers through a short
# chain of delay buffers, so that the tree builder feeds the gate that much
# earlier and the macros, hung on the gate's output ahead of the chain, can
# be clocked ahead of the registers.
set delayed_gates {}
foreach inst $macros {
  lassign $macro_source([$inst getName]) kind name
  if {$kind eq "gate" && [lsearch -exact $delayed_gates $name] < 0} {
    lappend delayed_gates $name
  }
}
set index 0
foreach name $delayed_gates {
  set gate [[block] findInst $name]
  set output [[$gate findITerm GCLK] getNet]
  set loads [net_loads $output]
  lassign [center_of $gate] x y
  set previous $output
  for {set stage 0} {$stage < $cts(unit_delay_stages)} {incr stage} {
    set delay_name unit_clock_delay_${index}_$stage
    set delay [new_inst $cts(unit_delay_buffer) $delay_name]
    set delayed [new_net $delay_name]
    [$delay findITerm A] connect $previous
    [$delay findITerm Y] connect $delayed
    $delay setLocation [to_dbu $x] [to_dbu $y]
    $delay setPlacementStatus PLACED
    set_dont_touch $delay_name
    set previous $delayed
  }
  foreach load $loads {
    $load disconnect
    $load connect $previous
  }
  incr index
}
detailed_placement

# ============================================================================
# Register tree
# ============================================================================

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable {*}$pnr_cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    if {[lsearch -exact $::macro_pins [get_full_name $pin]] >= 0} continue
    set total [expr {$total + [arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on clock $clock"
  }
  return [expr {$total / $count}]
}

# ============================================================================
# Macro trees
# ============================================================================

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Nets of the tree below a net, not through clock gates, each with the
# name of its driving pin and the driver's place
proc tree_nets {net} {
  set result {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {[string match *dbITerm* $driver]} {
      set inst [$driver getInst]
      lappend result [list $net [plain_name $inst]/[[$driver getMTerm] getName] {*}[center_of $inst]]
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $result
}

# Groups: the macros on one source net, each group with its target, the
# mean arrival wanted at its macros
set groups [dict create]
foreach inst $macros {
  dict lappend groups [$macro_net([$inst getName]) getName] $inst
}
set roots {}
array set group_members {}
set group_index 0
set pin_index 0
foreach {source members} $groups {
  set source_net [[block] findNet $source]
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set total [expr {$total + [neighbour_mean $inst] - $cts(macro_lead)}]
    lassign [iterm_center [$inst findITerm $cts(macro_pin)]] pin_x pin_y
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $pin_y}]
  }
  set count [llength $members]
  set target [expr {$total / $count}]
  set group_x [expr {$sum_x / $count}]
  set group_y [expr {$sum_y / $count}]

  # A group below a unit gate hangs on the gate's output. An ungated group
  # takes the latest net of the register tree within reach whose arrival
  # leaves room for the group's own tree.
  set driver [driver_of $source_net]
  if {[string match *dbBTerm* $driver]} {
    set tap ""
    set tap_arrival -1.0
    foreach candidate [tree_nets $source_net] {
      lassign $candidate net driver_pin x y
      set reach [expr {abs($x - $group_x) + abs($y - $group_y)}]
      set value [arrival $driver_pin]
      if {$reach <= $cts(macro_tap_reach)
          && $value + $cts(macro_tree_room) + $cts(macro_tree_per_um) * $reach <= $target
          && $value > $tap_arrival} {
        set tap_arrival $value
        set tap [list $net $x $y]
      }
    }
    if {$tap eq ""} {
      error "no net of the register tree near the macros on $source"
    }
    lassign $tap source_net x y
  } else {
    lassign [center_of [$driver getInst]] x y
  }

  set root_name macro_clock_root_$group_index
  set root [new_inst $cts(macro_root_buffer) $root_name]
  set root_net [new_net macro_clock_$group_index]
  [$root findITerm A] connect $source_net
  [$root findITerm Y] connect $root_net
  $root setLocation [to_dbu $x] [to_dbu $y]
  $root setPlacementStatus PLACED

  # Each macro's 25 fF pin is driven by a buffer of its own beside it, so
  # the group's tree sees small and equal sinks. A macro's own gate stands
  # ahead of the buffer, further into the core, and the tree ends at the
  # gate.
  foreach inst $members {
    set pin [$inst findITerm $cts(macro_pin)]
    lassign [iterm_center $pin] pin_x pin_y
    lassign [center_of $inst] macro_x macro_y
    set side [expr {$pin_x < $macro_x ? -1.0 : 1.0}]
    set pin_name macro_clock_pin_$pin_index
    incr pin_index
    set buffer [new_inst $cts(macro_pin_buffer) $pin_name]
    set pin_net [new_net $pin_name]
    set gate [macro_gate $inst]
    if {$gate ne ""} {
      set gated_net [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $gated_net
      $macro_end([$inst getName]) connect $root_net
      set gate_x [expr {$pin_x + $side * ($cts(macro_pin_gap) + $cts(macro_gate_gap))}]
      $gate setLocation [to_dbu $gate_x] [to_dbu $pin_y]
      $gate setPlacementStatus PLACED
      set_dont_touch [$gate getName]
    } else {
      [$buffer findITerm A] connect $root_net
    }
    [$buffer findITerm Y] connect $pin_net
    $pin connect $pin_net
    $buffer setLocation [to_dbu [expr {$pin_x + $side * $cts(macro_pin_gap)}]] [to_dbu $pin_y]
    $buffer setPlacementStatus PLACED
    set_dont_touch $pin_name
  }
  lappend roots [$root_net getName]
  set group_members([$root_net getName]) $members
  set group_source([$root_net getName]) [$source_net getName]
  incr group_index
}
detailed_placement
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -clk_nets $roots {*}$pnr_macro_cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Macro leads
# ============================================================================

# How much earlier a group's macros are clocked than wanted, on average
proc group_early {net} {
  set total 0.0
  foreach inst $::group_members($net) {
    set want [expr {[neighbour_mean $inst] - $::cts(macro_lead)}]
    set total [expr {$total + $want - [arrival [plain_name $inst]/$::cts(macro_pin)]}]
  }
  return [expr {$total / [llength $::group_members($net)]}]
}

# A delay buffer ahead of a group's root
proc add_trim {net root stage master} {
  set input [$root findITerm A]
  set source_net [$input getNet]
  set name [string map {macro_clock_ macro_clock_trim_} $net]_$stage
  set buffer [new_inst $master $name]
  set trimmed [new_net $name]
  [$buffer findITerm A] connect $source_net
  $input disconnect
  $input connect $trimmed
  [$buffer findITerm Y] connect $trimmed
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

proc remove_trim {root buffer} {
  set input [$root findITerm A]
  set source_net [[$buffer findITerm A] getNet]
  set trimmed [[$buffer findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $trimmed
  $input connect $source_net
}

# Each group is delayed to its target: whole delay buffers while it is
# early by more than one, then the last buffer (of one of the trim cells,
# or none) and the root's cell, chosen together as the pair that brings the
# group nearest its target.
set trim_record {}
foreach net $roots {
  set root [[block] findInst [string map {macro_clock_ macro_clock_root_} $net]]
  set early_before [group_early $net]
  set early $early_before
  set stage 0
  while {$early > $cts(macro_trim_full) && $stage < $cts(macro_trim_most)} {
    add_trim $net $root $stage $cts(unit_delay_buffer)
    incr stage
    set early [group_early $net]
  }
  set last [add_trim $net $root $stage [lindex $cts(macro_trim_cells) 0]]
  set best [list none [[$root getMaster] getName] $early]
  foreach last_cell $cts(macro_trim_cells) {
    $last swapMaster [master_of $last_cell]
    foreach root_cell $cts(macro_root_cells) {
      $root swapMaster [master_of $root_cell]
      estimate_parasitics -placement
      set value [group_early $net]
      if {abs($value) < abs([lindex $best 2])} {
        set best [list $last_cell $root_cell $value]
      }
    }
  }
  lassign $best last_cell root_cell early
  $root swapMaster [master_of $root_cell]
  if {$last_cell eq "none"} {
    remove_trim $root $last
  } else {
    $last swapMaster [master_of $last_cell]
    incr stage
  }
  estimate_parasitics -placement
  lappend trim_record [list $net $group_source($net) [llength $group_members($net)] \
    $early_before $stage $last_cell $root_cell $early]
}
detailed_placement
estimate_parasitics -placement

set register_mean [mean_register_arrival $scan(core_clock)]
set record [open [report_file cts.macros] w]
puts $record [format "register mean arrival %.1f ps, lead wanted %.1f ps" $register_mean $cts(macro_lead)]
puts $record ""
puts $record [format "%-16s %-32s %7s %12s %7s %-20s %-20s %10s" group source macros "early (ps)" stages "last trim" root "early now"]
foreach row $trim_record {
  lassign $row net source count before stages last_cell root_cell after
  puts $record [format "%-16s %-32s %7d %12.1f %7d %-20s %-20s %10.1f" $net $source $count $before $stages $last_cell $root_cell $after]
}
puts $record ""
puts $record "lead: mean arrival of the registers that the macro reads from or writes to, less the macro's"
puts $record [format "%-60s %10s %10s %10s" pin arrival lead "lead all"]
foreach inst $macros {
  set pin [plain_name $inst]/$cts(macro_pin)
  set value [arrival $pin]
  puts $record [format "%-60s %10.1f %10.1f %10.1f" $pin $value \
    [expr {[neighbour_mean $inst] - $value}] [expr {$register_mean - $value}]]
}
close $record

# ============================================================================
# Chains in clock order
# ============================================================================

# Each chain keeps its flops, but they are taken leaf by leaf of the tree,
# in the order in which the leaves first appear along the placed chain.
# Neighbours on one leaf see almost no skew, so their shift paths need no
# hold buffers.
proc clock_leaf {flop} {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  return [expr {[string match *dbITerm* $driver] ? [[$driver getInst] getName] : "port"}]
}

# The first and last flops of a chain are port registers, whose skew is
# judged against the mean arrival. A gated unit can put a whole corner of
# the die 70 ps late, so the two leaves of the chain nearest the mean open
# and close it, wherever they lie.
proc ends_near_mean {leaves by_leaf mean} {
  if {[llength $leaves] < 3} {
    return $leaves
  }
  set offsets {}
  foreach leaf $leaves {
    set flop [lindex [lindex [dict get $by_leaf $leaf] 0] 0 2]
    lappend offsets [list $leaf [expr {abs([arrival $flop/CLK] - $mean)}]]
  }
  lassign [lsort -real -index 1 $offsets] best next
  set head [lindex $best 0]
  set tail [lindex $next 0]
  set middle {}
  foreach leaf $leaves {
    if {$leaf ne $head && $leaf ne $tail} {
      lappend middle $leaf
    }
  }
  return [list $head {*}$middle $tail]
}

# Moves a scan output from the old last flop of its chain to the new one,
# at the first cell behind the old flop, or at the port itself where
# repair left no buffer there
# The old path to the port can share cells with functional logic, so it is
# never rewired. The port gets a buffer from the new last flop, and the old
# path is removed as far as it drives nothing else.
proc reconnect_chain_end {port last} {
  set old_net [port_net $port]
  set driver [driver_of $old_net]
  set bterm [[block] findBTerm $port]
  $bterm disconnect
  # Bus brackets are left out of the new names, which extraction would escape
  set base [string map {[ _ ] {}} $port]
  set port_net [new_net ${base}_chain]
  $bterm connect $port_net

  set buffer [new_inst $::scan(leaf_buffer) ${base}_chain_buffer]
  [$buffer findITerm A] connect $last
  [$buffer findITerm Y] connect $port_net
  lassign [center_of [[driver_of $last] getInst]] x y
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED

  if {$driver ne "" && [string match *dbITerm* $driver]} {
    prune [$driver getInst]
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

array set flop_of {}
foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set flop_of([plain_name $inst]) $inst
  }
}

set rows {}
set channel [open $layout_dir/pme_chains_placed.tsv r]
gets $channel header
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel

set chains [dict create]
foreach row $rows {
  dict lappend chains [lindex $row 0] $row
}

foreach clock [list $scan(core_clock) $scan(net_clock)] {
  set chain_mean($clock) [mean_register_arrival $clock]
}

set record [open $layout_dir/pme_chains_cts.tsv.tmp w]
puts $record $header
set orphans {}
dict for {index members} $chains {
  # A synchronizer's first stage stays ahead of its second
  set units {}
  for {set i 0} {$i < [llength $members]} {incr i} {
    set row [lindex $members $i]
    if {[sync_second_name [lindex $row 2]] ne "" && $i + 1 < [llength $members]} {
      lappend units [list $row [lindex $members [incr i]]]
    } else {
      lappend units [list $row]
    }
  }
  set leaves {}
  set by_leaf [dict create]
  foreach unit $units {
    set leaf [clock_leaf $flop_of([lindex [lindex $unit 0] 2])]
    if {![dict exists $by_leaf $leaf]} {
      lappend leaves $leaf
    }
    dict lappend by_leaf $leaf $unit
  }

  set clock [expr {$index == $scan(net_chain) ? $scan(net_clock) : $scan(core_clock)}]
  set leaves [ends_near_mean $leaves $by_leaf $chain_mean($clock)]

  set previous [port_net $scan(in)\[$index\]]
  set position 0
  foreach leaf $leaves {
    foreach unit [dict get $by_leaf $leaf] {
      foreach row $unit {
        set flop $flop_of([lindex $row 2])
        set scan_pin [$flop findITerm SI]
        set old [$scan_pin getNet]
        $scan_pin disconnect
        $scan_pin connect $previous
        if {$old ne "NULL" && $old ne "" && $old ne $previous} {
          lappend orphans $old
        }
        set previous [[$flop findITerm QN] getNet]
        puts $record [join [lreplace $row 1 1 $position] \t]
        incr position
      }
    }
  }
  reconnect_chain_end $scan(out)\[$index\] $previous
}
close $record
file rename -force $layout_dir/pme_chains_cts.tsv.tmp $layout_dir/pme_chains_cts.tsv

# Buffers that fed only scan pins before are removed
foreach net [lsort -unique $orphans] {
  if {[has_loads $net]} continue
  set driver [driver_of $net]
  if {$driver ne "" && [string match *dbITerm* $driver]} {
    prune [$driver getInst]
  }
}

# ============================================================================
# Constraints behind the tree, and repair
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Spare flops held again, now that their pins are connected
keep_hand_built
repair_design
repair_timing -setup -setup_margin $timing(setup_margin)
repair_timing -hold -hold_margin $timing(hold_margin)
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_slack_table cts {ss ff}
foreach corner {ss ff} {
  report_clock_skew -scenes $corner > [report_file cts.skew.$corner]
  report_clock_latency -scenes $corner > [report_file cts.latency.$corner]
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file cts.setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file cts.hold.rpt]

save_stage pme_cts
