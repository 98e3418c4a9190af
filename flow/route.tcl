# ----------------------------------------------------------------------------
# route.tcl : global route, congestion and repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $layout_dir/pme_cts.def {ss ff}
keep_hand_built
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $route(adjust) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A route without overflow writes no congestion report, so none is left
# from an earlier run of this stage
file delete -force [report_file groute.congestion.first] [report_file groute.congestion.rpt]
global_route -critical_nets_percentage $route(critical_nets) \
  -congestion_report_file [report_file groute.congestion.first] -verbose
estimate_parasitics -global_routing
report_slack_table groute_first {ss ff}

# ============================================================================
# Repair on routed wires
# ============================================================================

repair_design
repair_timing -setup -setup_margin $timing(setup_margin)
repair_timing -hold -hold_margin $timing(hold_margin)
detailed_placement
check_placement -verbose
connect_supplies

# Repair moved cells, so the route is made again on the final places. A
# route that ends without overflow stores no markers and leaves the first
# route's in place, so those are cleared and the report holds this route's.
foreach category [[block] getMarkerCategories] {
  if {[$category getName] eq "Global route"} {
    odb::dbMarkerCategory_destroy $category
  }
}
global_route -congestion_report_file [report_file groute.congestion.rpt] -verbose
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================

report_slack_table groute {ss ff}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file groute.setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file groute.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file groute.drv.rpt]
report_design_area

write_guides $layout_dir/pme_groute.guide
save_stage pme_groute
