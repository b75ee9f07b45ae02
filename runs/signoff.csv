name,figure,value
are_requant,bench_cycles,1917
are_requant,bench_port_to_ring_cycles,21
are_requant,bench_throughput_pct,100
are_requant,cell_area_um2,8309.71
are_requant,core_area_um2,17533.9
are_requant,die_area_um2,17837.5
are_requant,excepted_endpoints,0
are_requant,exceptions,2
are_requant,hold_slack_ns,0.010789
are_requant,period_ns,0.909
are_requant,power_mw,137.987
are_requant,setup_slack_ns,0.032618
are_requant,synth_cells,50097
are_requant,timed_endpoints,40645
are_requant,wire_length_um,385681
are_requant_b,bench_cycles,1917
are_requant_b,bench_port_to_ring_cycles,21.2
are_requant_b,bench_throughput_pct,100
are_requant_b,cell_area_um2,8770.64
are_requant_b,core_area_um2,17533.9
are_requant_b,die_area_um2,17837.5
are_requant_b,excepted_endpoints,0
are_requant_b,exceptions,2
are_requant_b,hold_slack_ns,0.010749
are_requant_b,period_ns,0.909
are_requant_b,power_mw,140.441
are_requant_b,setup_slack_ns,0.02152
are_requant_b,synth_cells,53221
are_requant_b,timed_endpoints,43003
are_requant_b,wire_length_um,418609
are_slice,bench_cycles,1917
are_slice,bench_port_to_ring_cycles,21
are_slice,bench_throughput_pct,100
are_slice,cell_area_um2,1802.93
are_slice,core_area_um2,3882.48
are_slice,die_area_um2,4031.08
are_slice,excepted_endpoints,0
are_slice,exceptions,2
are_slice,hold_slack_ns,0.006667
are_slice,period_ns,0.909
are_slice,power_mw,47.2792
are_slice,setup_slack_ns,0.023289
are_slice,synth_cells,11050
are_slice,timed_endpoints,7298
are_slice,wire_length_um,88845.1
are_top,bench_cycles,1917
are_top,bench_port_to_ring_cycles,21
are_top,bench_throughput_pct,100
are_top,cell_area_um2,1938.7
are_top,core_area_um2,49352.3
are_top,die_area_um2,49852.6
are_top,excepted_endpoints,428
are_top,exceptions,10
are_top,hold_slack_ns,0.008365
are_top,max_delays_ns,0.9
are_top,period_ns,0.909
are_top,power_mw,424.803
are_top,setup_slack_ns,0.035525
are_top,synth_cells,6697
are_top,timed_endpoints,14642
are_top,wire_length_um,162637
are_top_b,bench_cycles,1917
are_top_b,bench_port_to_ring_cycles,21.2
are_top_b,bench_throughput_pct,100
are_top_b,cell_area_um2,1947.55
are_top_b,core_area_um2,49352.3
are_top_b,die_area_um2,49852.6
are_top_b,excepted_endpoints,428
are_top_b,exceptions,10
are_top_b,hold_slack_ns,0.008365
are_top_b,max_delays_ns,0.9
are_top_b,period_ns,0.909
are_top_b,power_mw,427.286
are_top_b,setup_slack_ns,0.035525
are_top_b,synth_cells,6697
are_top_b,timed_endpoints,14644
are_top_b,wire_length_um,162643
