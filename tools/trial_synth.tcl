# ----------------------------------------------------------------------------
# trial_synth.tcl : gatesyn run of one product trial
# ----------------------------------------------------------------------------

set out_dir $::env(RUN_DIR)
set top     $::env(TOP)

# ============================================================================
# Libraries
# ============================================================================

# The block's cells and dont_use list. No product holds a macro, so the
# fakeram files are not read.
read_liberty $::env(CELL_LIBS)

set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set_thread_count $::env(THREADS)

# ============================================================================
# Sources
# ============================================================================

set rtl_options [list -top $top]
foreach define $::env(DEFINES) {
  lappend rtl_options -define $define
}
foreach parameter $::env(PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach folder $::env(INCLUDES) {
  lappend rtl_options -include $folder
}

read_rtl {*}$rtl_options {*}$::env(SOURCES)

# ============================================================================
# Settings
# ============================================================================

# As in synth.tcl, with the design left flat
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -off

set_layout_estimate -figures {leak_price 0.12}

# ============================================================================
# Constraints and synthesis
# ============================================================================

read_sdc $::env(SDC_FILE)

synthesize -effort $::env(EFFORT) -stages $out_dir/stages

# ============================================================================
# Reports and netlist
# ============================================================================

report_results                        > $out_dir/results.rpt
report_cell_usage -flat               > $out_dir/cell_usage.rpt
report_estimate -path_count 400       > $out_dir/estimate.rpt
report_checks -path_count 5 -digits 1 > $out_dir/checks.rpt
report_check_types -violators         > $out_dir/electrical.rpt
write_register_record -flat $out_dir/registers.tsv

# ============================================================================
# Stage paths
# ============================================================================

set operand_cells [get_cells $::env(OPERAND_CELLS)]
set stage1_cells  [get_cells $::env(STAGE1_CELLS)]
set result_cells  [get_cells $::env(RESULT_CELLS)]

report_checks -from $operand_cells -to $stage1_cells -digits 1 > $out_dir/stage1.rpt
report_checks -from $stage1_cells  -to $result_cells -digits 1 > $out_dir/stage2.rpt

# Without wires, to compare with OpenSTA on the netlist
report_checks -from $operand_cells -to $stage1_cells -digits 1 -no_wires > $out_dir/stage1_no_wires.rpt
report_checks -from $stage1_cells  -to $result_cells -digits 1 -no_wires > $out_dir/stage2_no_wires.rpt

write_netlist -flat $out_dir/$top.v
