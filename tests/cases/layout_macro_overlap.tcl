# ----------------------------------------------------------------------------
# layout_macro_overlap.tcl : grid A bank 1 moved onto bank 0
# ----------------------------------------------------------------------------
# mode: shift
# expect: overlap

set banks [dict get [macro_roles] grid_a]
set first [[lindex $banks 0] getBBox]
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$first xMin] + 2000}] [$first yMin]
$moved setPlacementStatus FIRM
