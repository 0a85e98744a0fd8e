name,figure,value
bourgeon_eq,bench_cycles,68961
bourgeon_eq,bench_eq_samples_per_cycle,2
bourgeon_eq,cell_area_um2,3052.35
bourgeon_eq,core_area_um2,67783.1
bourgeon_eq,die_area_um2,70149.8
bourgeon_eq,excepted_endpoints,504
bourgeon_eq,exceptions,14
bourgeon_eq,hold_slack_ns,0.009559
bourgeon_eq,max_delays_ns,1.111
bourgeon_eq,period_ns,1.111
bourgeon_eq,power_mw,148.709
bourgeon_eq,setup_slack_ns,0.073689
bourgeon_eq,synth_cells,11701
bourgeon_eq,timed_endpoints,17750
bourgeon_eq,wire_length_um,300249
reader,bench_cycles,68961
reader,bench_eq_samples_per_cycle,2
reader,cell_area_um2,2952.03
reader,core_area_um2,7200.42
reader,die_area_um2,7956.95
reader,excepted_endpoints,0
reader,exceptions,2
reader,hold_slack_ns,0.011206
reader,period_ns,1.111
reader,power_mw,31.6683
reader,setup_slack_ns,0.023031
reader,synth_cells,17679
reader,timed_endpoints,10766
reader,wire_length_um,83830.9
