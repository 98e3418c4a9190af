# ----------------------------------------------------------------------------
# scan.tcl : scan flops, first placement and chains by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] netlist.tcl]

load_stage $layout_dir/floorplan.def ss

# ============================================================================
# Scan twins
# ============================================================================

array set twin {}
array set twin_inverts {}
foreach {flop scan_flop inverts} $scan(twins) {
  set twin($flop) $scan_flop
  set twin_inverts($flop) $inverts
}

set enable_net [port_net $scan(enable)]
set flops {}
set swapped 0
foreach inst [[block] getInsts] {
  lassign [cell_base [$inst getMaster]] base suffix
  if {[regexp {^(DFF|SDF|DHL|DLL)} $base] == 0} continue
  if {[string match SDF* $base]} {
    lappend flops $inst
    continue
  }
  if {![info exists twin($base)]} {
    error "no scan twin for [$inst getName] ($base)"
  }

  # Rebuild the flop under its own name with the scan twin's master
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [new_inst $twin($base)_$suffix $name]
  foreach pin {CLK D VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $enable_net

  if {$twin_inverts($base)} {
    set inverted [new_net ${name}_scan_qn]
    [$flop findITerm QN] connect $inverted
    set inverter [new_inst $scan(inverter) ${name}_scan_inv]
    [$inverter findITerm A] connect $inverted
    [$inverter findITerm Y] connect [dict get $nets Q]
  } elseif {[dict exists $nets QN]} {
    [$flop findITerm QN] connect [dict get $nets QN]
  }
  lappend flops $flop
  incr swapped
}
connect_supplies
puts "scan flops: [llength $flops], swapped here: $swapped"

# ============================================================================
# First placement
# ============================================================================

global_placement -skip_io -density $place(density) -random_seed $place(seed)
place_block_pins

# ============================================================================
# Clock domains
# ============================================================================

# Port that clocks a pin, traced back through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::clock_of_net($net)]} {
      return $::clock_of_net($net)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      set ::clock_of_net($net) [$driver getName]
      return [$driver getName]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# ============================================================================
# Chain units
# ============================================================================

# A synchronizer's two stages travel together, first stage ahead, so that
# no chain ends on a first stage and the first stage feeds only its own
# second stage.
set units {core {} net {}}
set paired {}
foreach flop $flops {
  set name [$flop getName]
  if {[lsearch -exact -sorted $paired $name] >= 0} continue

  set members [list $flop]
  set second_name [sync_second_name $name]
  if {$second_name ne ""} {
    set second [[block] findInst $second_name]
    if {$second eq "NULL" || $second eq ""} {
      error "synchronizer $name has no second stage $second_name"
    }
    set members [list $flop $second]
    set paired [lsort [concat $paired [list $second_name]]]
  }

  if {[string match SDFL* [[$flop getMaster] getName]]} {
    error "flop $name takes the falling edge; the chains hold rising-edge flops only"
  }
  set port [clock_port [$flop findITerm CLK]]
  if {$port eq $scan(core_clock)} {
    set domain core
  } elseif {$port eq $scan(net_clock)} {
    set domain net
  } else {
    error "flop $name is clocked from '$port', not from a clock port"
  }
  lassign [center_of $flop] x y
  dict lappend units $domain [list $x $y $members]
}

# Second stages met before their first stage travel with it instead
foreach domain {core net} {
  set kept {}
  foreach unit [dict get $units $domain] {
    set members [lindex $unit 2]
    if {[llength $members] == 1 && [lsearch -exact -sorted $paired [[lindex $members 0] getName]] >= 0} {
      continue
    }
    lappend kept $unit
  }
  dict set units $domain $kept
}

# ============================================================================
# Order by location
# ============================================================================

proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}

# Up the west half and back down the east half, in bands that alternate
# direction, so that a chain starts and ends near the south edge.
proc serpentine {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set by_x [lsort -real -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] \
          direction {up down} {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {int([lindex $unit 1] / 5.4)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -real -index 0 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      set order [concat $order $band]
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Slabs west to east with equal numbers of flops
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  set chains {}
  set current {}
  set filled 0
  set index 0
  foreach unit [lsort -real -index 0 $units] {
    lappend current $unit
    incr filled [unit_size $unit]
    if {$index < $count - 1 && $filled >= round(double($total) * ($index + 1) / $count)} {
      lappend chains $current
      set current {}
      incr index
    }
  }
  lappend chains $current
  return $chains
}

set chains {}
foreach slab [split_chains [dict get $units core] $scan(core_chains)] {
  lappend chains [list $scan(core_clock) [serpentine $slab]]
}
lappend chains [list $scan(net_clock) [serpentine [dict get $units net]]]

# ============================================================================
# Stitch
# ============================================================================

set chain_file [open $layout_dir/pme_chains.tsv.tmp w]
puts $chain_file [join {chain position instance cell clock scan_in scan_out} \t]
set summary {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in [port_net $scan(in)\[$index\]]
  set scan_out_net [port_net $scan(out)\[$index\]]

  set previous $scan_in
  set position 0
  foreach unit $order {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      puts $chain_file [join [list $index $position [plain_name $flop] \
        [[$flop getMaster] getName] $clock $scan(in)\[$index\] $scan(out)\[$index\]] \t]
      incr position
    }
  }

  # The last flop drives the scan output through a buffer of its own
  release_output $scan_out_net
  set buffer [new_inst $scan(leaf_buffer) scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $scan_out_net
  lassign [center_of [lindex [lindex [lindex $order end] 2] end]] x y
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED
  lappend summary [list $index $clock $position]
  incr index
}
close $chain_file
file rename -force $layout_dir/pme_chains.tsv.tmp $layout_dir/pme_chains.tsv

foreach entry $summary {
  puts [format "chain %d  %-8s %5d flops" {*}$entry]
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Groups of at most size members, cut across the longer side at a share
# of the members that keeps the groups near size
proc bisect {members size} {
  set count [llength $members]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $members]
  set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [bisect [lrange $sorted $cut end] $size]]
}

proc centroid {members} {
  set sx 0.0
  set sy 0.0
  foreach member $members {
    set sx [expr {$sx + [lindex $member 0]}]
    set sy [expr {$sy + [lindex $member 1]}]
  }
  set count [llength $members]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set enable_net [port_net $scan(enable)]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center_of [$iterm getInst]] x y
    lappend sinks [list $x $y $iterm]
  }
}

set level 0
set fanout $scan(leaf_fanout)
set master $scan(leaf_buffer)
while {[llength $sinks] > 1} {
  set next {}
  set group_index 0
  foreach group [bisect $sinks $fanout] {
    set name scan_en_tree_${level}_$group_index
    set net [new_net $name]
    set buffer [new_inst $master $name]
    [$buffer findITerm Y] connect $net
    foreach member $group {
      set load [lindex $member 2]
      $load disconnect
      $load connect $net
    }
    lassign [centroid $group] x y
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
  }
  puts "scan enable level $level: $group_index buffers"
  set sinks $next
  set fanout $scan(tree_fanout)
  set master $scan(tree_buffer)
  incr level
}
[lindex [lindex $sinks 0] 2] connect $enable_net

connect_supplies
save_stage scan
