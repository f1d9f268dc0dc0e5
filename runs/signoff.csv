name,figure,value
psc_slice,bench_latency_cycles,17
psc_slice,bench_line_rate_pct,100
psc_slice,cell_area_um2,10041.5
psc_slice,core_area_um2,25317.4
psc_slice,die_area_um2,27072.6
psc_slice,synth_cells,54207
psc_slice,wire_length_um,738069
psc_switch,bench_latency_cycles,17
psc_switch,bench_line_rate_pct,100
psc_switch,cell_area_um2,5045.48
psc_switch,core_area_um2,10392.2
psc_switch,die_area_um2,10392.2
psc_switch,excepted_endpoints,2
psc_switch,exceptions,5
psc_switch,hold_slack_ns,0.014626
psc_switch,period_ns,1.12
psc_switch,power_mw,11.6276
psc_switch,setup_slack_ns,0.028601
psc_switch,synth_cells,29402
psc_switch,timed_endpoints,17350
psc_switch,wire_length_um,618897
