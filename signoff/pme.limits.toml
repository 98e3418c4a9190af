# pme.limits.toml: the specification's limits for the PME force unit

kind  = "block"
kit   = "asap7"
cells = 108000                      # planned size at two lanes per grid, from the first synthesis

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer        = "M7"             # signals and clocks on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64  = 2.5      # estimate per active 256x64 macro
macro_mw.fakeram_256x128 = 4.0      # estimate per active 256x128 macro

# Corners: setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks: functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9375             # 1.0667 GHz
uncertainty_ns = [0.008, 0.028125]  # hold 8 ps, setup 3% of the period

[[timing.clock]]
name           = "net_clk"
modes          = ["func"]
period_ns      = 1.25               # 800 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.0375]

# Clocks: scan shift mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.3]

# Ports: particle and configuration input, force output, on net_clk
[[timing.port]]
name      = "net_in_*"
modes     = ["func"]
input_ns  = [0.65, 0.65]
output_ns = [0.65, 0.65]

[[timing.port]]
name      = "net_out_*"
modes     = ["func"]
input_ns  = [0.65, 0.65]
output_ns = [0.65, 0.65]

# Ports: FFT link, on clk
[[timing.port]]
name      = "fft_*"
modes     = ["func"]
input_ns  = [0.375, 0.375]
output_ns = [0.375, 0.375]

# Throughput at two lanes per grid, from the workload run
[[goal]]
figure = "bench_spread_cycles_per_particle"
max    = 32

[[goal]]
figure = "bench_gather_cycles_per_particle"
max    = 32

[[goal]]
figure = "bench_kspace_cycles_per_point"
max    = 1.0

# Outline fixed at RTL freeze: 301.32 x 200.88 um, 3:2, 52.5% at the first floorplan
[[goal]]
figure = "die_area_um2"
min    = 60529
max    = 60530
