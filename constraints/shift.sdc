# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of pme
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period 10000.0
set net_period  10000.0

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name net_clk -period $net_period  [get_ports net_clk]

set_clock_uncertainty -setup 300.0 [get_clocks {clk net_clk}]
set_clock_uncertainty -hold  8.0   [get_clocks {clk net_clk}]

# ============================================================================
# Ports, derates and crossings
# ============================================================================

source [file join [file dirname [info script]] common.sdc]

# ============================================================================
# Scan enable
# ============================================================================

# Read by the flops and clock gates of both clocks
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0              [get_ports scan_en]
set_input_delay {*}$net_outside  -max $net_scan_delay  [get_ports scan_en] -add_delay
set_input_delay {*}$net_outside  -min 0.0              [get_ports scan_en] -add_delay
