# ----------------------------------------------------------------------------
# ci_check.tcl : constraints, macros and supplies of a saved stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

load_stage $::env(CHECK_DEF) ss

# ============================================================================
# Constraints
# ============================================================================

# Every query of the SDC must find something. The queries are wrapped for
# the reading alone, so that -quiet lookups elsewhere stay silent.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::plain_COMMAND {*}$args]
    if {$result eq "" && "-quiet" ni $args} {
      fail "constraint query 'COMMAND $args' matches nothing"
    }
    return $result
  }]
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ""
  rename ::plain_$command ::$command
}

set clean [sta::with_output_to_variable setup_text { check_setup -verbose }]
if {!$clean || [string trim $setup_text] ne ""} {
  fail "check_setup in mode $::env(CHECK_MODE):\n$setup_text"
}

# ============================================================================
# Macros
# ============================================================================

set die [[block] getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [macro_instances]
if {[llength $macros] == 0} {
  fail "no macros in the design"
}
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni [list $macro_pins_west $macro_pins_east]} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [plain_name [lindex $macros $i]] and [plain_name [lindex $macros $j]] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || $net eq "" || [$net getName] ne $expected} {
      fail "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# ============================================================================
# Spare cells
# ============================================================================

# Each spare cell stays where the place stage fixed it, and each spare flop
# has a clock
set spare_groups [dict create]
set spare_flops 0
set spare_area 0.0
foreach inst [spare_instances] {
  set name [plain_name $inst]
  regexp "^($spare(prefix)_\[0-9\]+_\[0-9\]+)_" $name -> group
  dict incr spare_groups $group
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare cell $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[string match SDF* [$master getName]]} {
    incr spare_flops
    if {[llength [get_property [get_pins $name/CLK] clocks]] == 0} {
      fail "spare flop $name has no clock in mode $::env(CHECK_MODE)"
    }
  }
}
puts [format "spare cells: %d groups, %d cells, %d flops, %.1f um2" [dict size $spare_groups] \
  [llength [spare_instances]] $spare_flops $spare_area]

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
  puts "ci_check $::env(CHECK_MODE): $failures failed"
  exit 1
}
puts "ci_check $::env(CHECK_MODE): passed"
