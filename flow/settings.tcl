# ----------------------------------------------------------------------------
# settings.tcl : layout settings of the pme block
# ----------------------------------------------------------------------------

# ============================================================================
# Floorplan
# ============================================================================

# The chip has reserved this outline for the block, so the die is fixed
# here and no longer derived from the cell area. The height stays a whole
# number of y steps.
set floorplan(die)           {301.32 200.88}   ;# um, width and height
set floorplan(site)          asap7sc7p5t
set floorplan(y_step)        2.16      ;# rows (0.27) and M4 tracks (0.048)

# Keep-outs around macros. The horizontal halo is half a channel, so that no
# row is left inside a channel and every row beside a macro is long enough
# to carry its taps.
set floorplan(channel)       10.8
set floorplan(halo_x)        5.4
set floorplan(halo_y)        1.08
set floorplan(min_row)       14.0      ;# shortest row piece that gets taps

# Stacked banks keep a gap, because their supply rails on M4 run along the
# top and bottom edges and break spacing where two macros abut.
set floorplan(stack_gap)     2.16

set floorplan(tap_cell)      TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)  30

# ============================================================================
# Macros
# ============================================================================

# Role, master, instance pattern and count. The index within a role is the
# last number in the instance name.
set macro_roles {
  grid_a     fakeram_256x64   {(bank|grid)_?a\M|grid\[0\]}           8
  grid_b     fakeram_256x64   {(bank|grid)_?b\M|grid\[1\]}           8
  influence  fakeram_256x128  {kspace|influence}                     4
  particle   fakeram_256x128  {net_rx|particle}                      2
}

# R0 has the pins on the west edge and MY on the east edge. MX and R180
# would put the M4 pins off their tracks.
set macro_pins_west  R0
set macro_pins_east  MY

# ============================================================================
# Pins
# ============================================================================

set pins(places)       flow/pin_places.tsv   ;# release 1.3's pins, PIN_PLACES in a bad case
set pins(ver_layers)   {M5 M7}
set pins(hor_layers)   {M4 M6}
set pins(clearance)    2.16      ;# from a macro's outline to the first pin
set pins(clock_zone)   3.0       ;# clk and rst_n, south centre
set pins(scan_zone)    6.5       ;# scan ports, either side of the clocks
set pins(network_zone) 4.32      ;# net_clk and net_rst_n
set pins(core_clocks)  {clk rst_n}
set pins(net_clocks)   {net_clk net_rst_n}

# ============================================================================
# Power grid
# ============================================================================

set pdn(rails)   {M1 M2}
set pdn(rail_w)  0.018

# Each M8 strap sits in a gap between M6 pairs, VDD and VSS one M6 pitch
# apart, so that the M5 to M8 stacks never land on an M6 strap of the
# other net. M8 runs at half the M9 pitch because the stacks are held to
# eight cuts (below), and the SRAMs' drop needs twice as many of them.
#                layer  width  spacing  pitch  offset
set pdn(straps) {
                 M5     0.12   0.072    5.4    0.300
                 M6     0.288  0.096    5.4    0.513
                 M8     1.6    3.8      10.8   2.700
                 M9     1.6    3.8      21.6   2.700
}
set pdn(macro_strap)  {M5 0.12 0.072 5.4 2.7}
set pdn(pin_layer)    M9
set pdn(macro_halo)   1.08

# Cut pitches that keep V6, V7 and V8 arrays legal under the sign-off deck
set pdn(cut_pitch_m5_m8)  0.078
set pdn(cut_pitch_m8_m9)  0.114

# M5 to M8 stacks are held to eight cuts a layer, so that their M6 and M7
# pads (0.6 um) stay under the 0.64 um limit on M6 width. The kit's fixed
# VIA78 gives each V7 11 nm of M7 at its ends, which the generated rule does
# not.
set pdn(stack_rows)       8
set pdn(stack_via)        VIA78

# ============================================================================
# Routing
# ============================================================================

set route(signal)     M2-M7
set route(clock)      M4-M7
# Share of each layer's tracks that global routing leaves to detailed
# routing. M2 and M3 reach the cells' pins and keep a quarter. The layers
# above carry no cell pins, and at a quarter the global route overflowed
# only on M4 and M6 while their tracks were still free. With the macro
# trees of run 018 the one edge left over was an M6 edge in the top gcell
# row beside the net_in pins, which still had free tracks, so M6 keeps a
# tenth.
set route(adjust)     {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.15}

# Global routing weights no net by its slack, so that every net may detour
# around the crowded strap columns; timing is repaired on the routed wires.
set route(critical_nets) 0         ;# % of nets weighted by slack

# M8 and M9 carry no resistance in the platform's RC table
set route(rc_m8)      8.4e-3
set route(rc_m9)      8.9e-3

# ============================================================================
# Scan
# ============================================================================

set scan(enable)       scan_en
set scan(in)           scan_in
set scan(out)          scan_out
set scan(core_chains)  8
set scan(net_chain)    8
set scan(core_clock)   clk
set scan(net_clock)    net_clk
set scan(sync_first)   stage1
set scan(sync_second)  stage2

# Flop and its scan twin, and whether the twin needs an inverter after QN
set scan(twins) {
  DFFHQNx1  SDFHx1  0
  DFFHQNx2  SDFHx2  0
  DFFHQNx3  SDFHx3  0
  DFFHQx4   SDFHx4  1
  DFFLQNx1  SDFLx1  0
  DFFLQNx2  SDFLx2  0
  DFFLQNx3  SDFLx3  0
  DFFLQx4   SDFLx4  1
}

set scan(leaf_fanout)  24
set scan(tree_fanout)  8
set scan(leaf_buffer)  BUFx4_ASAP7_75t_R
set scan(tree_buffer)  BUFx6f_ASAP7_75t_R
set scan(inverter)     INVx2_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

set place(density)          0.60
set place(band_density)     35        ;# % of the band left to placement
set place(column_density)   40        ;# % of each M5 strap column left to placement
set place(column_margin)    0.27      ;# um either side of a strap pair
set place(max_utilization)  0.62      ;# cells, taps and macros, placed
set place(port_buffer)      BUFx2_ASAP7_75t_R
set place(seed)             1

# Input data pins whose register is moved beside the pin. At 6 um the
# registers stand clear of the gcells where the packed pins drop to the
# lower layers.
set place(pin_registers)    {fft_rx_data* fft_rx_last net_in_data* net_in_config}
set place(pin_inset)        6.0       ;# um from the pin into the core

# ============================================================================
# Spare cells
# ============================================================================

# Groups for metal-only ECOs, one at each point of a lattice of columns and
# rows over the die where a group fits on two rows within reach. Pin
# register groups get a group of their own beside them, which takes the
# place of the lattice point there.
set spare(prefix)        spare
set spare(lattice)       {12 8}    ;# columns and rows, a 25.11 um pitch
set spare(reach)         6.0       ;# um a group may move off its point
set spare(port_gap)      5.0       ;# um from the pin registers into the core
set spare(gate_keepout)  3.0       ;# um around the unit gates that cts fixes

# Cells of a group, in the order they are laid along its two rows. The
# design uses the tie cell in LVT only.
set spare(cells) {
  SDFHx1_ASAP7_75t_R     2
  NAND2xp5_ASAP7_75t_R   6
  NOR2xp33_ASAP7_75t_R   6
  INVx1_ASAP7_75t_R      8
  AOI22xp5_ASAP7_75t_R   1
  OAI22xp5_ASAP7_75t_R   1
  XOR2xp5_ASAP7_75t_R    1
  BUFx2_ASAP7_75t_R      1
}
set spare(tie)           TIELOx1_ASAP7_75t_L

# Units by hierarchy, the first match wins
set spare(units) {
  lane      {u_grid_array/*u_lane/*}
  grid      {u_grid_array/*}
  kspace    {u_kspace/*}
  spline    {u_spline/*}
  force     {u_force_sum/*}
  network   {u_net_rx/*}
  fft_link  {u_fft_link/*}
  control   {u_pme_ctrl/*}
}

# ============================================================================
# Clock tree
# ============================================================================

set cts(buffers)           {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(root_buffer)       BUFx12f_ASAP7_75t_R
set cts(wire_layer)        M5
set cts(macro_pin)         clk
set cts(macro_lead)        50        ;# ps, macros clocked ahead of the registers
set cts(unit_gate_cell)    ICGx4_ASAP7_75t_R
set cts(unit_delay_buffer) BUFx4_ASAP7_75t_R
set cts(unit_delay_stages) 3         ;# delay buffers between a gate and its registers

# Macro trees, built after the register tree: a root buffer on the group's
# source, a buffer beside each macro's clock pin, and delay buffers ahead
# of the root that bring the group to its lead
set cts(macro_root_buffer) BUFx4_ASAP7_75t_R
set cts(macro_pin_buffer)  BUFx12f_ASAP7_75t_R
set cts(macro_pin_gap)     3.0       ;# um from the pin into the core
set cts(macro_gate_cell)   ICGx4_ASAP7_75t_R
set cts(macro_gate_gap)    2.0       ;# um from a macro's pin buffer on to its gate
set cts(macro_tap_reach)   150.0     ;# um, ungated groups: tree nets within reach
set cts(macro_tree_room)   175.0     ;# ps, ungated groups: room left for the
set cts(macro_tree_per_um) 0.6       ;# group's tree, and per um to the group
set cts(macro_trim_full)   40.0      ;# ps, whole delay buffers above this
set cts(macro_trim_most)   8         ;# whole delay buffers at most
set cts(macro_trim_cells)  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                            BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(macro_root_cells)  {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                            BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
                            BUFx16f_ASAP7_75t_R}

# Macro leads set again on the routed wires (routed stage): the cells that a
# pin buffer may take, and the most slew at a macro's clock pin at the slow
# corner, which keeps it near 50 ps at the typical one
set cts(macro_pin_cells)   {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
                            BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                            BUFx8_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set cts(macro_pin_slew)    60.0      ;# ps

# Unit clock gates at the mean of their sinks (um)
set cts(unit_gates) {
  {u_fft_link/u_unit_gate.u_icg}                111.0   84.4
  {u_force_sum/u_unit_gate.u_icg}                99.9  142.2
  {u_grid_array/g_grid\[0\].u_grid_gate.u_icg}    90.8  112.5
  {u_grid_array/g_grid\[1\].u_grid_gate.u_icg}   221.0   97.8
  {u_grid_array/u_unit_gate.u_icg}              223.9  125.4
  {u_kspace/u_unit_gate.u_icg}                  137.2   39.2
  {u_spline/u_unit_gate.u_icg}                  226.3  139.5
}

# ============================================================================
# Timing
# ============================================================================

# Sign-off reads hold inside the block a few picoseconds worse than the
# flow does, so hold is repaired with a small margin.
set timing(setup_margin)  0
set timing(hold_margin)   5         ;# ps
