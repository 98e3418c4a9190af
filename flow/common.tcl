# ----------------------------------------------------------------------------
# common.tcl : libraries, stage loading and shared helpers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir/reports

# Options that only the installed router takes come from its hook file
set pnr_cts_args {}
set pnr_macro_cts_args {}
if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
  source $::env(PNR_HOOK)
}

# ============================================================================
# Libraries
# ============================================================================

proc read_libraries {corners} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env(LIBS_[string toupper [lindex $corners 0]]) {
      read_liberty $lib
    }
  }
}

proc setup_layers {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance $::route(rc_m8) -capacitance 1e-10
  set_layer_rc -layer M9 -resistance $::route(rc_m9) -capacitance 1e-10
  set_wire_rc -clock -layer $::cts(wire_layer)
  set_routing_layers -signal $::route(signal) -clock $::route(clock)
}

# ============================================================================
# Stages
# ============================================================================

proc load_stage {def corners} {
  read_libraries $corners
  read_def $def
  setup_layers
}

proc save_stage {name} {
  set def $::layout_dir/$name.def
  write_def $def.tmp
  file rename -force $def.tmp $def
  puts "saved $def"
}

# Supply pins of every cell, also of cells added since the last stage
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The scan enable tree, the unit clock delays, the buffers that the clock
# stage adds to the macro trees, the macros' own clock gates and the spare
# cells with their tie nets are built by hand and stay as built. The clock
# stage must reconnect the macros' gates and the spare flops' clock pins,
# which dont_touch forbids, so it leaves them free until its trees stand.
proc keep_hand_built {{spare_flops 1} {macro_gates 1}} {
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match scan_en_tree_* $name]} {
      set_dont_touch $name
      set_dont_touch [[[$inst findITerm Y] getNet] getName]
    } elseif {[string match unit_clock_delay_* $name] || [string match macro_clock_* $name]} {
      set_dont_touch $name
    } elseif {$macro_gates && [[$inst getMaster] isBlock]} {
      set gate [macro_gate $inst]
      if {$gate ne ""} {
        set_dont_touch [$gate getName]
      }
    } elseif {[is_spare $name]} {
      set master [[$inst getMaster] getName]
      if {$spare_flops || ![string match SDF* $master]} {
        set_dont_touch $name
      }
      if {$master eq $::spare(tie)} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [[$iterm getNet] getName]
          }
        }
      }
    }
  }

  # Every port needs a buffer, and repair would remove the one between a
  # pin and the register beside it, which timing does not need
  foreach bterm [[block] getBTerms] {
    if {![pin_register_port [$bterm getName]]} continue
    set loads [net_loads [$bterm getNet]]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
}

# Spare cells are named PREFIX_ROW_COLUMN_CELL, a group by its row and
# column on the spare lattice
proc is_spare {name} {
  return [regexp "^$::spare(prefix)_\[0-9\]+_\[0-9\]+_" $name]
}

proc spare_instances {} {
  set spares {}
  foreach inst [[block] getInsts] {
    if {[is_spare [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Data pins whose register is placed beside them
proc pin_register_port {name} {
  foreach pattern $::place(pin_registers) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc dbu {} {
  return [[block] getDefUnits]
}

proc um {value} {
  return [expr {double($value) / [dbu]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu])}]
}

# ============================================================================
# Macros
# ============================================================================

proc macro_instances {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# The clock gate of a macro, or "". Each macro is clocked through a gate of
# its own, enabled by the macro's enable. Synthesis connects the gate's
# output to the macro's clock pin; from the clock stage on, the macro's pin
# buffer stands between them. The macro's clock tree ends at the gate's
# clock pin.
proc macro_gate {inst} {
  set net [[$inst findITerm $::cts(macro_pin)] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst
            && ![string match macro_clock_pin_* [[$load getInst] getName]]} {
          error "the clock gate [$cell getName] of macro [$inst getName] drives other pins"
        }
      }
      return $cell
    }
    if {![string match macro_clock_pin_* [$cell getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# The pin where a macro's clock tree ends: its gate's clock pin, or the
# macro's own clock pin where it has no gate
proc macro_clock_iterm {inst} {
  set gate [macro_gate $inst]
  if {$gate ne ""} {
    return [$gate findITerm CLK]
  }
  return [$inst findITerm $::cts(macro_pin)]
}

# Plain instance name, without escapes, so that one pattern fits every
# hierarchy separator that synthesis may have used.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc last_index {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {$numbers eq ""} {
    return -1
  }
  return [scan [lindex $numbers end] %d]
}

# Dictionary of role to instances, sorted by their index. Fails unless each
# role finds exactly its count and every macro has one role.
proc macro_roles {} {
  set roles [dict create]
  set claimed {}
  foreach {role master pattern count} $::macro_roles {
    set found {}
    foreach inst [macro_instances] {
      if {[[$inst getMaster] getName] ne $master} continue
      if {![regexp -nocase -- $pattern [plain_name $inst]]} continue
      lappend found [list [last_index [plain_name $inst]] $inst]
      lappend claimed [$inst getName]
    }
    if {[llength $found] != $count} {
      error "macro role $role: $count instances of $master expected, [llength $found] match '$pattern'"
    }
    set indices [lsort -integer [lmap entry $found {lindex $entry 0}]]
    if {$indices ne [lsort -integer -unique $indices] || [lindex $indices 0] != 0 \
          || [lindex $indices end] != $count - 1} {
      error "macro role $role: indices $indices are not 0 to [expr {$count - 1}]"
    }
    dict set roles $role [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  }
  foreach inst [macro_instances] {
    if {[lsearch -exact $claimed [$inst getName]] < 0} {
      error "macro [$inst getName] has no role"
    }
  }
  if {[llength $claimed] != [llength [lsort -unique $claimed]]} {
    error "a macro matches more than one role"
  }
  return $roles
}

# ============================================================================
# Reports
# ============================================================================

# Clock arrival at a pin, the latest over the corners loaded
proc arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $pin_name"
  }
  return $value
}

# Mean clock arrival of the registers that a macro reads from or writes to
proc neighbour_mean {inst} {
  set name [plain_name $inst]
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_name $pin] ne $::cts(macro_pin)} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set cells {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                      [get_fanout -from $outputs -endpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]
        && ![string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  set total 0.0
  set count 0
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        set total [expr {$total + [arrival [get_full_name $pin]]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no registers beside macro $name"
  }
  return [expr {$total / $count}]
}

proc report_file {name} {
  return $::layout_dir/reports/$name
}

# Worst and total slack of one clock's endpoints, from the end format
proc clock_slack {clock delay corner} {
  set endpoints [report_file endpoints.tmp]
  if {$corner eq ""} {
    report_checks -path_delay $delay -path_group $clock -format end \
      -group_path_count 1000000 -endpoint_path_count 1 > $endpoints
  } else {
    report_checks -path_delay $delay -path_group $clock -format end -scenes $corner \
      -group_path_count 1000000 -endpoint_path_count 1 > $endpoints
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach line [split [read_file $endpoints] \n] {
    if {![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  file delete $endpoints
  return [list $worst $total $failing]
}

# Slack table of every clock, printed and written to reports/STAGE.slack
proc report_slack_table {stage {corners {""}}} {
  set file [report_file $stage.slack]
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %-6s %10s %12s %8s" clock corner check "wns (ps)" "tns (ps)" failing]
  foreach corner $corners {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      foreach delay {max min} check {setup hold} {
        lassign [clock_slack $clock $delay $corner] worst total failing
        if {$worst eq ""} {
          error "no $check paths found for clock $clock"
        }
        puts $channel [format "%-10s %-6s %-6s %10.1f %12.1f %8d" $clock \
          [expr {$corner eq "" ? "ss" : $corner}] $check $worst $total $failing]
      }
    }
  }
  close $channel
  puts [read_file $file]
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}
