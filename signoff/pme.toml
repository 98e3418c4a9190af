# ----------------------------------------------------------------------------
# pme.toml : sign-off configuration of the pme block
# ----------------------------------------------------------------------------

include = "signoff/pme.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/pme.v"
def   = "build/layout/pme_final.def"
gds   = "build/layout/pme.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Corners, on the approved cell list
# ============================================================================

[[corner]]
name = "SS"
lib  = ["build/lib/*_SS_*.lib"]

[[corner]]
name = "TT"
lib  = ["build/lib/*_TT_*.lib"]

[[corner]]
name = "FF"
lib  = ["build/lib/*_FF_*.lib"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
