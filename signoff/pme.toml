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
# Bench runs beyond the main bench's twelve
# ============================================================================

# The sign-off bench takes twelve runs within 40 s, so the network reset
# cases stay here: a second reset in each cycle of the handshake, the late
# request, power-up at both ratio ends with either reset last, and the reset
# sweep at the other ratios, and an engine with one buffer place whose
# credit is high through the reset. make bench runs these as well.
[[extra_bench]]
top       = "pme_tb"
files     = ["tb/net_source.sv", "tb/force_sink.sv",
             "tb/fft_engine.sv", "tb/pme_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=sweep +ratio=0.125",
            "+test=sweep +ratio=0.75",
            "+test=sweep +ratio=1.0",
            "+test=sweep +ratio=2.5",
            "+test=sweep +ratio=8",
            "+test=second_reset +ratio=0.375 +second_kind=network",
            "+test=second_reset +ratio=0.125 +second_kind=network",
            "+test=second_reset +ratio=8 +passes=4 +second_kind=network",
            "+test=second_reset +ratio=0.125 +second_kind=core",
            "+test=second_reset +second_kind=core",
            "+test=second_reset +ratio=8 +second_kind=core",
            "+test=late_request +ratio=8 +assert_last=network +release_last=network",
            "+test=power_up +ratio=1.0 +assert_last=core +release_last=core +verilator+rand+reset+2",
            "+test=power_up +ratio=0.125 +assert_last=core +release_last=core +verilator+rand+reset+2",
            "+test=power_up +ratio=0.125 +assert_last=core +release_last=network +verilator+rand+reset+2",
            "+test=power_up +ratio=0.125 +assert_last=network +release_last=core +verilator+rand+reset+2",
            "+test=power_up +ratio=0.125 +assert_last=network +release_last=network +verilator+rand+reset+2",
            "+test=power_up +ratio=8 +assert_last=core +release_last=core +verilator+rand+reset+2",
            "+test=power_up +ratio=8 +assert_last=core +release_last=network +verilator+rand+reset+2",
            "+test=power_up +ratio=8 +assert_last=network +release_last=core +verilator+rand+reset+2",
            "+test=power_up +ratio=8 +assert_last=network +release_last=network +verilator+rand+reset+2",
            "+test=forwarding +credit_in_reset=1"]

# ============================================================================
# Targets of release 2.0
# ============================================================================

# The products' area recovery, spare cells included in the area
[[goal]]
figure = "synth_cells"
max    = 92000

[[goal]]
figure = "cell_area_um2"
max    = 13800

# Full-load power at TT on the workload, no more than release 1.3's
[[goal]]
figure = "power_mw"
max    = 134.8

# ============================================================================
# Crossings between clk and net_clk
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_net_rx.flush_ack", "u_net_rx.link_state[0]",
          "u_net_rx.u_force_fifo.read_gray", "u_net_rx.u_force_fifo.write_gray",
          "u_net_rx.u_input_fifo.read_gray", "u_net_rx.u_input_fifo.write_gray"]
reason = "Gray-coded FIFO pointers and the level request and acknowledge of the network reset handshake, each bit into its own two-stage sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_net_rx.u_input_fifo.g_entry[*].word"]
to     = ["u_net_rx.head_record"]
reason = "an input FIFO word is written at the edge that moves the write pointer, so it has settled before the synchronised pointer shows it, and is not written again until the read pointer has passed it. head_record is clocked through a gate whose enable needs read_valid, which comes from the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_net_rx.u_force_fifo.g_entry[*].word"]
to     = ["u_net_rx.net_out_data"]
reason = "a force FIFO word is written at the edge that moves the write pointer, so it has settled before the synchronised pointer shows it, and is not written again until the read pointer has passed it. net_out_data is clocked through a gate whose enable needs read_valid, which comes from the synchronised write pointer"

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

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

# Resets come from a chip-level register of their own clock
[[timing.port]]
name     = "rst_n"
input_ns = [0.375, 0.375]

[[timing.port]]
name     = "net_rst_n"
input_ns = [0.65, 0.65]

# Scan ports get a quarter of the period in both modes
[[timing.port]]
name      = "scan_in[8]"
modes     = ["func"]
input_ns  = [0.0, 0.3125]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 0.3125]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.2344]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.2344]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name      = "net_*"
modes     = ["shift"]
input_ns  = [0.65, 0.65]
output_ns = [0.65, 0.65]

[[timing.port]]
name      = "fft_*"
modes     = ["shift"]
input_ns  = [0.375, 0.375]
output_ns = [0.375, 0.375]

# Drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Hand-off views, committed and rebuilt by make views
# ============================================================================

[[rebuilt]]
committed = "views/pme.lef"
built     = "build/views/pme.lef"

[[rebuilt]]
committed = "views/pme_*.lib"
built     = "build/views/pme_*.lib"
