# ----------------------------------------------------------------------------
# view_hook.tcl : settings of the installed router for the timing models
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's timer does not. On the layout of commit 95e799f
# that made the arc B1 to Y of u_net_rx/_06611_ (OAI32xp33_ASAP7_75t_R)
# 16.8 ps at SS, below every one of the library's conditional tables for
# that input slew even at no load, where sign-off's timer gives 25.4 ps, and
# the model's hold check of net_rst_n 8.1 ps tighter than the flat timing.
# With the inputs timed one by one, laypnr gives the same 25.4 ps.
proc timing_as_signoff {} {
  set_joint_inputs 0
}
