# ----------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

# ============================================================================
# Supply nets
# ============================================================================

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer) -starts_with POWER

foreach layer $pdn(rails) {
  add_pdn_stripe -grid core -layer $layer -width $pdn(rail_w) -followpins
}

# The pin straps are drawn to the die edge. Left to the grid's outline they
# pass it by half an M1 rail.
foreach {layer strap_w spacing pitch offset} $pdn(straps) {
  set extend [expr {$layer eq $pdn(pin_layer) ? "-extend_to_boundary" : ""}]
  add_pdn_stripe -grid core -layer $layer -width $strap_w -spacing $spacing \
    -pitch $pitch -offset $offset {*}$extend
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run parallel, so M8 is reached from the M5 straps. The stack
# passes V5 to V7, whose arrays need a wider pitch than pdngen chooses.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m5_m8) \
  -max_rows $pdn(stack_rows) -fixed_vias $pdn(stack_via)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn(cut_pitch_m8_m9)

# ============================================================================
# Macro grid
# ============================================================================

# The macros' supply pins are M4 rails across their full width. M5 straps
# over each macro pick them up and join the core grid's M6 and M8.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE \
  -halo $pdn(macro_halo) -grid_over_boundary -starts_with POWER
lassign $pdn(macro_strap) layer strap_w spacing pitch offset
add_pdn_stripe -grid macros -layer $layer -width $strap_w -spacing $spacing \
  -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $pdn(cut_pitch_m5_m8) \
  -max_rows $pdn(stack_rows) -fixed_vias $pdn(stack_via)

pdngen

# ============================================================================
# Supply pins
# ============================================================================

# Supply pins on whole M9 straps alone. The grid also marks the lower
# straps where they end on the die edge, and both ends of each M9 strap.
set die [[block] getDieArea]
foreach net {VDD VSS} {
  foreach bterm [[[block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $pdn(pin_layer)
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
    }
  }
}
