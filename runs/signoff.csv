name,figure,value
pme,bench_gather_cycles_per_particle,32
pme,bench_idle_end_ns,49475.5
pme,bench_idle_start_ns,47275.5
pme,bench_kspace_cycles_per_point,1
pme,bench_load_end_ns,47115.3
pme,bench_load_start_ns,2596.55
pme,bench_spread_cycles_per_particle,32
pme,cell_area_um2,14700.3
pme,core_area_um2,60529.2
pme,die_area_um2,60529.2
pme,excepted_endpoints,34154
pme,exceptions,5
pme,hold_slack_ns,0.010792
pme,max_delays_ns,10.9375
pme,period_ns,0.9375
pme,power_mw,151.811
pme,setup_slack_ns,0.025911
pme,synth_cells,107880
pme,timed_endpoints,86961
pme,wire_length_um,1.05711e+06
