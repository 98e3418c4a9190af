# ----------------------------------------------------------------------------
# pnr_hook.tcl : options that only the installed router takes
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it. Sign-off
# holds the registers on port paths near the mean arrival, so the limit is
# kept well under 30 ps.
set pnr_cts_args {-max_skew 20}

# Latencies set on the macros' clock pins are built as skew, so each macro
# is clocked ahead of its registers by that much, also below a unit gate
lappend pnr_cts_args -latency_as_skew
