# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups, their clocks and scan chains
# ----------------------------------------------------------------------------

# ============================================================================
# Units and lattice
# ============================================================================

proc unit_of {name} {
  foreach {unit pattern} $::spare(units) {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  return ""
}

proc lattice_pitch {} {
  set die [[block] getDieArea]
  lassign $::spare(lattice) columns rows
  return [list [expr {[um [expr {[$die xMax] - [$die xMin]}]] / $columns}] \
               [expr {[um [expr {[$die yMax] - [$die yMin]}]] / $rows}]]
}

# Cells of each unit in each lattice cell, keyed COLUMN,ROW,UNIT
proc unit_windows {} {
  lassign [lattice_pitch] pitch_x pitch_y
  set windows [dict create]
  foreach inst [[block] getInsts] {
    set unit [unit_of [plain_name $inst]]
    if {$unit eq ""} continue
    lassign [center_of $inst] x y
    dict incr windows [expr {int($x / $pitch_x)}],[expr {int($y / $pitch_y)}],$unit
  }
  return $windows
}

proc window_count {windows column row unit} {
  set key $column,$row,$unit
  return [expr {[dict exists $windows $key] ? [dict get $windows $key] : 0}]
}

# The unit with most cells in a lattice cell, or in the cells around it
proc window_unit {windows column row} {
  foreach span {0 1} {
    set best ""
    set best_count 0
    foreach {unit pattern} $::spare(units) {
      set count 0
      for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
          incr count [window_count $windows $i $j $unit]
        }
      }
      if {$count > $best_count} {
        set best $unit
        set best_count $count
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# ============================================================================
# Clocks
# ============================================================================

# Leaves of each unit's gated clock, the nets of its clock gates that
# clock flops alone, each with its gate and the places of those flops. A
# gate that also clocks gates or macros, such as a unit gate, stands near
# the root of its unit's tree, and a spare flop there lengthened the whole
# register tree by about 60 ps.
proc gated_nets {} {
  set nets [dict create]
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set unit [unit_of [plain_name $inst]]
    set net [[$inst findITerm GCLK] getNet]
    if {$unit eq "" || $net eq "NULL"} continue
    set sinks {}
    foreach iterm [net_loads $net] {
      set master [[$iterm getInst] getMaster]
      if {![string match SDF* [$master getName]]} {
        set sinks {}
        break
      }
      lappend sinks [center_of [$iterm getInst]]
    }
    if {$sinks ne ""} {
      dict lappend nets $unit [list $inst $net $sinks]
    }
  }
  return $nets
}

proc nearest_gated_net {entries x y} {
  set best ""
  set best_distance 1e12
  foreach entry $entries {
    foreach sink [lindex $entry 2] {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $entry
      }
    }
  }
  return $best
}

# Clock port above a net, through gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set inputs [signal_inputs $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}

# ============================================================================
# Sites
# ============================================================================

# Row pieces by the y of their lower edge, in dbu
proc row_pieces {} {
  set pieces [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $pieces
}

# Spans in each row that fixed cells take, and those kept for the unit
# gates, which the clock stage fixes near their places in cts(unit_gates)
proc taken_spans {pieces} {
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set margin [to_dbu $::spare(gate_keepout)]
  foreach {name x y} $::cts(unit_gates) {
    foreach row_y [dict keys $pieces] {
      if {abs($row_y - [to_dbu $y]) <= $margin} {
        dict lappend taken $row_y [list [expr {[to_dbu $x] - $margin}] [expr {[to_dbu $x] + $margin}]]
      }
    }
  }
  return $taken
}

# Orientation of the row piece that holds x to x + width clear of every
# taken span, or nothing
proc free_span {pieces taken row_y x width} {
  if {![dict exists $pieces $row_y]} {
    return ""
  }
  set orient ""
  foreach piece [dict get $pieces $row_y] {
    lassign $piece low high piece_orient
    if {$x >= $low && $x + $width <= $high} {
      set orient $piece_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $row_y]} {
    return $orient
  }
  foreach span [dict get $taken $row_y] {
    if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
      return ""
    }
  }
  return $orient
}

# The cells of a group on two rows of about equal width, the tie cell in
# the middle of the first. Widths in dbu.
proc group_layout {} {
  set masters {}
  foreach {master count} $::spare(cells) {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }
  set rows {{} {}}
  set widths {0 0}
  foreach master $masters {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $master]]
    lset widths $row [expr {[lindex $widths $row] + [[master_of $master] getWidth]}]
  }
  set first [lindex $rows 0]
  set middle [expr {[llength $first] / 2}]
  lset rows 0 [linsert $first $middle $::spare(tie)]
  lset widths 0 [expr {[lindex $widths 0] + [[master_of $::spare(tie)] getWidth]}]
  return [list $rows $widths]
}

# Lower left corner and row orientations of the free place nearest the
# target centre, within reach, or nothing
proc group_site {pieces taken layout x y} {
  lassign $layout rows widths
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set width [tcl::mathfunc::max {*}$widths]
  set base_x [expr {$site * round(([to_dbu $x] - $width / 2.0) / $site)}]
  set base_y [expr {$row_height * round(([to_dbu $y] - $row_height) / double($row_height))}]
  set reach [to_dbu $::spare(reach)]
  set step [expr {4 * $site}]

  set offsets {}
  for {set dy [expr {-$row_height * ($reach / $row_height)}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-$step * ($reach / $step)}]} {$dx <= $reach} {incr dx $step} {
      lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -integer -index 0 $offsets] {
    lassign $offset distance dx dy
    set left [expr {$base_x + $dx}]
    set low [expr {$base_y + $dy}]
    set orient_low [free_span $pieces $taken $low $left [lindex $widths 0]]
    if {$orient_low eq ""} continue
    set orient_high [free_span $pieces $taken [expr {$low + $row_height}] $left [lindex $widths 1]]
    if {$orient_high eq ""} continue
    return [list $left $low $orient_low $orient_high]
  }
  return ""
}

# ============================================================================
# Groups
# ============================================================================

# Sites, units and clocks of the groups. Each pin register group (the
# registers moved beside their pins, given as port and register pairs) gets
# a group of its own beside it, at the pitch along the pins, and the
# lattice points in those lattice cells are left out.
proc plan_spares {pin_registers} {
  lassign [lattice_pitch] pitch_x pitch_y
  lassign $::spare(lattice) columns rows
  set windows [unit_windows]
  set pieces [row_pieces]
  set taken [taken_spans $pieces]
  set layout [group_layout]
  set nets [gated_nets]

  # Pin register groups, by edge and runs of pins closer than a pitch
  set by_edge [dict create]
  foreach pair $pin_registers {
    lassign $pair bterm register
    set box [$bterm getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [inward $pin_x $pin_y 1.0] inner_x inner_y
    set edge [list [expr {round($inner_x - $pin_x)}] [expr {round($inner_y - $pin_y)}]]
    set along [expr {[lindex $edge 0] == 0 ? $pin_x : $pin_y}]
    dict lappend by_edge $edge [list $along $pin_x $pin_y $register]
  }
  set wanted {}
  dict for {edge members} $by_edge {
    set run {}
    set members [lsort -real -index 0 $members]
    foreach member [concat $members [list {}]] {
      if {$run ne "" && ($member eq "" || [lindex $member 0] - [lindex $run end 0] > $pitch_x)} {
        set low [lindex $run 0 0]
        set high [lindex $run end 0]
        set count [expr {max(1, round(($high - $low) / $pitch_x))}]
        set units [dict create]
        foreach entry $run {
          dict incr units [unit_of [plain_name [lindex $entry 3]]]
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
        set clock_net [[[lindex $run 0 3] findITerm CLK] getNet]
        for {set k 0} {$k < $count} {incr k} {
          set position [expr {$low + ($high - $low) * ($k + 0.5) / $count}]
          set entry [lindex $run 0]
          if {[lindex $edge 0] == 0} {
            set pin [list $position [lindex $entry 2]]
          } else {
            set pin [list [lindex $entry 1] $position]
          }
          lassign [inward {*}$pin [expr {$::place(pin_inset) + $::spare(port_gap)}]] x y
          lappend wanted [list port $x $y $unit $clock_net]
        }
        set run {}
      }
      if {$member ne ""} {
        lappend run $member
      }
    }
  }

  set port_cells {}
  foreach entry $wanted {
    lappend port_cells [expr {int([lindex $entry 1] / $pitch_x)}],[expr {int([lindex $entry 2] / $pitch_y)}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {"$column,$row" in $port_cells} continue
      set unit [window_unit $windows $column $row]
      lappend wanted [list lattice [expr {($column + 0.5) * $pitch_x}] [expr {($row + 0.5) * $pitch_y}] $unit ""]
    }
  }

  # Sites, nearest first from each point
  set groups {}
  set names {}
  foreach entry $wanted {
    lassign $entry kind x y unit clock_net
    if {$kind eq "port" && $unit eq ""} {
      error "the pin registers near $x $y belong to no unit of spare(units)"
    }
    set site [group_site $pieces $taken $layout $x $y]
    if {$site eq "" || $unit eq ""} {
      if {$kind eq "port"} {
        error "no site for the spare group beside the pin registers at $x $y"
      }
      continue
    }
    lassign $site left low
    foreach row_y [list $low [expr {$low + [[[lindex [[block] getRows] 0] getSite] getHeight]}]] \
            width [lindex $layout 1] {
      dict lappend taken $row_y [list $left [expr {$left + $width}]]
    }
    set column [expr {int($x / $pitch_x)}]
    set row [expr {int($y / $pitch_y)}]
    while {"$row,$column" in $names} {
      incr column
    }
    lappend names $row,$column
    lappend groups [dict create name $::spare(prefix)_${row}_$column kind $kind unit $unit \
      clock_net $clock_net site $site column $column row $row]
  }

  # Every unit keeps a group. A unit that has none takes over the lattice
  # group with most of its cells around it, from a unit that has others.
  foreach {unit pattern} $::spare(units) {
    set units [dict create]
    foreach group $groups {
      dict incr units [dict get $group unit]
    }
    if {[dict exists $units $unit]} continue
    set best -1
    set best_count 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[dict get $group kind] ne "lattice" || [dict get $units [dict get $group unit]] < 2} continue
      set count [window_count $windows [dict get $group column] [dict get $group row] $unit]
      if {$count > $best_count} {
        set best $index
        set best_count $count
      }
    }
    if {$best < 0} {
      error "no spare group lies among the cells of unit $unit"
    }
    lset groups $best [dict replace [lindex $groups $best] unit $unit]
  }

  # Clocks: the pin registers' own gated clock where it is one of their
  # unit's, else the gated clock of the unit nearest the group
  set planned {}
  foreach group $groups {
    set unit [dict get $group unit]
    if {![dict exists $nets $unit]} {
      error "unit $unit has no gated clock net for its spare flops"
    }
    set entries [dict get $nets $unit]
    set chosen ""
    foreach entry $entries {
      if {[lindex $entry 1] eq [dict get $group clock_net]} {
        set chosen $entry
      }
    }
    if {$chosen eq ""} {
      lassign [dict get $group site] left low
      set chosen [nearest_gated_net $entries \
        [um [expr {$left + [tcl::mathfunc::max {*}[lindex $layout 1]] / 2}]] [um $low]]
    }
    lassign $chosen gate net
    set root [clock_root $net]
    if {$root ni [list $::scan(core_clock) $::scan(net_clock)]} {
      error "gated clock [$net getName] of unit $unit comes from '$root', not from a clock port"
    }
    lappend planned [dict replace $group gate $gate clock_net $net clock $root]
  }
  return [list $planned $layout]
}

# Places the cells of a group, fixed, with their inputs on the group's tie
# cell and the flops' clocks on the group's gated clock. Returns the flops.
proc build_group {group layout} {
  lassign [dict get $group site] left low orient_low orient_high
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set name [dict get $group name]
  set tie_net [new_net ${name}_tie]
  set numbers [dict create]
  set flops {}
  foreach masters [lindex $layout 0] y [list $low [expr {$low + $row_height}]] \
          orient [list $orient_low $orient_high] {
    set x $left
    foreach master $masters {
      set base [lindex [cell_base [master_of $master]] 0]
      dict incr numbers $base
      set inst [new_inst $master ${name}_${base}_[expr {[dict get $numbers $base] - 1}]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {$master eq $::spare(tie)} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        } elseif {[string match SDF* $base]} {
          if {$pin eq "D"} {
            $iterm connect $tie_net
          } elseif {$pin eq "CLK"} {
            $iterm connect [dict get $group clock_net]
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {[string match SDF* $base]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# ============================================================================
# Scan
# ============================================================================

# The spare flops join the chains of the scan stage. Each chain takes
# them in pairs, so that its length keeps its parity and the polarity at
# its scan output stays as it was, and always the chain that is shortest
# so far, which keeps the chains balanced. The flops of each clock are then
# dealt west to east in blocks of those sizes, since the chains are slabs
# west to east. Each flop goes in ahead of the nearest flop of its chain,
# or ahead of that flop's synchronizer pair. Its scan enable comes from
# the nearest leaf of the enable tree. Returns the chain of each flop.
proc stitch_spare_flops {flops chain_in chain_out} {
  array set flop_of {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set flop_of([plain_name $inst]) $inst
    }
  }
  set channel [open $chain_in r]
  gets $channel header
  set chains [dict create]
  set places [dict create]
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    set inst $flop_of([lindex $row 2])
    dict lappend chains [lindex $row 0] $inst
    dict lappend places [lindex $row 0] [center_of $inst]
  }
  close $channel

  set leaves {}
  foreach inst [[block] getInsts] {
    if {[string match scan_en_tree_0_* [$inst getName]]} {
      lappend leaves [list {*}[center_of $inst] [[$inst findITerm Y] getNet]]
    }
  }

  set by_clock [dict create]
  foreach flop $flops {
    lassign [center_of $flop] x y
    dict lappend by_clock [clock_root [[$flop findITerm CLK] getNet]] [list $x $y $flop]
  }
  set core_chains {}
  for {set index 0} {$index < $::scan(core_chains)} {incr index} {
    lappend core_chains $index
  }
  set chain_of [dict create]
  dict for {clock members} $by_clock {
    set targets [expr {$clock eq $::scan(core_clock) ? $core_chains : [list $::scan(net_chain)]}]
    set members [lsort -real -index 0 $members]
    set count [llength $members]
    set shares [lrepeat [llength $targets] 0]
    for {set pair 0} {$pair < ($count + 1) / 2} {incr pair} {
      set best 0
      for {set k 1} {$k < [llength $targets]} {incr k} {
        if {[llength [dict get $chains [lindex $targets $k]]] + 2 * [lindex $shares $k] <
            [llength [dict get $chains [lindex $targets $best]]] + 2 * [lindex $shares $best]} {
          set best $k
        }
      }
      lset shares $best [expr {[lindex $shares $best] + 1}]
    }
    set dealt {}
    foreach target $targets share $shares {
      lappend dealt {*}[lrepeat [expr {2 * $share}] $target]
    }

    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $members $index] x y flop
      set chain [lindex $dealt $index]
      set order [dict get $chains $chain]
      set order_places [dict get $places $chain]

      set best 0
      set best_distance 1e12
      set position 0
      foreach place $order_places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      if {$best > 0 && [sync_second_name [plain_name [lindex $order [expr {$best - 1}]]]] ne ""} {
        incr best -1
      }

      set next [lindex $order $best]
      set scan_in [[$next findITerm SI] getNet]
      set link [new_net [$flop getName]_scan]
      [$next findITerm SI] disconnect
      [$next findITerm SI] connect $link
      [$flop findITerm QN] connect $link
      [$flop findITerm SI] connect $scan_in
      dict set chains $chain [linsert $order $best $flop]
      dict set places $chain [linsert $order_places $best [list $x $y]]
      dict set chain_of [$flop getName] $chain

      set leaf ""
      set leaf_distance 1e12
      foreach candidate $leaves {
        lassign $candidate leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $leaf_distance} {
          set leaf $net
          set leaf_distance $distance
        }
      }
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      [$flop findITerm SE] connect $leaf
      $leaf setDoNotTouch $held
    }
  }

  set record [open $chain_out.tmp w]
  puts $record $header
  foreach chain [lsort -integer [dict keys $chains]] {
    set clock [expr {$chain == $::scan(net_chain) ? $::scan(net_clock) : $::scan(core_clock)}]
    set position 0
    foreach inst [dict get $chains $chain] {
      puts $record [join [list $chain $position [plain_name $inst] [[$inst getMaster] getName] \
        $clock $::scan(in)\[$chain\] $::scan(out)\[$chain\]] \t]
      incr position
    }
  }
  close $record
  file rename -force $chain_out.tmp $chain_out
  return $chain_of
}

# ============================================================================
# Record
# ============================================================================

# Table of the groups, and the summary line. The share is that of the
# group's unit among the unit cells in its lattice cell, as placed.
proc write_spare_table {groups chain_of file} {
  lassign [lattice_pitch] pitch_x pitch_y
  set windows [unit_windows]
  set members [dict create]
  foreach inst [spare_instances] {
    regexp "^($::spare(prefix)_\[0-9\]+_\[0-9\]+)_" [$inst getName] -> group
    dict lappend members $group $inst
  }

  set channel [open $file w]
  puts $channel [join {group x_um y_um kind unit unit_share_pct clock_net gate clock chains cells flops area_um2} \t]
  set total_cells 0
  set total_flops 0
  set total_area 0.0
  foreach group $groups {
    set name [dict get $group name]
    set insts [dict get $members $name]
    set low_x 1e12
    set low_y 1e12
    set high_x -1e12
    set high_y -1e12
    set area 0.0
    set flops 0
    set chains {}
    foreach inst $insts {
      set box [$inst getBBox]
      set low_x [expr {min($low_x, [um [$box xMin]])}]
      set low_y [expr {min($low_y, [um [$box yMin]])}]
      set high_x [expr {max($high_x, [um [$box xMax]])}]
      set high_y [expr {max($high_y, [um [$box yMax]])}]
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {[dict exists $chain_of [$inst getName]]} {
        incr flops
        lappend chains [dict get $chain_of [$inst getName]]
      }
    }
    set x [expr {($low_x + $high_x) / 2}]
    set y [expr {($low_y + $high_y) / 2}]
    set column [expr {int($x / $pitch_x)}]
    set row [expr {int($y / $pitch_y)}]
    set all 0
    foreach {unit pattern} $::spare(units) {
      incr all [window_count $windows $column $row $unit]
    }
    set own [window_count $windows $column $row [dict get $group unit]]
    set share [expr {$all > 0 ? 100.0 * $own / $all : 0.0}]
    puts $channel [join [list $name [format %.2f $x] [format %.2f $y] [dict get $group kind] \
      [dict get $group unit] [format %.1f $share] [[dict get $group clock_net] getName] \
      [plain_name [dict get $group gate]] [dict get $group clock] [join [lsort -unique $chains] ,] \
      [llength $insts] $flops [format %.3f $area]] \t]
    incr total_cells [llength $insts]
    incr total_flops $flops
    set total_area [expr {$total_area + $area}]
  }
  close $channel

  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [format "spare cells: %d groups, %d cells, %d flops, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [llength $groups] $total_cells $total_flops $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
}
