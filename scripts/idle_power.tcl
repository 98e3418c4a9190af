# ----------------------------------------------------------------------------
# idle_power.tcl : TT power of the load and idle windows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set out_dir $::env(POWER_DIR)
set mode    $::env(POWER_PARASITICS)

# ============================================================================
# Design at TT
# ============================================================================

load_stage $::env(POWER_DEF) tt
read_sdc $::env(SDC_FUNC)

# ============================================================================
# Parasitics
# ============================================================================

# A placed DEF has no wires to extract, so its wires are estimated from the
# placement instead, and its clocks stay ideal. Before the tree is built one
# net carries each clock to hundreds of pins, and the slew of that net would
# multiply the internal power of every free-running flop. The final DEF must
# extract.
if {$mode eq "extract"} {
  set wired 0
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired == 0} {
    puts "POWER ERROR $::env(POWER_DEF) has no routed signal wires to extract"
    exit 1
  }
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/pme_tt.spef
  read_spef $out_dir/pme_tt.spef
  puts "POWER PARASITICS extracted from $wired routed nets"
} elseif {$mode eq "estimate"} {
  estimate_parasitics -placement
  puts "POWER PARASITICS estimated from placement"
} else {
  puts "POWER ERROR parasitics mode '$mode' is neither extract nor estimate"
  exit 1
}

# ============================================================================
# Windows
# ============================================================================

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Spare cells are counted in the groups above too, and once more alone
set spares [get_cells -quiet spare_*]

set table [open $out_dir/power.tsv w]
puts $table [join {window sequential combinational clock macro pad total vcd_pins unannotated spare} \t]
foreach window {load idle} {
  read_vcd -scope $::env(VCD_SCOPE) $::env([string toupper $window]_VCD)
  report_activity_annotation > $out_dir/annotation_$window.rpt
  report_power -digits 6 > $out_dir/power_$window.rpt
  set annotation [read_file $out_dir/annotation_$window.rpt]
  set power [read_file $out_dir/power_$window.rpt]

  # Groups as report_power prints them: internal, switching, leakage, total
  set row [list $window]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power -> total]} {
      puts "POWER ERROR no $group line in the $window power report"
      exit 1
    }
    lappend row $total
  }
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> from_vcd] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "POWER ERROR the $window activity annotation report is not understood"
    exit 1
  }
  lappend row $from_vcd $unannotated
  set spare_power 0.0
  foreach cell $spares {
    set spare_power [expr {$spare_power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  lappend row $spare_power
  puts $table [join $row \t]
  puts "POWER WINDOW $window [lrange $row 1 end]"
}
close $table
puts "POWER DONE"
