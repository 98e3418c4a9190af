# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock taps and repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

load_stage $layout_dir/pme_placed.def {ss ff}
read_sdc $::env(SDC_FUNC)
keep_hand_built

# ============================================================================
# Macros off the tree
# ============================================================================

# The tree builder would put the macros on a tree of their own, early and
# spread out, so their clock pins are taken off and joined to the register
# tree by hand once it stands. Each macro keeps the source of its clock,
# the port or a clock gate, so that a gated macro is tapped below its gate.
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
foreach inst $macros {
  set pin [$inst findITerm $cts(macro_pin)]
  set macro_source([$inst getName]) [clock_source [$pin getNet]]
  $pin disconnect
}

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable {*}$pnr_cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Macro clock taps
# ============================================================================

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

# Nets of the tree below a port or a clock gate, found through buffers
# and not through further gates
proc tree_nets {source} {
  lassign $source kind name
  if {$kind eq "port"} {
    set start [[[block] findBTerm $name] getNet]
  } else {
    set start [[[[block] findInst $name] findITerm GCLK] getNet]
  }
  set found {}
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master]} continue
      set output [$inst findITerm Y]
      lappend found [list [$inst getName] [[$output getNet] getName]]
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    set total [expr {$total + [arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    error "no registers on clock $clock"
  }
  return [expr {$total / $count}]
}

set register_mean [mean_register_arrival $scan(core_clock)]
set target [expr {$register_mean - $cts(macro_lead)}]
array set taps_of {}
foreach inst $macros {
  set source $macro_source([$inst getName])
  set key [join $source :]
  if {[info exists taps_of($key)]} continue
  set taps_of($key) [tree_nets $source]
  if {[llength $taps_of($key)] == 0} {
    error "no clock buffers found under [join $source]"
  }
}

# Of the tree nets whose drivers lie nearest a tap at this location, the
# one whose driver's arrival comes nearest the wanted one. Far nets are
# left out, because their wire would load an upper level of the tree and
# move every register under it.
proc best_tap {taps location wanted} {
  lassign $location pin_x pin_y
  set near {}
  foreach tap $taps {
    lassign $tap driver net_name
    lassign [center_of [[block] findInst $driver]] x y
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $driver $net_name]
  }
  set best ""
  set best_miss 1e9
  foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$::cts(tap_choices) - 1}]] {
    lassign $candidate distance driver net_name
    set miss [expr {abs([arrival $driver/Y] - $wanted)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $net_name
    }
  }
  return [[block] findNet $best]
}

proc tap_source {buffer} {
  return [[[$buffer findITerm A] getNet] getName]
}

proc driver_pin {net_name} {
  set driver [driver_of [[block] findNet $net_name]]
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# Each macro gets a buffer of its own beside its clock pin, so that its
# load stays off the tree net that feeds the buffer.
set index 0
set tap_cells {}
foreach inst $macros {
  set pin [$inst findITerm $cts(macro_pin)]
  set box [$pin getBBox]
  set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  set name macro_clock_tap_$index
  set buffer [new_inst $cts(tap_buffer) $name]
  set net [new_net $name]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [to_dbu [lindex $location 0]] [to_dbu [lindex $location 1]]
  $buffer setPlacementStatus PLACED
  set taps $taps_of([join $macro_source([$inst getName]) :])
  [$buffer findITerm A] connect [best_tap $taps $location [expr {$target - $cts(tap_delay)}]]
  lappend tap_cells [list $inst $buffer $location $taps]
  incr index
}
connect_supplies
detailed_placement
estimate_parasitics -placement

# Taps are chosen again from what each one measured, from its source net
# to the macro pin, and each keeps the best source seen.
array set best_source {}
array set best_miss {}
for {set round 0} {$round <= $cts(tap_rounds)} {incr round} {
  set moved 0
  foreach entry $tap_cells {
    lassign $entry inst buffer location taps
    set macro_pin [plain_name $inst]/$cts(macro_pin)
    set source [tap_source $buffer]
    set reach [arrival $macro_pin]
    set miss [expr {$reach - $target}]
    set name [$buffer getName]
    if {![info exists best_miss($name)] || abs($miss) < abs($best_miss($name))} {
      set best_miss($name) $miss
      set best_source($name) $source
    }
    if {$round == $cts(tap_rounds) || abs($miss) <= $cts(tap_tolerance)} continue
    set own [expr {$reach - [arrival [driver_pin $source]]}]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [best_tap $taps $location [expr {$target - $own}]]
    incr moved
  }
  if {$moved == 0} break
  estimate_parasitics -placement
}
foreach entry $tap_cells {
  set buffer [lindex $entry 1]
  set input [$buffer findITerm A]
  if {[tap_source $buffer] ne $best_source([$buffer getName])} {
    $input disconnect
    $input connect [[block] findNet $best_source([$buffer getName])]
  }
  set_dont_touch [$buffer getName]
}
estimate_parasitics -placement

set record [open [report_file cts.macros] w]
puts $record [format "register mean arrival %.1f ps, macro target %.1f ps" $register_mean $target]
puts $record [format "%-60s %10s %10s  %s" pin "arrival" "lead" "source"]
foreach entry $tap_cells {
  set inst [lindex $entry 0]
  set pin [plain_name $inst]/$cts(macro_pin)
  set reach [arrival $pin]
  puts $record [format "%-60s %10.1f %10.1f  %s" $pin $reach [expr {$register_mean - $reach}] \
    [lindex $macro_source([$inst getName]) 1]]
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
set channel [open $layout_dir/pme_chains.tsv r]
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
