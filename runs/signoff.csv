name,figure,value
psc_slice,bench_latency_cycles,17
psc_slice,bench_line_rate_pct,100
psc_slice,cell_area_um2,10242.9
psc_slice,core_area_um2,35906.5
psc_slice,die_area_um2,35906.5
psc_slice,excepted_endpoints,2
psc_slice,exceptions,5
psc_slice,hold_slack_ns,0.006702
psc_slice,period_ns,1.12
psc_slice,power_mw,120.279
psc_slice,setup_slack_ns,0.007196
psc_slice,synth_cells,57085
psc_slice,timed_endpoints,51666
psc_slice,wire_length_um,819559
psc_slice_eco,bench_latency_cycles,17
psc_slice_eco,bench_line_rate_pct,100
psc_slice_eco,cell_area_um2,10242.9
psc_slice_eco,core_area_um2,35906.5
psc_slice_eco,die_area_um2,35906.5
psc_slice_eco,excepted_endpoints,2
psc_slice_eco,exceptions,5
psc_slice_eco,hold_slack_ns,0.006702
psc_slice_eco,period_ns,1.12
psc_slice_eco,power_mw,120.279
psc_slice_eco,setup_slack_ns,0.007196
psc_slice_eco,synth_cells,56309
psc_slice_eco,timed_endpoints,51666
psc_slice_eco,wire_length_um,819559
psc_switch,bench_latency_cycles,17
psc_switch,bench_line_rate_pct,100
psc_switch,cell_area_um2,5233.07
psc_switch,core_area_um2,19033.1
psc_switch,die_area_um2,19033.1
psc_switch,excepted_endpoints,2
psc_switch,exceptions,5
psc_switch,hold_slack_ns,0.013966
psc_switch,period_ns,1.12
psc_switch,power_mw,11.6763
psc_switch,setup_slack_ns,0.034813
psc_switch,synth_cells,29425
psc_switch,timed_endpoints,17414
psc_switch,wire_length_um,715757
psc_top,bench_latency_cycles,17
psc_top,bench_line_rate_pct,100
psc_top,cell_area_um2,3198.71
psc_top,core_area_um2,195178
psc_top,die_area_um2,195256
psc_top,excepted_endpoints,314
psc_top,exceptions,18
psc_top,hold_slack_ns,0.005393
psc_top,max_delays_ns,11.12
psc_top,period_ns,1.12
psc_top,power_mw,498.36
psc_top,setup_slack_ns,0.004794
psc_top,synth_cells,14708
psc_top,timed_endpoints,30480
psc_top,wire_length_um,198596
psc_top_eco,bench_latency_cycles,17
psc_top_eco,bench_line_rate_pct,100
psc_top_eco,cell_area_um2,3198.71
psc_top_eco,core_area_um2,195178
psc_top_eco,die_area_um2,195256
psc_top_eco,excepted_endpoints,314
psc_top_eco,exceptions,18
psc_top_eco,hold_slack_ns,0.005393
psc_top_eco,max_delays_ns,11.12
psc_top_eco,period_ns,1.12
psc_top_eco,power_mw,498.357
psc_top_eco,setup_slack_ns,0.004794
psc_top_eco,synth_cells,14708
psc_top_eco,timed_endpoints,30480
psc_top_eco,wire_length_um,198596
