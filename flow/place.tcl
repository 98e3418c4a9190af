# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement and placed timing at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage $layout_dir/scan.def ss
read_sdc $::env(SDC_FUNC)

keep_hand_built

# ============================================================================
# Global placement
# ============================================================================

# The band between the tops of the influence tables and the bottom of the
# particle buffers carries the traffic between both halves and the south
# centre, and it overflowed first. A blockage that leaves placement part of
# the band keeps it about a quarter full, and is removed once the cells are
# spread.
set roles [macro_roles]
set influence [dict get $roles influence]
set band [odb::dbBlockage_create [block] \
  [[[lindex $influence 0] getBBox] xMin] [[[lindex $influence 0] getBBox] yMax] \
  [[[lindex $influence 3] getBBox] xMax] [[[lindex [dict get $roles particle] 0] getBBox] yMin]]
$band setMaxDensity $place(band_density)

# The via stacks of each M5 strap pair take horizontal tracks in the gcell
# columns under it, where global routing overflowed. Blockages that leave
# placement part of each column keep those tracks for the wires that cross
# it, and are removed with the band's.
set core [[block] getCoreArea]
set columns {}
foreach {layer strap_w spacing pitch offset} $pdn(straps) {
  if {$layer ne "M5"} continue
  set margin [to_dbu $place(column_margin)]
  set pair [to_dbu [expr {2 * $strap_w + $spacing}]]
  for {set x [to_dbu $offset]} {$x < [$core xMax]} {incr x [to_dbu $pitch]} {
    set column [odb::dbBlockage_create [block] [expr {max($x - $margin, [$core xMin])}] [$core yMin] \
      [expr {min($x + $pair + $margin, [$core xMax])}] [$core yMax]]
    $column setMaxDensity $place(column_density)
    lappend columns $column
  }
}
if {$columns eq ""} {
  error "no M5 straps in pdn(straps) for the strap column blockages"
}
puts "strap columns thinned: [llength $columns]"

global_placement -timing_driven -density $place(density) -random_seed $place(seed)
odb::dbBlockage_destroy $band
foreach column $columns {
  odb::dbBlockage_destroy $column
}

# ============================================================================
# Pin registers
# ============================================================================

# Data pins toggle while their valid is low, so a register that takes such
# a pin alone is moved beside it. Its wire from the pin then stays short,
# and only its output wire, which changes with valid data, crosses the core.
proc inward {x y distance} {
  set die [[block] getDieArea]
  set left [expr {$x - [um [$die xMin]]}]
  set right [expr {[um [$die xMax]] - $x}]
  set bottom [expr {$y - [um [$die yMin]]}]
  set top [expr {[um [$die yMax]] - $y}]
  set nearest [lindex [lsort -real [list $left $right $bottom $top]] 0]
  if {$nearest == $bottom} {
    return [list $x [expr {$y + $distance}]]
  } elseif {$nearest == $top} {
    return [list $x [expr {$y - $distance}]]
  } elseif {$nearest == $left} {
    return [list [expr {$x + $distance}] $y]
  }
  return [list [expr {$x - $distance}] $y]
}

set pin_registers {}
foreach bterm [[block] getBTerms] {
  if {![pin_register_port [$bterm getName]]} continue

  # The register, with any buffers or inverter pairs that timing-driven
  # placement put before it
  set chain {}
  set register ""
  set net [$bterm getNet]
  while 1 {
    set loads [net_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    lappend chain $inst
    if {[string match SDF* $master]} {
      set register $inst
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} break
    set net [[$inst findITerm Y] getNet]
  }
  if {$register eq ""} continue

  set box [$bterm getBBox]
  lassign [inward [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                  [um [expr {([$box yMin] + [$box yMax]) / 2}]] $place(pin_inset)] x y
  foreach inst $chain {
    $inst setLocation [to_dbu $x] [to_dbu $y]
  }
  lappend pin_registers [list $bterm $register]
}
puts "pin registers moved beside their pins: [llength $pin_registers]"

# ============================================================================
# Spare cells
# ============================================================================

# The groups go in once the units have found their places, so that each
# group is clocked from the unit around it, and stay fixed from here on.
# Their flops join the scan stage's chains, whose list is written anew.
lassign [plan_spares $pin_registers] spare_groups spare_layout
set spare_flops {}
foreach group $spare_groups {
  set spare_flops [concat $spare_flops [build_group $group $spare_layout]]
}
set spare_chains [stitch_spare_flops $spare_flops $layout_dir/pme_chains.tsv \
  $layout_dir/pme_chains_placed.tsv]

# ============================================================================
# Repair and legal placement
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $place(port_buffer)
keep_hand_built
repair_design
repair_timing -setup
detailed_placement

# Legalizing stretches some nets, so repair once more on the legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_slack_table placed
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > [report_file placed.setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file placed.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file placed.drv.rpt]
report_design_area
puts [write_spare_table $spare_groups $spare_chains [report_file spares.tsv]]

# Taps carry no logic, so the netlist leaves them out for equivalence
connect_supplies
write_verilog -remove_cells [list $floorplan(tap_cell)] $layout_dir/pme_placed.v
save_stage pme_placed
