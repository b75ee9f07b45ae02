name,figure,value
are_requant,bench_cycles,1917
are_requant,bench_port_to_ring_cycles,21
are_requant,bench_throughput_pct,100
are_requant,cell_area_um2,8495.61
are_requant,core_area_um2,17533.9
are_requant,die_area_um2,17837.5
are_requant,excepted_endpoints,0
are_requant,exceptions,2
are_requant,hold_slack_ns,0.006761
are_requant,period_ns,0.909
are_requant,power_mw,138.205
are_requant,setup_slack_ns,0.019281
are_requant,synth_cells,50097
are_requant,timed_endpoints,40645
are_requant,wire_length_um,394728
are_slice,bench_cycles,1917
are_slice,bench_port_to_ring_cycles,21
are_slice,bench_throughput_pct,100
are_slice,cell_area_um2,1822.25
are_slice,core_area_um2,3882.48
are_slice,die_area_um2,4031.08
are_slice,excepted_endpoints,0
are_slice,exceptions,2
are_slice,hold_slack_ns,0.0069
are_slice,period_ns,0.909
are_slice,power_mw,47.3136
are_slice,setup_slack_ns,0.014495
are_slice,synth_cells,11050
are_slice,timed_endpoints,7298
are_slice,wire_length_um,88864.8
are_top,bench_cycles,1917
are_top,bench_port_to_ring_cycles,21
are_top,bench_throughput_pct,100
are_top,cell_area_um2,2090.35
are_top,core_area_um2,49352.3
are_top,die_area_um2,49852.6
are_top,excepted_endpoints,428
are_top,exceptions,10
are_top,hold_slack_ns,0.023602
are_top,max_delays_ns,0.9
are_top,period_ns,0.909
are_top,power_mw,425.892
are_top,setup_slack_ns,0.04579
are_top,synth_cells,6697
are_top,timed_endpoints,14642
are_top,wire_length_um,164573
