name,figure,value
dtlb,bench_mtlb_hit_latency,7
dtlb,bench_mtlb_lookups_per_cycle,1
dtlb,bench_utlb_hit_latency,3
dtlb,bench_utlb_xlat_per_cycle,2
dtlb,bench_walks_in_flight,8
dtlb,cell_area_um2,7907.57
dtlb,core_area_um2,26901.8
dtlb,die_area_um2,27634.8
dtlb,excepted_endpoints,316
dtlb,exceptions,15
dtlb,hold_slack_ns,0.009996
dtlb,max_delays_ns,1
dtlb,period_ns,1.111
dtlb,power_mw,52.7775
dtlb,setup_slack_ns,0.086278
dtlb,synth_cells,41935
dtlb,timed_endpoints,39142
dtlb,wire_length_um,617191
dtlb-1ghz,bench_mtlb_hit_latency,7
dtlb-1ghz,bench_mtlb_lookups_per_cycle,1
dtlb-1ghz,bench_utlb_hit_latency,3
dtlb-1ghz,bench_utlb_xlat_per_cycle,2
dtlb-1ghz,bench_walks_in_flight,8
dtlb-1ghz,cell_area_um2,8838.57
dtlb-1ghz,core_area_um2,26901.8
dtlb-1ghz,die_area_um2,27634.8
dtlb-1ghz,excepted_endpoints,318
dtlb-1ghz,exceptions,15
dtlb-1ghz,hold_slack_ns,0.009913
dtlb-1ghz,max_delays_ns,1
dtlb-1ghz,period_ns,1
dtlb-1ghz,power_mw,55.6941
dtlb-1ghz,setup_slack_ns,0.022945
dtlb-1ghz,synth_cells,46411
dtlb-1ghz,timed_endpoints,40009
dtlb-1ghz,wire_length_um,704561
dtlb-1ghz-eco,bench_mtlb_hit_latency,7
dtlb-1ghz-eco,bench_mtlb_lookups_per_cycle,1
dtlb-1ghz-eco,bench_utlb_hit_latency,3
dtlb-1ghz-eco,bench_utlb_xlat_per_cycle,2
dtlb-1ghz-eco,bench_walks_in_flight,8
dtlb-1ghz-eco,cell_area_um2,8899.46
dtlb-1ghz-eco,core_area_um2,26901.8
dtlb-1ghz-eco,die_area_um2,27634.8
dtlb-1ghz-eco,excepted_endpoints,318
dtlb-1ghz-eco,exceptions,15
dtlb-1ghz-eco,hold_slack_ns,0.009913
dtlb-1ghz-eco,max_delays_ns,1
dtlb-1ghz-eco,period_ns,1
dtlb-1ghz-eco,power_mw,55.7524
dtlb-1ghz-eco,setup_slack_ns,0.026568
dtlb-1ghz-eco,synth_cells,46264
dtlb-1ghz-eco,timed_endpoints,40030
dtlb-1ghz-eco,wire_length_um,706033
dtlb-1ghz-spares,bench_mtlb_hit_latency,7
dtlb-1ghz-spares,bench_mtlb_lookups_per_cycle,1
dtlb-1ghz-spares,bench_utlb_hit_latency,3
dtlb-1ghz-spares,bench_utlb_xlat_per_cycle,2
dtlb-1ghz-spares,bench_walks_in_flight,8
dtlb-1ghz-spares,cell_area_um2,8899.46
dtlb-1ghz-spares,core_area_um2,26901.8
dtlb-1ghz-spares,die_area_um2,27634.8
dtlb-1ghz-spares,excepted_endpoints,318
dtlb-1ghz-spares,exceptions,15
dtlb-1ghz-spares,hold_slack_ns,0.009913
dtlb-1ghz-spares,max_delays_ns,1
dtlb-1ghz-spares,period_ns,1
dtlb-1ghz-spares,power_mw,55.7515
dtlb-1ghz-spares,setup_slack_ns,0.026526
dtlb-1ghz-spares,synth_cells,46411
dtlb-1ghz-spares,timed_endpoints,40009
dtlb-1ghz-spares,wire_length_um,705173
dtlb-final,bench_mtlb_hit_latency,7
dtlb-final,bench_mtlb_lookups_per_cycle,1
dtlb-final,bench_utlb_hit_latency,3
dtlb-final,bench_utlb_xlat_per_cycle,2
dtlb-final,bench_walks_in_flight,8
dtlb-final,cell_area_um2,8553.23
dtlb-final,core_area_um2,26901.8
dtlb-final,die_area_um2,27634.8
dtlb-final,excepted_endpoints,316
dtlb-final,exceptions,15
dtlb-final,hold_slack_ns,0.006949
dtlb-final,max_delays_ns,1
dtlb-final,period_ns,1.111
dtlb-final,power_mw,52.9715
dtlb-final,setup_slack_ns,0.073655
dtlb-final,synth_cells,46633
dtlb-final,timed_endpoints,40008
dtlb-final,wire_length_um,659286
