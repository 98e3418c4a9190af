# ----------------------------------------------------------------------------
# place.tcl : timing-driven placement and placed timing at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $layout_dir/scan.def ss
read_sdc $::env(SDC_FUNC)

keep_hand_built

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place(density) -random_seed $place(seed)

# ============================================================================
# Repair and legal placement
# ============================================================================

estimate_parasitics -placement
buffer_ports -buffer_cell $place(port_buffer)
repair_design
repair_timing -setup
detailed_placement

# Legalizing stretches some nets, so repair once more on the legal places
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

report_slack_table placed
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > [report_file placed.setup.rpt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 \
  > [report_file placed.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [report_file placed.drv.rpt]
report_design_area

# Taps carry no logic, so the netlist leaves them out for equivalence
connect_supplies
write_verilog -remove_cells [list $floorplan(tap_cell)] $layout_dir/pme_placed.v
save_stage pme_placed
