# ----------------------------------------------------------------------------
# clock_report.tcl : clock arrivals, port skew and macro leads
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One corner a session, so that no arrival mixes two corners
set corner [string tolower $::env(CLOCK_CORNER)]
set def $::env(CLOCK_DEF)
set spef $::env(CLOCK_SPEF)
load_stage $def [list $corner]
read_sdc $::env(SDC_FUNC)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(CLOCK_REPORT) w]

proc value {pin property} {
  set result [get_property $pin $property]
  if {![string is double -strict $result]} {
    error "no $property at [get_full_name $pin]"
  }
  return $result
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [value $pin arrival_max_rise]
  }
  if {[llength $values] == 0} {
    return {}
  }
  set values [lsort -real $values]
  set total 0.0
  foreach item $values {
    set total [expr {$total + $item}]
  }
  return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

proc names {objects} {
  set result {}
  foreach object $objects {
    lappend result [get_name $object]
  }
  return $result
}

proc register_cells {pins} {
  set cells {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential] && ![string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend cells $cell
    }
  }
  return [lsort -unique $cells]
}

puts $out "Clock report, corner [string toupper $corner], mode func, written by flow/clock_report.tcl (make clock-report)"
puts $out "layout $def"
puts $out "parasitics $spef"
puts $out "times in ps, rising edges, propagated clocks"

# ============================================================================
# Insertion delay and port registers
# ============================================================================

set input_ports [all_inputs -no_clocks]
set output_ports [all_outputs]
set port_endpoints [get_fanout -from $input_ports -endpoints_only -flat]
set port_startpoints [get_fanin -to $output_ports -startpoints_only -flat]
set port_cells [register_cells [concat $port_endpoints $port_startpoints]]

puts $out ""
puts $out [format "%-8s %-22s %7s %8s %8s %8s %8s %10s" clock registers count min mean max skew "off mean"]
array set register_mean {}
foreach clock [lsort [names [all_clocks]]] {
  set registers [all_registers -clock $clock -edge_triggered -cells]
  lassign [spread [clock_pins $registers]] count low mean high
  if {$count eq ""} {
    error "no registers on clock $clock"
  }
  set register_mean($clock) $mean
  puts $out [format "%-8s %-22s %7d %8.1f %8.1f %8.1f %8.1f %10s" $clock "all" $count $low $mean $high [expr {$high - $low}] -]

  set ports {}
  foreach cell $port_cells {
    foreach pin [clock_pins [list $cell]] {
      if {[lsearch -exact [names [get_property $pin clocks]] $clock] >= 0} {
        lappend ports $pin
      }
    }
  }
  lassign [spread $ports] count low port_mean high
  if {$count eq ""} {
    error "no port registers on clock $clock"
  }
  set off [expr {max($high - $mean, $mean - $low)}]
  puts $out [format "%-8s %-22s %7d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock "port registers" $count $low $port_mean $high [expr {$high - $low}] $off]

  # Spare flops are counted among all registers above too
  set spares {}
  foreach pin [clock_pins [get_cells -quiet spare_*]] {
    if {[lsearch -exact [names [get_property $pin clocks]] $clock] >= 0} {
      lappend spares $pin
    }
  }
  lassign [spread $spares] count low spare_mean high
  if {$count eq ""} {
    puts $out [format "%-8s %-22s %7d" $clock "spare flops" 0]
  } else {
    set off [expr {max($high - $mean, $mean - $low)}]
    puts $out [format "%-8s %-22s %7d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock "spare flops" $count $low $spare_mean $high [expr {$high - $low}] $off]
  }
}

# ============================================================================
# Tree buffers
# ============================================================================

# Buffers from the clock port down to the clock gates run while every gate
# is closed, and set the idle clock power
proc tree_buffers {net} {
  set ungated 0
  set gated 0
  set gates 0
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net behind_gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        if {$behind_gate} {
          incr gated
        } else {
          incr ungated
        }
        lappend queue [list [[$inst findITerm Y] getNet] $behind_gate]
      } elseif {[string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
        incr gates
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
      }
    }
  }
  return [list $ungated $gated $gates]
}

puts $out ""
puts $out [format "%-8s %16s %16s %12s" clock "ungated buffers" "gated buffers" "clock gates"]
foreach port {clk net_clk} {
  lassign [tree_buffers [[[block] findBTerm $port] getNet]] ungated gated gates
  puts $out [format "%-8s %16d %16d %12d" $port $ungated $gated $gates]
}

# Spare flops take their clocks from gated leaves, so they stop with their
# unit
set spare_flops 0
set spare_gated 0
foreach inst [spare_instances] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  incr spare_flops
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr spare_gated
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
puts $out "spare flops: $spare_flops, of which $spare_gated behind a clock gate"

# ============================================================================
# Macros
# ============================================================================

puts $out ""
puts $out "lead: mean arrival of the registers that the macro reads from or writes to, less the macro's"
puts $out [format "%-58s %8s %9s %6s %7s %9s" macro arrival registers lead "lead all" "hold in"]
foreach inst [macro_instances] {
  set name [plain_name $inst]
  set clock_pin [get_pins $name/$::cts(macro_pin)]
  set reach [value $clock_pin arrival_max_rise]
  set data_inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
      lappend data_inputs $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set neighbours [register_cells [concat \
    [get_fanin -to $data_inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]]
  lassign [spread [clock_pins $neighbours]] count low mean high
  if {$count eq ""} {
    error "no registers beside macro $name"
  }
  set hold 1e9
  foreach pin $data_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold == 1e9} {
    error "no hold check into macro $name"
  }
  puts $out [format "%-58s %8.1f %9d %6.1f %7.1f %9.1f" $name $reach $count \
    [expr {$mean - $reach}] [expr {$register_mean(clk) - $reach}] $hold]
}
close $out
puts "wrote $::env(CLOCK_REPORT)"
