# ----------------------------------------------------------------------------
# layout.tcl : ECO 1 on the routed database of release 1.3
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir netlist.tcl]
source [file join $flow_dir routed.tcl]

load_stage $::env(ECO_START_DEF) {ss ff}
keep_hand_built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ============================================================================
# Objects of release 1.3
# ============================================================================

# Exactly one instance whose name matches the pattern
proc one_inst {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match '$pattern', not one"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

set ack_register   [one_inst {u_net_rx/flush_ack$*}]
set state0         [one_inst {u_net_rx/link_state\[0\]$*}]
set state1         [one_inst {u_net_rx/link_state\[1\]$*}]
set ack_sync       [one_inst {u_net_rx/u_ack_sync.stage2$*}]
set reset_register [one_inst {net_reset$*}]

# The pins as the reset sample registers see them, behind the port buffers
set rst_pin     [pin_net [one_inst {rst_sample_n$*}] D]
set net_rst_pin [pin_net [one_inst {net_rst_sample_n$*}] D]

# The flops have only an inverted output
set not_state0     [pin_net $state0 QN]
set not_state1     [pin_net $state1 QN]
set not_ack_synced [pin_net $ack_sync QN]
set not_net_reset  [pin_net $reset_register QN]

set core_clear  [pin_net $ack_register D]
set old_next0   [pin_net $state0 D]
set old_next1   [pin_net $state1 D]
set net_clock   [pin_net $state0 CLK]
set scan_enable [pin_net $state0 SE]

foreach {label net} [list "rst_n" $rst_pin "net_rst_n" $net_rst_pin "core_clear" $core_clear \
                          "next state 0" $old_next0 "next state 1" $old_next1 \
                          "not ack_synced" $not_ack_synced "net_clk leaf" $net_clock] {
  puts [format "eco1: %-16s %s" $label [$net getName]]
}

# ============================================================================
# Cells of the change
# ============================================================================

set new_cells {}
set new_nets {}

proc eco_net {name} {
  global new_nets
  set net [new_net u_net_rx/eco1_$name]
  lappend new_nets $net
  return $net
}

# The scan enable and clock nets are kept from repair, and stay so
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# A new cell starts at the centre of the cells named as its anchors
proc eco_cell {master name anchors connections} {
  global new_cells
  set inst [new_inst $master $name]
  foreach {pin net} $connections {
    attach [$inst findITerm $pin] $net
  }
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lassign [$anchor getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

global_route -start_incremental

# Acknowledge wait: the request is low and the acknowledge is seen high
set ack_synced [eco_net ack_synced]
set not_wait   [eco_net not_ack_wait]
set release    [eco_net release_hold]
eco_cell INVx1_ASAP7_75t_R u_net_rx/eco1_ack_synced [list $ack_sync] \
  [list A $not_ack_synced Y $ack_synced]
eco_cell NAND2xp33_ASAP7_75t_R u_net_rx/eco1_not_ack_wait [list $state0 $ack_sync] \
  [list A $not_state0 B $ack_synced Y $not_wait]
eco_cell NOR2xp33_ASAP7_75t_R u_net_rx/eco1_release_hold [list $state1] \
  [list A $not_state1 B $not_wait Y $release]

# Rearm register, on the net_clk leaf of the link state
set not_link_reset [eco_net not_link_reset]
set rearm_next     [eco_net rearm_next]
set not_rearm      [eco_net not_rearm]
set rearm          [eco_net rearm]
eco_cell AND2x2_ASAP7_75t_R u_net_rx/eco1_not_link_reset [list $reset_register $state0] \
  [list A $net_rst_pin B $not_net_reset Y $not_link_reset]
eco_cell AOI21xp33_ASAP7_75t_R u_net_rx/eco1_rearm_next [list $state0 $state1] \
  [list A1 $not_rearm A2 $not_link_reset B $not_wait Y $rearm_next]
set rearm_register [eco_cell SDFHx1_ASAP7_75t_R {u_net_rx/link_rearm$_DFF_P_} [list $state0 $state1] \
  [list CLK $net_clock D $rearm_next SE $scan_enable QN $not_rearm]]
eco_cell INVx1_ASAP7_75t_R u_net_rx/eco1_rearm [list $state0] \
  [list A $not_rearm Y $rearm]

# Link state: a link in its release phase stays there while the
# acknowledge is seen high, and a rearmed link goes to the request phase
set next1 [eco_net next_state1]
set next0 [eco_net next_state0]
[$state1 findITerm D] disconnect
[$state0 findITerm D] disconnect
eco_cell AO21x1_ASAP7_75t_R u_net_rx/eco1_next_state1 [list $state1] \
  [list A1 $not_rearm A2 $old_next1 B $release Y $next1]
eco_cell OA21x2_ASAP7_75t_R u_net_rx/eco1_next_state0 [list $state0] \
  [list A1 $rearm A2 $old_next0 B $not_wait Y $next0]
[$state1 findITerm D] connect $next1
[$state0 findITerm D] connect $next0

# The core side neither clears nor acknowledges while the rst_n pin is
# low: every load of the clear moves behind a gate with the pin
set gated_clear [eco_net core_clear]
set clear_loads {}
foreach iterm [$core_clear getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clear_loads $iterm
  }
}
foreach iterm $clear_loads {
  $iterm disconnect
  $iterm connect $gated_clear
}
eco_cell AND2x2_ASAP7_75t_R u_net_rx/eco1_core_clear [list $ack_register] \
  [list A $rst_pin B $core_clear Y $gated_clear]
puts "eco1: [llength $clear_loads] loads of the core clear moved behind the rst_n gate"

# ============================================================================
# Scan chain 8
# ============================================================================

# The rearm register joins chain 8 behind the nearest register of that
# chain, which is not the chain's last, so no chain gains a new end
proc read_chains {path} {
  set rows {}
  set channel [open $path r]
  gets $channel header
  while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lappend rows [split $line \t]
  }
  close $channel
  return [list $header $rows]
}

lassign [read_chains $::env(ECO_START_CHAINS)] chain_header chain_rows
lassign [$rearm_register getLocation] rearm_x rearm_y
set best {}
set chain_length 0
foreach row $chain_rows {
  lassign $row chain position name
  if {$chain != 8} continue
  incr chain_length
}
foreach row $chain_rows {
  lassign $row chain position name
  if {$chain != 8 || $position == $chain_length - 1} continue
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "chain 8 register $name is not in the database"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $rearm_x) + abs($y - $rearm_y)}]
  if {$best eq "" || $distance < [lindex $best 1]} {
    set best [list $inst $distance $position]
  }
}
lassign $best scan_before scan_distance scan_position
set scan_after_name [lindex [lsearch -inline -index 1 -integer \
  [lsearch -all -inline -index 0 $chain_rows 8] [expr {$scan_position + 1}]] 2]
set scan_after [[block] findInst $scan_after_name]
set scan_link [pin_net $scan_before QN]
if {[pin_net $scan_after SI] ne $scan_link} {
  error "chain 8 does not run from [$scan_before getName] to $scan_after_name in the database"
}
[$rearm_register findITerm SI] connect $scan_link
[$scan_after findITerm SI] disconnect
[$scan_after findITerm SI] connect $not_rearm
puts "eco1: [$rearm_register getName] joins chain 8 between [$scan_before getName] and $scan_after_name"

set chains [open $::layout_dir/pme_chains_cts.tsv w]
puts $chains $chain_header
foreach row $chain_rows {
  lassign $row chain position name cell clock scan_in scan_out
  if {$chain == 8 && $position > $scan_position} {
    incr position
  }
  puts $chains [join [list $chain $position $name $cell $clock $scan_in $scan_out] \t]
  if {$chain == 8 && $position == $scan_position} {
    puts $chains [join [list 8 [expr {$position + 1}] [$rearm_register getName] \
      [[$rearm_register getMaster] getName] $clock $scan_in $scan_out] \t]
  }
}
close $chains

# ============================================================================
# Placement
# ============================================================================

# Filler and decap cells give way where the new cells start, within a few
# sites, and no other cell moves. Unchanged cells are locked while the new
# ones are legalized.
set clear_um 1.5
set removed {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $::fillers [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  foreach cell $new_cells {
    lassign [$cell getLocation] x y
    if {[$box xMax] < $x - [to_dbu $clear_um] || [$box xMin] > $x + [to_dbu $clear_um]} continue
    if {[$box yMax] < $y - [to_dbu $clear_um] || [$box yMin] > $y + [to_dbu $clear_um]} continue
    lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    break
  }
}
puts "eco1: [llength $removed] filler and decap cells taken out near the new cells"

set locked {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# ============================================================================
# Timing of the touched nets
# ============================================================================

# Every cell but the new ones and every net that no new cell touches is
# held, so that repair can only size and buffer what the change added
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set held_cells {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_cells $inst
}
set held_nets {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set names_before [dict create]
foreach inst [[block] getInsts] {
  dict set names_before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $timing(setup_margin)
repair_timing -hold -hold_margin $timing(hold_margin)
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired {}
foreach inst [[block] getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend repaired $inst
  }
}
puts "eco1: repair of the touched nets added [llength $repaired] cells"
if {[llength $repaired] > 0} {
  lappend new_cells {*}$repaired
  set locked {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  connect_supplies
}


# ============================================================================
# Incremental route
# ============================================================================

# Every net of a new cell, and of a removed filler, loses its wires and is
# routed again from the incremental global route. The fillers go back into
# the gaps left before detailed routing.
set touched [dict create]
foreach inst $new_cells {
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
puts "eco1: [dict size $touched] nets to route again"
global_route -end_incremental
place_fillers
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -droute_time_limit 2400 -or_seed 1 \
  -output_drc [report_file eco1.drc.rpt] -verbose 1

# A filler taken out counts as removed unless one of the same name came
# back in its place, and as resized if that one has another size
set gone {}
set resized {}
foreach row $removed {
  lassign $row name master x y
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y]} {
    lappend gone $row
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend resized [list $name $master [[$inst getMaster] getName] $x $y]
  }
}

set record [open [report_file eco1.cells] w]
puts $record [format "%-40s %-24s %10s %10s" "added cell" master "x um" "y um"]
foreach inst $new_cells {
  lassign [center_of $inst] x y
  puts $record [format "%-40s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts $record ""
puts $record [format "%-40s %-24s %10s %10s" "removed cell" master "x um" "y um"]
foreach row $gone {
  lassign $row name master x y
  puts $record [format "%-40s %-24s %10.3f %10.3f" $name $master [um $x] [um $y]]
}
puts $record ""
puts $record [format "%-40s %-24s %-24s %10s %10s" "resized cell" was now "x um" "y um"]
foreach row $resized {
  lassign $row name was now x y
  puts $record [format "%-40s %-24s %-24s %10.3f %10.3f" $name $was $now [um $x] [um $y]]
}
close $record
puts [read_file [report_file eco1.cells]]

set record [open [report_file eco1.nets] w]
foreach name [lsort [dict keys $touched]] {
  puts $record $name
}
close $record

# ============================================================================
# Saved design
# ============================================================================

rename_clashing_nets
save_routed pme_final
report_routed final [list "nets routed again" [dict size $touched] \
  "cells added" [llength $new_cells] "fillers removed" [llength $gone] "fillers resized" [llength $resized]]

# Slack at the registers that the change feeds, in both modes, on the
# extracted wires
set record [open [report_file eco1.timing] w]
puts $record [format "%-44s %-6s %-6s %10s" endpoint mode check "slack ps"]
foreach mode {func shift} {
  read_sdc $::env(SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
  foreach inst [list $ack_register $state0 $state1 $rearm_register $scan_after] {
    foreach pin {D SI} {
      if {$pin eq "SI" && $inst ne $rearm_register && $inst ne $scan_after} continue
      set name [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]]
      foreach {corner delay label} {ss max setup ff min hold} {
        set path [find_timing_paths -to [get_pins $name] -path_delay $delay -corner $corner]
        set slack [expr {[llength $path] ? [get_property $path slack] : "unconstrained"}]
        puts $record [format "%-44s %-6s %-6s %10s" $name $mode $label $slack]
      }
    }
  }
}
close $record
puts [read_file [report_file eco1.timing]]
