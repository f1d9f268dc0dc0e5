name,figure,value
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
