# ----------------------------------------------------------------------------
# pins.tcl : pin zones on the north and south edges
# ----------------------------------------------------------------------------

proc port_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# A zone on one edge, {low high} in microns, that no macro touches
proc clear_zone {edge low high} {
  if {$low >= $high} {
    error "pin zone $edge $low-$high is empty"
  }
  set die [[block] getDieArea]
  set y_edge [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
  set blocked {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] <= $y_edge && [$box yMax] >= $y_edge} {
      lappend blocked [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  foreach span $blocked {
    lassign $span x0 x1
    if {$x1 <= $low || $x0 >= $high} continue
    error "pin zone $edge $low-$high meets a macro at $x0-$x1"
  }
  return [list $low $high]
}

proc pin_region {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# ============================================================================
# Zones
# ============================================================================

proc pin_zones {} {
  set clear $::pins(clearance)
  set roles [macro_roles]
  proc edge_of {roles role index side} {
    set box [[lindex [dict get $roles $role] $index] getBBox]
    return [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
  }

  # South, between the influence pairs, with the FFT link either side of
  # the clock and scan ports. The receive pins lie west of them, next to
  # the FFT link's logic, so that the receive stream does not cross the
  # scan and clock pins and the strap columns east of them. The transmit
  # pins lie east.
  set west [edge_of $roles influence 1 east]
  set east [edge_of $roles influence 2 west]
  set middle [expr {($west + $east) / 2.0}]
  set clocks [expr {$::pins(clock_zone) / 2.0}]
  set scans [expr {$clocks + $::pins(scan_zone)}]
  set zones(fft_rx)   [clear_zone bottom [expr {$west + $clear}] [expr {$middle - $scans}]]
  set zones(scan_in)  [list [expr {$middle - $scans}] [expr {$middle - $clocks}]]
  set zones(core)     [list [expr {$middle - $clocks}] [expr {$middle + $clocks}]]
  set zones(scan_out) [list [expr {$middle + $clocks}] [expr {$middle + $scans}]]
  set zones(fft_tx)   [clear_zone bottom [expr {$middle + $scans}] [expr {$east - $clear}]]

  # North, with the network streams either side of the particle buffers
  # and the network clock and reset next to the input stream
  set buffer_west [edge_of $roles particle 0 west]
  set buffer_east [edge_of $roles particle 1 east]
  set network [expr {$buffer_west - $clear - $::pins(network_zone)}]
  set zones(net_in)  [clear_zone top [expr {[edge_of $roles grid_a 7 east] + $clear}] $network]
  set zones(network) [list $network [expr {$buffer_west - $clear}]]
  set zones(net_out) [clear_zone top [expr {$buffer_east + $clear}] \
                                     [expr {[edge_of $roles grid_b 7 west] - $clear}]]
  return [array get zones]
}

proc constrain_pins {} {
  array set zones [pin_zones]
  set groups [list \
    bottom fft_tx   [port_names fft_tx_*] \
    bottom fft_rx   [port_names fft_rx_*] \
    bottom core     $::pins(core_clocks) \
    bottom scan_in  [port_names $::scan(in)*] \
    bottom scan_out [concat [port_names $::scan(out)*] $::scan(enable)] \
    top    net_in   [port_names net_in_*] \
    top    network  $::pins(net_clocks) \
    top    net_out  [port_names net_out_*]]

  set placed {}
  foreach {edge zone names} $groups {
    lassign $zones($zone) low high
    set_io_pin_constraint -pin_names $names -region [pin_region $edge $low $high]
    set placed [concat $placed $names]
    puts [format "pin zone %-9s %-6s %8.2f to %8.2f um  %4d pins" $zone $edge $low $high [llength $names]]
  }

  set all [lmap bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set missing [lmap name $all {
    if {$name in $placed} continue
    set name
  }]
  if {$missing ne ""} {
    error "ports without a pin zone: $missing"
  }
}

# The pins of release 1.3 are kept at their places, which the chip's top
# has wired to, since the pin placer would move them with the netlist's
# connections. The zones still fail a port that has none.
proc place_block_pins {} {
  constrain_pins
  set places [expr {[info exists ::env(PIN_PLACES)] ? $::env(PIN_PLACES) : $::pins(places)}]
  set table [open $places r]
  set placed 0
  while {[gets $table line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    lassign [split $line \t] name layer x0 y0 x1 y1
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $places is not a port of the block"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
      [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $table
  set ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
  }
  if {$placed != $ports} {
    error "$placed pins placed from $places for $ports ports"
  }
  puts "pins placed from $places: $placed"
}
