# ----------------------------------------------------------------------------
# pnr_hook.tcl : options that only the installed router takes
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless a limit bounds it. Sign-off
# holds the registers on port paths near the mean arrival, so the limit is
# kept well under 30 ps.
set pnr_cts_args {-max_skew 20}

# The macro groups' trees are small, and their macros are held together
# more tightly, since each group's lead is set for the group as a whole
set pnr_macro_cts_args {-max_skew 5}
