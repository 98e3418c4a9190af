# ----------------------------------------------------------------------------
# check_views.tcl : port slacks of the flat layout or its timing model
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)

# ============================================================================
# Design
# ============================================================================

if {$side eq "flat"} {
  read_libraries $corner
  read_verilog $::env(CHECK_NETLIST)
  link_design pme
  read_spef $::env(CHECK_SPEF)
} elseif {$side eq "model"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
  }
  read_liberty $::env(CHECK_LIB)
  read_verilog $::env(CHECK_NETLIST)
  link_design pme_view
} else {
  error "CHECK_SIDE must be flat or model, not '$side'"
}
read_sdc $::env(CHECK_SDC)

# ============================================================================
# Port slacks
# ============================================================================

# Setup and hold slack of each edge at every port that is not a clock
# source, or none where no path is timed. A port held by case analysis has
# no path, although the timer gives it a slack of zero.
proc constant_port {name} {
  set pin [[sta::top_instance] find_pin $name]
  return [expr {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc slack_value {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(CHECK_OUT) w]
set count 0
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend values [expr {[constant_port $name] ? "none" : [slack_value $port $property]}]
    }
    puts $out [join [list port $name $direction {*}$values] \t]
    incr count
  }
}
puts $out "end\t$count"
close $out
puts "check_views: $side $corner, $count ports"
