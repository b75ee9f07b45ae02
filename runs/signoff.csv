name,figure,value
are_requant,bench_cycles,1891
are_requant,bench_port_to_ring_cycles,61.7
are_requant,bench_throughput_pct,100
are_requant,cell_area_um2,8440.07
are_requant,core_area_um2,17533.9
are_requant,die_area_um2,17837.5
are_requant,excepted_endpoints,0
are_requant,exceptions,2
are_requant,hold_slack_ns,0.009763
are_requant,period_ns,0.909
are_requant,power_mw,122.026
are_requant,setup_slack_ns,0.014086
are_requant,synth_cells,52747
are_requant,timed_endpoints,41151
are_requant,wire_length_um,393462
are_requant_b,bench_cycles,1895
are_requant_b,bench_port_to_ring_cycles,61.9
are_requant_b,bench_throughput_pct,100
are_requant_b,cell_area_um2,8727.22
are_requant_b,core_area_um2,17533.9
are_requant_b,die_area_um2,17837.5
are_requant_b,excepted_endpoints,0
are_requant_b,exceptions,2
are_requant_b,hold_slack_ns,0.009676
are_requant_b,period_ns,0.909
are_requant_b,power_mw,123.879
are_requant_b,setup_slack_ns,0.041543
are_requant_b,synth_cells,53452
are_requant_b,timed_endpoints,43509
are_requant_b,wire_length_um,425104
are_slice,bench_cycles,1891
are_slice,bench_port_to_ring_cycles,61.7
are_slice,bench_throughput_pct,100
are_slice,cell_area_um2,1766
are_slice,core_area_um2,3882.48
are_slice,die_area_um2,4031.08
are_slice,excepted_endpoints,0
are_slice,exceptions,2
are_slice,hold_slack_ns,0.007579
are_slice,period_ns,0.909
are_slice,power_mw,41.307
are_slice,setup_slack_ns,0.020618
are_slice,synth_cells,11122
are_slice,timed_endpoints,7314
are_slice,wire_length_um,86825.2
are_top,bench_cycles,1891
are_top,bench_port_to_ring_cycles,61.7
are_top,bench_throughput_pct,100
are_top,cell_area_um2,1959.23
are_top,core_area_um2,49352.3
are_top,die_area_um2,49852.6
are_top,excepted_endpoints,456
are_top,exceptions,10
are_top,hold_slack_ns,0.006228
are_top,max_delays_ns,0.9
are_top,period_ns,0.909
are_top,power_mw,371.616
are_top,setup_slack_ns,0.028109
are_top,synth_cells,7076
are_top,timed_endpoints,14890
are_top,wire_length_um,168788
are_top_b,bench_cycles,1895
are_top_b,bench_port_to_ring_cycles,61.9
are_top_b,bench_throughput_pct,100
are_top_b,cell_area_um2,1959.49
are_top_b,core_area_um2,49352.3
are_top_b,die_area_um2,49852.6
are_top_b,excepted_endpoints,456
are_top_b,exceptions,10
are_top_b,hold_slack_ns,0.006228
are_top_b,max_delays_ns,0.9
are_top_b,period_ns,0.909
are_top_b,power_mw,373.427
are_top_b,setup_slack_ns,0.028109
are_top_b,synth_cells,7076
are_top_b,timed_endpoints,14892
are_top_b,wire_length_um,168793
