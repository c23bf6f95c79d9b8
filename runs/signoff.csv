name,figure,value
lvp,bench_cvu_searches_per_cycle,5
lvp,bench_lookup_latency_max,7
lvp,bench_lookup_latency_min,7
lvp,bench_predictions_per_cycle,3
lvp,bench_sustained_from_ns,701
lvp,bench_sustained_to_ns,1669.8
lvp,cell_area_um2,8420.11
lvp,core_area_um2,32843.7
lvp,die_area_um2,34451.5
lvp,excepted_endpoints,1328
lvp,exceptions,10
lvp,hold_slack_ns,0.009345
lvp,lookup_latency_spread,0
lvp,max_delays_ns,1.111
lvp,period_ns,1.111
lvp,power_mw,35.0551
lvp,setup_slack_ns,0.115078
lvp,synth_cells,45299
lvp,timed_endpoints,45616
lvp,wire_length_um,596794
lvp_1g,bench_cvu_searches_per_cycle,5
lvp_1g,bench_lookup_latency_max,7
lvp_1g,bench_lookup_latency_min,7
lvp_1g,bench_predictions_per_cycle,3
lvp_1g,bench_reset_write_completion_max_pclk,5
lvp_1g,bench_sustained_from_ns,634
lvp_1g,bench_sustained_to_ns,1506
lvp_1g,cell_area_um2,8711.23
lvp_1g,core_area_um2,32843.7
lvp_1g,die_area_um2,34451.5
lvp_1g,excepted_endpoints,1336
lvp_1g,exceptions,10
lvp_1g,hold_slack_ns,0.007746
lvp_1g,lookup_latency_spread,0
lvp_1g,max_delays_ns,1
lvp_1g,period_ns,1
lvp_1g,power_mw,38.2731
lvp_1g,setup_slack_ns,0.091907
lvp_1g,synth_cells,45659
lvp_1g,timed_endpoints,45684
lvp_1g,wire_length_um,594863
lvp_900,bench_cvu_searches_per_cycle,5
lvp_900,bench_lookup_latency_max,7
lvp_900,bench_lookup_latency_min,7
lvp_900,bench_predictions_per_cycle,3
lvp_900,bench_reset_write_completion_max_pclk,5
lvp_900,bench_sustained_from_ns,701
lvp_900,bench_sustained_to_ns,1669.8
lvp_900,cell_area_um2,8711.23
lvp_900,core_area_um2,32843.7
lvp_900,die_area_um2,34451.5
lvp_900,excepted_endpoints,1336
lvp_900,exceptions,10
lvp_900,hold_slack_ns,0.007746
lvp_900,lookup_latency_spread,0
lvp_900,max_delays_ns,1.111
lvp_900,period_ns,1.111
lvp_900,power_mw,35.2367
lvp_900,setup_slack_ns,0.202907
lvp_900,synth_cells,45659
lvp_900,timed_endpoints,45684
lvp_900,wire_length_um,594863
lvp_eco,bench_cvu_searches_per_cycle,5
lvp_eco,bench_lookup_latency_max,7
lvp_eco,bench_lookup_latency_min,7
lvp_eco,bench_predictions_per_cycle,3
lvp_eco,bench_sustained_from_ns,701
lvp_eco,bench_sustained_to_ns,1669.8
lvp_eco,cell_area_um2,8422.3
lvp_eco,core_area_um2,32843.7
lvp_eco,die_area_um2,34451.5
lvp_eco,excepted_endpoints,1332
lvp_eco,exceptions,10
lvp_eco,hold_slack_ns,0.008989
lvp_eco,lookup_latency_spread,0
lvp_eco,max_delays_ns,1.111
lvp_eco,period_ns,1.111
lvp_eco,power_mw,35.057
lvp_eco,setup_slack_ns,0.115079
lvp_eco,synth_cells,45433
lvp_eco,timed_endpoints,45628
lvp_eco,wire_length_um,597007
lvp_freeze,bench_cvu_searches_per_cycle,5
lvp_freeze,bench_lookup_latency_max,7
lvp_freeze,bench_lookup_latency_min,7
lvp_freeze,bench_predictions_per_cycle,3
lvp_freeze,bench_sustained_from_ns,701
lvp_freeze,bench_sustained_to_ns,1669.8
lvp_freeze,cell_area_um2,8559.71
lvp_freeze,core_area_um2,32843.7
lvp_freeze,die_area_um2,34451.5
lvp_freeze,excepted_endpoints,1376
lvp_freeze,exceptions,10
lvp_freeze,hold_slack_ns,0.007165
lvp_freeze,lookup_latency_spread,0
lvp_freeze,max_delays_ns,1.111
lvp_freeze,period_ns,1.111
lvp_freeze,power_mw,35.3083
lvp_freeze,setup_slack_ns,0.105792
lvp_freeze,synth_cells,45344
lvp_freeze,timed_endpoints,45684
lvp_freeze,wire_length_um,599951
lvp_spare,bench_cvu_searches_per_cycle,5
lvp_spare,bench_lookup_latency_max,7
lvp_spare,bench_lookup_latency_min,7
lvp_spare,bench_predictions_per_cycle,3
lvp_spare,bench_sustained_from_ns,701
lvp_spare,bench_sustained_to_ns,1669.8
lvp_spare,cell_area_um2,8559.71
lvp_spare,core_area_um2,32843.7
lvp_spare,die_area_um2,34451.5
lvp_spare,excepted_endpoints,1332
lvp_spare,exceptions,10
lvp_spare,hold_slack_ns,0.007305
lvp_spare,lookup_latency_spread,0
lvp_spare,max_delays_ns,1.111
lvp_spare,period_ns,1.111
lvp_spare,power_mw,35.3071
lvp_spare,setup_slack_ns,0.115149
lvp_spare,synth_cells,45433
lvp_spare,timed_endpoints,45628
lvp_spare,wire_length_um,598398
