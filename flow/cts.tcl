# ----------------------------------------------------------------------------
# cts.tcl : clock trees, early macro clocks and repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]

load_stage $layout_dir/pme_placed.def {ss ff}
read_sdc $::env(SDC_FUNC)
keep_hand_built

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
# macro's clock is the port or the unit gate above it.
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
set macro_pins {}
foreach inst $macros {
  set pin [$inst findITerm $cts(macro_pin)]
  set macro_source([$inst getName]) [clock_source [$pin getNet]]
  lappend macro_pins [plain_name $inst]/$cts(macro_pin)
}

# A macro below a unit gate lies up to 100 um from the gate, further than
# the gate's registers, so its wire takes longer than their subtree. A
# delay buffer is put between each such gate and its registers, with the
# macros left ahead of it, and the tree builder feeds the gate that much
# earlier.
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
  set loads {}
  foreach load [net_loads $output] {
    if {![string match fakeram* [[[$load getInst] getMaster] getName]]} {
      lappend loads $load
    }
  }
  set delay_name unit_clock_delay_$index
  incr index
  set delay [new_inst $cts(unit_delay_buffer) $delay_name]
  set delayed [new_net $delay_name]
  [$delay findITerm A] connect $output
  [$delay findITerm Y] connect $delayed
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  lassign [center_of $gate] x y
  $delay setLocation [to_dbu $x] [to_dbu $y]
  $delay setPlacementStatus PLACED
  set_dont_touch $delay_name
}
detailed_placement

# ============================================================================
# Trees
# ============================================================================

# The lead is set as a latency on each macro's clock pin, which the tree
# builder builds as skew, and is taken off once the tree stands
set_clock_latency -$cts(macro_lead) [get_pins $macro_pins]
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable {*}$pnr_cts_args
unset_clock_latency [get_pins $macro_pins]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Macro leads
# ============================================================================

proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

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

set register_mean [mean_register_arrival $scan(core_clock)]
set record [open [report_file cts.macros] w]
puts $record [format "register mean arrival %.1f ps, lead wanted %.1f ps" $register_mean $cts(macro_lead)]
puts $record [format "%-60s %10s %10s" pin arrival lead]
foreach pin $macro_pins {
  puts $record [format "%-60s %10.1f %10.1f" $pin [arrival $pin] [expr {$register_mean - [arrival $pin]}]]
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
