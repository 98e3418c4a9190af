# ----------------------------------------------------------------------------
# layout_unmatched_query.tcl : a constraint that names no port
# ----------------------------------------------------------------------------
# mode: shift
# expect: matches nothing

set_false_path -to [get_ports net_out_strobe]
