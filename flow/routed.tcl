# ----------------------------------------------------------------------------
# routed.tcl : fillers, net names and reports of routed stages
# ----------------------------------------------------------------------------

# Checks that only the installed router offers come from its hook file
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# Decap cells fill the wide gaps and plain fillers the rest. They go in
# before detailed routing, because the decaps' M1 can break spacing to
# wires laid before them. Each threshold voltage has its own set, so a gap
# takes the implant of its neighbours.
set fillers {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$flavour
  }
}

proc place_fillers {} {
  filler_placement $::fillers
  connect_supplies
  check_placement -verbose
}

# A net that shares its name with an instance breaks the SPEF that sign-off
# writes: the timer reads the net's inner nodes as pins of the instance and
# leaves the net without parasitics. Such nets get a suffix.
proc rename_clashing_nets {} {
  set renamed 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[[block] findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[[block] findNet $new] ne "NULL" || [[block] findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "nets renamed away from instance names: $renamed"
}

# Saves the DEF and netlist of a routed stage. The DEF is written before
# extraction, which drops the router's patches.
proc save_routed {name} {
  save_stage $name
  set netlist $::layout_dir/$name.v
  write_verilog $netlist.tmp
  file rename -force $netlist.tmp $netlist
}

# ============================================================================
# Reports
# ============================================================================

proc report_routed {stage {extra {}}} {
  drt::check_drc -output_file [report_file $stage.check.rpt]
  set markers [read_file [report_file $stage.check.rpt]]
  set violations [regexp -all -line {^violation type:} $markers]
  set antennas [check_antennas -report_file [report_file $stage.antenna.rpt]]

  # Opens and dead ends are traced only where the router offers it
  set faults "not traced"
  if {[info procs wiring_faults] ne ""} {
    set faults [wiring_faults]
  }

  set channel [open [report_file $stage.route] w]
  puts $channel [format "%-22s %d" "router violations" $violations]
  puts $channel [format "%-22s %d" "antenna violations" $antennas]
  puts $channel [format "%-22s %s" "wiring faults" $faults]
  foreach {label value} $extra {
    puts $channel [format "%-22s %s" $label $value]
  }
  close $channel
  puts [read_file [report_file $stage.route]]
  report_wire_length -summary -detailed_route > [report_file $stage.wire_length]

  set spef $::layout_dir/pme_$stage.spef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }

  report_slack_table $stage {ss ff}
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
    > [report_file $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
    > [report_file $stage.hold.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $stage.drv.rpt]

  # Nets behind scan_en switch in shift mode alone
  unset_case_analysis [get_ports $::scan(enable)]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $stage.drv_shift.rpt]
  set_case_analysis 0 [get_ports $::scan(enable)]
  report_design_area
}
