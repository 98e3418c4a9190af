# ----------------------------------------------------------------------------
# layout_macro_unpowered.tcl : a particle buffer cut off from VDD
# ----------------------------------------------------------------------------
# mode: shift
# expect: supply pin .* is not on VDD

[[lindex [dict get [macro_roles] particle] 0] findITerm VDD] disconnect
