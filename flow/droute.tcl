# ----------------------------------------------------------------------------
# droute.tcl : detailed route, antennas, fillers and routed reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routed.tcl]

load_stage $layout_dir/pme_groute.def {ss ff}
keep_hand_built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_guides $layout_dir/pme_groute.guide

# ============================================================================
# Antennas on global routes
# ============================================================================

set antennas [check_antennas -report_file [report_file groute.antenna.rpt]]
puts "antenna violations on global routes: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# ============================================================================
# Fillers and detailed route
# ============================================================================

place_fillers

# Signal wires stay on M2 to M7, and M1 serves only to reach the cells' pins.
# The time limit ends a route that does not converge with its violations
# left, rather than letting it run on. Creating droute.stop in the layout
# folder ends it the same way at once.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_end_iter 64 -droute_time_limit 3600 -or_seed 1 \
  -droute_stop_file $layout_dir/droute.stop \
  -output_drc [report_file droute.drc.rpt] -verbose 1

# ============================================================================
# Saved design
# ============================================================================

rename_clashing_nets
save_routed pme_droute

report_routed droute
