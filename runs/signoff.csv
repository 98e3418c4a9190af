name,figure,value
pme,bench_gather_cycles_per_particle,32
pme,bench_idle_end_ns,49478.3
pme,bench_idle_start_ns,47278.3
pme,bench_kspace_cycles_per_point,1
pme,bench_load_end_ns,47117.8
pme,bench_load_start_ns,2599.05
pme,bench_spread_cycles_per_particle,32
pme,cell_area_um2,14503.6
pme,core_area_um2,60366.4
pme,die_area_um2,60529.2
pme,excepted_endpoints,33214
pme,exceptions,5
pme,hold_slack_ns,0.010079
pme,max_delays_ns,10.9375
pme,period_ns,0.9375
pme,power_mw,93.01
pme,setup_slack_ns,0.035787
pme,synth_cells,102190
pme,timed_endpoints,84349
pme,wire_length_um,1.16884e+06
pme-eco1,bench_gather_cycles_per_particle,32
pme-eco1,bench_idle_end_ns,49478.3
pme-eco1,bench_idle_start_ns,47278.3
pme-eco1,bench_kspace_cycles_per_point,1
pme-eco1,bench_load_end_ns,47117.8
pme-eco1,bench_load_start_ns,2599.05
pme-eco1,bench_spread_cycles_per_particle,32
pme-eco1,cell_area_um2,14859.7
pme-eco1,core_area_um2,60366.4
pme-eco1,die_area_um2,60529.2
pme-eco1,excepted_endpoints,34170
pme-eco1,exceptions,5
pme-eco1,hold_slack_ns,0.010883
pme-eco1,max_delays_ns,10.9375
pme-eco1,period_ns,0.9375
pme-eco1,power_mw,134.819
pme-eco1,setup_slack_ns,0.033089
pme-eco1,synth_cells,106946
pme-eco1,timed_endpoints,86987
pme-eco1,wire_length_um,1.14613e+06
