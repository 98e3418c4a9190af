# ----------------------------------------------------------------------------
# netlist.tcl : database edits shared by the scan and clock stages
# ----------------------------------------------------------------------------

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc new_net {name} {
  return [odb::dbNet_create [block] $name]
}

proc new_inst {master name} {
  return [odb::dbInst_create [block] [master_of $master] $name]
}

# Cell name without its threshold suffix, and the suffix itself
proc cell_base {master} {
  if {[regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    return [list $base $suffix]
  }
  return [list [$master getName] ""]
}

# Name of the second stage when this is a synchronizer's first stage, or
# nothing. The stage is read from the register's own name after the last
# separator.
proc sync_second_name {name} {
  set pattern "^(.*\[./\])$::scan(sync_first)(\[^./0-9\]\[^./\]*|)\$"
  if {[regexp -- $pattern $name -> prefix suffix]} {
    return $prefix$::scan(sync_second)$suffix
  }
  return ""
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Removes a cell that drives nothing any more, and then the cells before
# it that drive nothing either, such as the tie cell that held the scan
# outputs low or buffers left behind on old scan paths.
proc prune {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} continue
    if {[$iterm isOutputSignal] && [has_loads $net]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[has_loads $net]} continue
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver ne "" && [string match *dbITerm* $driver]} {
      prune [$driver getInst]
    }
  }
}

proc release_output {net} {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match *dbITerm* $driver]} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  prune $inst
}
