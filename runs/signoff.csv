name,figure,value
hyrax_rxdp,bench_cycles,9389
hyrax_rxdp,bench_in_beats_per_cycle,0.9851
hyrax_rxdp,bench_latency_cycles,14
hyrax_rxdp,bench_out_beats_per_cycle,0.931
hyrax_rxdp,cell_area_um2,20513.1
hyrax_rxdp,core_area_um2,77418.2
hyrax_rxdp,die_area_um2,79907.7
hyrax_rxdp,excepted_endpoints,188
hyrax_rxdp,exceptions,10
hyrax_rxdp,hold_slack_ns,0.005886
hyrax_rxdp,max_delays_ns,0.941
hyrax_rxdp,period_ns,0.941
hyrax_rxdp,power_mw,154.314
hyrax_rxdp,setup_slack_ns,0.001449
hyrax_rxdp,synth_cells,107655
hyrax_rxdp,timed_endpoints,110066
hyrax_rxdp,wire_length_um,1.49048e+06
