# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of pme
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period 937.5
set net_period  1250.0

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name net_clk -period $net_period  [get_ports net_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $net_period}]  [get_clocks net_clk]
set_clock_uncertainty -hold  8.0 [get_clocks {clk net_clk}]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode, which also leaves every clock gate
# to its own enable
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Ports, derates and crossings
# ============================================================================

source [file join [file dirname [info script]] common.sdc]
