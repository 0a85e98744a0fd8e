name,figure,value
bourgeon_eq,bench_cycles,68961
bourgeon_eq,bench_eq_samples_per_cycle,2
bourgeon_eq,cell_area_um2,2950.29
bourgeon_eq,core_area_um2,67783.1
bourgeon_eq,die_area_um2,70149.8
bourgeon_eq,excepted_endpoints,504
bourgeon_eq,exceptions,14
bourgeon_eq,hold_slack_ns,0.006846
bourgeon_eq,max_delays_ns,1.111
bourgeon_eq,period_ns,1.111
bourgeon_eq,power_mw,148.374
bourgeon_eq,setup_slack_ns,0.119853
bourgeon_eq,synth_cells,11455
bourgeon_eq,timed_endpoints,17774
bourgeon_eq,wire_length_um,295889
bourgeon_eq_1ghz,bench_cycles,68970
bourgeon_eq_1ghz,bench_eq_samples_per_cycle,2
bourgeon_eq_1ghz,cell_area_um2,3044.33
bourgeon_eq_1ghz,core_area_um2,67783.1
bourgeon_eq_1ghz,die_area_um2,70149.8
bourgeon_eq_1ghz,excepted_endpoints,504
bourgeon_eq_1ghz,exceptions,14
bourgeon_eq_1ghz,hold_slack_ns,0.00829
bourgeon_eq_1ghz,max_delays_ns,1
bourgeon_eq_1ghz,period_ns,1
bourgeon_eq_1ghz,power_mw,167.089
bourgeon_eq_1ghz,setup_slack_ns,0.097325
bourgeon_eq_1ghz,synth_cells,11640
bourgeon_eq_1ghz,timed_endpoints,17830
bourgeon_eq_1ghz,wire_length_um,303479
bourgeon_eq_dual,bench_cycles,68065
bourgeon_eq_dual,bench_eq_samples_per_cycle,2
bourgeon_eq_dual,cell_area_um2,2075.42
bourgeon_eq_dual,core_area_um2,27071.1
bourgeon_eq_dual,die_area_um2,28512.1
bourgeon_eq_dual,excepted_endpoints,504
bourgeon_eq_dual,exceptions,14
bourgeon_eq_dual,hold_slack_ns,0.007341
bourgeon_eq_dual,max_delays_ns,1.111
bourgeon_eq_dual,period_ns,1.111
bourgeon_eq_dual,power_mw,75.2219
bourgeon_eq_dual,setup_slack_ns,0.180955
bourgeon_eq_dual,synth_cells,9065
bourgeon_eq_dual,timed_endpoints,13654
bourgeon_eq_dual,wire_length_um,128794
bourgeon_eq_eco,bench_cycles,68961
bourgeon_eq_eco,bench_eq_samples_per_cycle,2
bourgeon_eq_eco,cell_area_um2,2961.5
bourgeon_eq_eco,core_area_um2,67783.1
bourgeon_eq_eco,die_area_um2,70149.8
bourgeon_eq_eco,excepted_endpoints,504
bourgeon_eq_eco,exceptions,14
bourgeon_eq_eco,hold_slack_ns,0.006846
bourgeon_eq_eco,max_delays_ns,1.111
bourgeon_eq_eco,period_ns,1.111
bourgeon_eq_eco,power_mw,148.37
bourgeon_eq_eco,setup_slack_ns,0.118208
bourgeon_eq_eco,synth_cells,11612
bourgeon_eq_eco,timed_endpoints,17826
bourgeon_eq_eco,wire_length_um,296493
bourgeon_eq_pullin,bench_cycles,68961
bourgeon_eq_pullin,bench_eq_samples_per_cycle,2
bourgeon_eq_pullin,cell_area_um2,2963.84
bourgeon_eq_pullin,core_area_um2,67783.1
bourgeon_eq_pullin,die_area_um2,70149.8
bourgeon_eq_pullin,excepted_endpoints,504
bourgeon_eq_pullin,exceptions,14
bourgeon_eq_pullin,hold_slack_ns,0.006846
bourgeon_eq_pullin,max_delays_ns,1.111
bourgeon_eq_pullin,period_ns,1.111
bourgeon_eq_pullin,power_mw,148.395
bourgeon_eq_pullin,setup_slack_ns,0.117513
bourgeon_eq_pullin,synth_cells,11961
bourgeon_eq_pullin,timed_endpoints,17830
bourgeon_eq_pullin,wire_length_um,296717
reader,bench_cycles,68961
reader,bench_eq_samples_per_cycle,2
reader,cell_area_um2,2930.27
reader,core_area_um2,6545.84
reader,die_area_um2,7265.04
reader,excepted_endpoints,0
reader,exceptions,2
reader,hold_slack_ns,0.010115
reader,period_ns,1.111
reader,power_mw,31.5495
reader,setup_slack_ns,0.036722
reader,synth_cells,17491
reader,timed_endpoints,10766
reader,wire_length_um,82396.9
reader_1ghz,bench_cycles,68970
reader_1ghz,bench_eq_samples_per_cycle,2
reader_1ghz,cell_area_um2,3021.15
reader_1ghz,core_area_um2,6545.84
reader_1ghz,die_area_um2,7265.04
reader_1ghz,excepted_endpoints,0
reader_1ghz,exceptions,2
reader_1ghz,hold_slack_ns,0.011175
reader_1ghz,period_ns,1
reader_1ghz,power_mw,35.5533
reader_1ghz,setup_slack_ns,0.030048
reader_1ghz,synth_cells,18681
reader_1ghz,timed_endpoints,10766
reader_1ghz,wire_length_um,83742.4
