# ----------------------------------------------------------------------------
# floorplan.tcl : die, macros, taps, power grid and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] pins.tcl]

read_libraries ss
read_verilog $::env(NETLIST)
link_design pme

# ============================================================================
# Die size
# ============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $floorplan(die) die_w die_h
set die_w [format %.3f $die_w]
set die_h [format %.3f $die_h]
set step $floorplan(y_step)
if {abs($die_h / $step - round($die_h / $step)) > 1e-6} {
  error "die height $die_h um is not a whole number of $step um steps"
}
set utilization [expr {($cell_area + $macro_area) / ($die_w * $die_h)}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 0 0 $die_w $die_h] -site $floorplan(site)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

set roles [macro_roles]
proc role {name index} {
  return [lindex [dict get $::roles $name] $index]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# A pair faces its pins into one channel, the west macro's pins east
proc put_pair {west east x y} {
  set macro_w [um [[$west getMaster] getWidth]]
  put_macro $west $x $y $::macro_pins_east
  put_macro $east [expr {$x + $macro_w + $::floorplan(channel)}] $y $::macro_pins_west
}

set bank_w [um [[[role grid_a 0] getMaster] getWidth]]
set bank_h [um [[[role grid_a 0] getMaster] getHeight]]
set wide_h [um [[[role particle 0] getMaster] getHeight]]
set pair_w [expr {2 * $bank_w + $floorplan(channel)}]
set east_pair [expr {$die_w - $pair_w}]
set east_pairs [expr {$die_w - 2 * $pair_w}]

# South corners and the influence pairs beside the FFT pins
put_pair [role grid_a 0]    [role grid_a 1]    0            0
put_pair [role influence 0] [role influence 1] $pair_w      0
put_pair [role influence 2] [role influence 3] $east_pairs  0
put_pair [role grid_b 1]    [role grid_b 0]    $east_pair   0

# Banks 2 and 3 stacked at the middle of the west and east edges, on M4
# tracks
set stack_gap $floorplan(stack_gap)
set stack_y [expr {$bank_h + ($die_h - 4 * $bank_h - $stack_gap) / 2.0}]
set stack_y [expr {0.048 * round($stack_y / 0.048)}]
if {$stack_y < $bank_h} {
  error "die height $die_h um leaves no room for banks 2 and 3 between the corner pairs"
}
put_macro [role grid_a 2] 0 $stack_y $macro_pins_east
put_macro [role grid_a 3] 0 [expr {$stack_y + $bank_h + $stack_gap}] $macro_pins_east
put_macro [role grid_b 2] [expr {$die_w - $bank_w}] $stack_y $macro_pins_west
put_macro [role grid_b 3] [expr {$die_w - $bank_w}] [expr {$stack_y + $bank_h + $stack_gap}] $macro_pins_west

# North corners, two pairs each
set north_y [expr {$die_h - $bank_h}]
put_pair [role grid_a 4] [role grid_a 5] 0           $north_y
put_pair [role grid_a 6] [role grid_a 7] $pair_w     $north_y
put_pair [role grid_b 7] [role grid_b 6] $east_pairs $north_y
put_pair [role grid_b 5] [role grid_b 4] $east_pair  $north_y

# Particle buffers at north centre
set buffer_x [expr {0.054 * round(($die_w - $pair_w) / 2.0 / 0.054)}]
if {$buffer_x < 2 * $pair_w + 2 * $floorplan(halo_x) + $floorplan(min_row)} {
  error "die width $die_w um leaves no network pin zone beside the particle buffers"
}
put_pair [role particle 0] [role particle 1] $buffer_x [expr {$die_h - $wide_h}]

# ============================================================================
# Rows and taps
# ============================================================================

cut_rows -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo_x) -halo_width_y $floorplan(halo_y) \
  -row_min_width $floorplan(min_row)

# The outer rail of a row on the north or south edge is centred on the die
# edge, so half of it and the grid's via stacks onto it would lie outside
# the die. Those rows are removed, which keeps the outer rails one row in.
set die [[block] getDieArea]
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo_x) -halo_width_y $floorplan(halo_y)

# ============================================================================
# Power grid and pins
# ============================================================================

source [file join [file dirname [info script]] pdn.tcl]
place_block_pins

# ============================================================================
# Record
# ============================================================================

set record [open [report_file floorplan.rpt] w]
puts $record [format "%-22s %10.2f um2" "standard cells" $cell_area]
puts $record [format "%-22s %10.2f um2" "macros" $macro_area]
puts $record [format "%-22s %10.2f um2" "die area" [expr {$die_w * $die_h}]]
puts $record [format "%-22s %10.3f um" "die width" $die_w]
puts $record [format "%-22s %10.3f um" "die height" $die_h]
puts $record [format "%-22s %10.2f %%" "utilization" [expr {100 * $utilization}]]
puts $record [format "%-22s %10.3f um" "pair channel" $floorplan(channel)]
puts $record [format "%-22s %10.3f um" "stack y" $stack_y]
puts $record [format "%-22s %10.3f um" "buffer pair x" $buffer_x]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
  set box [$inst getBBox]
  puts $record [format "%-50s %-5s %9.3f %9.3f" [plain_name $inst] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $record

save_stage floorplan
