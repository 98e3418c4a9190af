# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of pme
# ----------------------------------------------------------------------------

set out_dir $::env(SYNTH_DIR)
set top     $::env(TOP)

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps, fF) and the flop flavour
read_liberty $::env(CELL_LIBS)
read_liberty $::env(MACRO_LIBS)

# No scan flops yet, and only flops that have a scan twin
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

set_thread_count $::env(THREADS)

# ============================================================================
# Sources
# ============================================================================

set sources {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
  regsub {//.*$|#.*$} $line {} line
  set line [string trim $line]
  if {$line ne ""} { lappend sources $line }
}
close $list_file

read_rtl -top $top {*}$sources

# ============================================================================
# Settings
# ============================================================================

# Sign-off matches registers by name to the RTL, so none may be merged away
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates are those the RTL instantiates
set_clock_gating -off

# Units are kept so that cells can be counted by unit
set_keep_hierarchy $::env(KEEP_MODULES)

# SLVT cells are priced up for their leakage. At the default price they took
# 30% of the cells, too near the limit of 32% to leave room for repair at
# layout; at 0.12 they take about 18%.
set_layout_estimate -figures {leak_price 0.12}

# ============================================================================
# Constraints and synthesis
# ============================================================================

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(EFFORT) -stages $out_dir/stages

# ============================================================================
# Reports and netlist
# ============================================================================

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cell_usage.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20 -digits 1 > $out_dir/checks.rpt
report_checks -path_count 200 -format end -digits 1 > $out_dir/endpoints.rpt
report_check_types -violators  > $out_dir/electrical.rpt
write_register_record $out_dir/registers.tsv

write_netlist $out_dir/$top.v
