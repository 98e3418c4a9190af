# ----------------------------------------------------------------------------
# trial_sta.tcl : stage paths of a trial netlist in OpenSTA
# ----------------------------------------------------------------------------

set out_dir $::env(RUN_DIR)
set top     $::env(TOP)

foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_verilog $out_dir/$top.v
link_design $top
read_sdc $::env(SDC_FILE)

# ============================================================================
# Stage paths
# ============================================================================

set operand_cells [get_cells $::env(OPERAND_CELLS)]
set stage1_cells  [get_cells $::env(STAGE1_CELLS)]
set result_cells  [get_cells $::env(RESULT_CELLS)]

report_checks -from $operand_cells -to $stage1_cells -digits 1 -fields {fanout cap slew} > $out_dir/sta_stage1.rpt
report_checks -from $stage1_cells  -to $result_cells -digits 1 -fields {fanout cap slew} > $out_dir/sta_stage2.rpt
