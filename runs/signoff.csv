name,figure,value
psc_slice,bench_latency_cycles,17
psc_slice,bench_line_rate_pct,100
psc_slice,cell_area_um2,10748.9
psc_slice,core_area_um2,27106.2
psc_slice,die_area_um2,27106.2
psc_slice,synth_cells,54399
psc_slice,wire_length_um,866600.7
psc_switch,bench_latency_cycles,17
psc_switch,bench_line_rate_pct,100
psc_switch,cell_area_um2,5135.2
psc_switch,core_area_um2,10729.5
psc_switch,die_area_um2,10729.5
psc_switch,excepted_endpoints,2
psc_switch,exceptions,5
psc_switch,hold_slack_ns,0.01423
psc_switch,period_ns,1.12
psc_switch,power_mw,11.6183
psc_switch,setup_slack_ns,0.026632
psc_switch,synth_cells,29425
psc_switch,timed_endpoints,17414
psc_switch,wire_length_um,620041.6
