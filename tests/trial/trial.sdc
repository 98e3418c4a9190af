# ----------------------------------------------------------------------------
# trial.sdc : clock of the product synthesis trial
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================

# The libraries count time in ps
set core_period 937.5

# No setup uncertainty is set, unlike func.sdc, so each stage is timed
# against the whole period
create_clock -name clk -period $core_period [get_ports clk]

# ============================================================================
# Ports
# ============================================================================

# Every measured path runs between registers, so the ports take no time
set_input_delay  0 -clock clk [get_ports {a* b* stage_valid* test_enable}]
set_output_delay 0 -clock clk [all_outputs]
