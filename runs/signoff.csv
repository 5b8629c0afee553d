name,figure,value
oxbow_plb,bench_early_leaf_beats_per_kcycle,958
oxbow_plb,bench_early_read_beats_per_kcycle,999
oxbow_plb,bench_leaf_beats_per_kcycle,968
oxbow_plb,bench_read_beats_per_kcycle,967
oxbow_plb,bench_read_first_data_cycles,5
oxbow_plb,bench_sgl_leaf_beats_per_kcycle,514
oxbow_plb,bench_short_read_beats_per_kcycle,1000
oxbow_plb,bench_sustained_end_ns,27815
oxbow_plb,cell_area_um2,14949.7
oxbow_plb,core_area_um2,47192.5
oxbow_plb,die_area_um2,49439.5
oxbow_plb,excepted_endpoints,246
oxbow_plb,exceptions,12
oxbow_plb,hold_slack_ns,0.004386
oxbow_plb,max_delays_ns,29.2
oxbow_plb,period_ns,1
oxbow_plb,power_mw,89.3994
oxbow_plb,setup_slack_ns,0.046644
oxbow_plb,synth_cells,70881
oxbow_plb,timed_endpoints,100614
oxbow_plb,wire_length_um,902533
oxbow_plb-eco,bench_leaf_beats_per_kcycle,968
oxbow_plb-eco,bench_read_beats_per_kcycle,968
oxbow_plb-eco,bench_read_first_data_cycles,5
oxbow_plb-eco,bench_sgl_leaf_beats_per_kcycle,516
oxbow_plb-eco,cell_area_um2,14779.8
oxbow_plb-eco,core_area_um2,47192.5
oxbow_plb-eco,die_area_um2,49439.5
oxbow_plb-eco,excepted_endpoints,246
oxbow_plb-eco,exceptions,12
oxbow_plb-eco,hold_slack_ns,0.007318
oxbow_plb-eco,max_delays_ns,29.2
oxbow_plb-eco,period_ns,1
oxbow_plb-eco,power_mw,88.9555
oxbow_plb-eco,setup_slack_ns,0.033191
oxbow_plb-eco,synth_cells,69814
oxbow_plb-eco,timed_endpoints,100554
oxbow_plb-eco,wire_length_um,887734
