# ----------------------------------------------------------------------------
# route_hook.tcl : routed-design checks that only the installed router has
# ----------------------------------------------------------------------------

# Opens, dead ends and rings in the routed wires, traced by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
