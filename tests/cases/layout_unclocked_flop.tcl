# ----------------------------------------------------------------------------
# layout_unclocked_flop.tcl : one flop loses its clock
# ----------------------------------------------------------------------------
# mode: shift
# expect: unclocked register|unconstrained endpoint

foreach inst [[block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
