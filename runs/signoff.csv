name,figure,value
genk_strip,bench_assignments,1594
genk_strip,bench_assignments_per_cycle,0.778
genk_strip,bench_conversion_interval_cycles,20
genk_strip,bench_cycles,2391
genk_strip,bench_event_latency_cycles,5
genk_strip,bench_events_per_cycle,4
genk_strip,bench_mean_conversion_interval_cycles,20.93
genk_strip,cell_area_um2,1943.98
genk_strip,core_area_um2,8195.71
genk_strip,die_area_um2,8398.08
genk_strip,excepted_endpoints,0
genk_strip,exceptions,3
genk_strip,hold_slack_ns,0.008565
genk_strip,period_ns,1.111
genk_strip,power_mw,43.5538
genk_strip,setup_slack_ns,0.083765
genk_strip,synth_cells,10177
genk_strip,timed_endpoints,12859
genk_strip,wire_length_um,125535
genk_strip_1ghz,bench_assignments,1594
genk_strip_1ghz,bench_assignments_per_cycle,0.778
genk_strip_1ghz,bench_conversion_interval_cycles,20
genk_strip_1ghz,bench_cycles,2391
genk_strip_1ghz,bench_event_latency_cycles,5
genk_strip_1ghz,bench_events_per_cycle,4
genk_strip_1ghz,bench_mean_conversion_interval_cycles,20.93
genk_strip_1ghz,cell_area_um2,1977.15
genk_strip_1ghz,core_area_um2,8195.71
genk_strip_1ghz,die_area_um2,8398.08
genk_strip_1ghz,excepted_endpoints,0
genk_strip_1ghz,exceptions,3
genk_strip_1ghz,hold_slack_ns,0.007708
genk_strip_1ghz,period_ns,1
genk_strip_1ghz,power_mw,47.2057
genk_strip_1ghz,setup_slack_ns,0.052485
genk_strip_1ghz,synth_cells,10336
genk_strip_1ghz,timed_endpoints,12859
genk_strip_1ghz,wire_length_um,124420
genk_strip_eco,bench_assignments,1594
genk_strip_eco,bench_assignments_per_cycle,0.778
genk_strip_eco,bench_conversion_interval_cycles,20
genk_strip_eco,bench_cycles,2391
genk_strip_eco,bench_event_latency_cycles,5
genk_strip_eco,bench_events_per_cycle,4
genk_strip_eco,bench_mean_conversion_interval_cycles,20.93
genk_strip_eco,cell_area_um2,1943.98
genk_strip_eco,core_area_um2,8195.71
genk_strip_eco,die_area_um2,8398.08
genk_strip_eco,excepted_endpoints,0
genk_strip_eco,exceptions,3
genk_strip_eco,hold_slack_ns,0.008565
genk_strip_eco,period_ns,1.111
genk_strip_eco,power_mw,43.5538
genk_strip_eco,setup_slack_ns,0.083765
genk_strip_eco,synth_cells,10177
genk_strip_eco,timed_endpoints,12859
genk_strip_eco,wire_length_um,125535
genk_strip_meco,bench_assignments,1594
genk_strip_meco,bench_assignments_per_cycle,0.778
genk_strip_meco,bench_conversion_interval_cycles,20
genk_strip_meco,bench_cycles,2391
genk_strip_meco,bench_event_latency_cycles,5
genk_strip_meco,bench_events_per_cycle,4
genk_strip_meco,bench_mean_conversion_interval_cycles,20.93
genk_strip_meco,cell_area_um2,1943.98
genk_strip_meco,core_area_um2,8195.71
genk_strip_meco,die_area_um2,8398.08
genk_strip_meco,excepted_endpoints,0
genk_strip_meco,exceptions,3
genk_strip_meco,hold_slack_ns,0.008571
genk_strip_meco,period_ns,1.111
genk_strip_meco,power_mw,43.5596
genk_strip_meco,setup_slack_ns,0.083765
genk_strip_meco,synth_cells,10194
genk_strip_meco,timed_endpoints,12859
genk_strip_meco,wire_length_um,125917
genk_tds,bench_ambient_to_fire_cycles,22
genk_tds,bench_conversion_interval_cycles,20
genk_tds,bench_event_latency_cycles,5
genk_tds,bench_events_per_cycle,4
genk_tds,cell_area_um2,4186.38
genk_tds,core_area_um2,111044
genk_tds,die_area_um2,112490
genk_tds,excepted_endpoints,172
genk_tds,exceptions,12
genk_tds,hold_slack_ns,0.009336
genk_tds,max_delays_ns,1.111
genk_tds,period_ns,1.111
genk_tds,power_mw,350.112
genk_tds,setup_slack_ns,0.111837
genk_tds,synth_cells,16661
genk_tds,timed_endpoints,29107
genk_tds,wire_length_um,411487
genk_tds_1ghz,bench_ambient_to_fire_cycles,22
genk_tds_1ghz,bench_conversion_interval_cycles,20
genk_tds_1ghz,bench_event_latency_cycles,5
genk_tds_1ghz,bench_events_per_cycle,4
genk_tds_1ghz,cell_area_um2,4167.68
genk_tds_1ghz,core_area_um2,111044
genk_tds_1ghz,die_area_um2,112490
genk_tds_1ghz,excepted_endpoints,172
genk_tds_1ghz,exceptions,12
genk_tds_1ghz,hold_slack_ns,0.008166
genk_tds_1ghz,max_delays_ns,1
genk_tds_1ghz,period_ns,1
genk_tds_1ghz,power_mw,379.407
genk_tds_1ghz,setup_slack_ns,0.05683
genk_tds_1ghz,synth_cells,17121
genk_tds_1ghz,timed_endpoints,29107
genk_tds_1ghz,wire_length_um,420256
genk_tds_eco,bench_ambient_to_fire_cycles,22
genk_tds_eco,bench_conversion_interval_cycles,20
genk_tds_eco,bench_event_latency_cycles,5
genk_tds_eco,bench_events_per_cycle,4
genk_tds_eco,cell_area_um2,4195.72
genk_tds_eco,core_area_um2,111044
genk_tds_eco,die_area_um2,112490
genk_tds_eco,excepted_endpoints,172
genk_tds_eco,exceptions,12
genk_tds_eco,hold_slack_ns,0.008735
genk_tds_eco,max_delays_ns,1.111
genk_tds_eco,period_ns,1.111
genk_tds_eco,power_mw,350.113
genk_tds_eco,setup_slack_ns,0.111837
genk_tds_eco,synth_cells,16661
genk_tds_eco,timed_endpoints,29107
genk_tds_eco,wire_length_um,421738
genk_tds_meco,bench_ambient_to_fire_cycles,22
genk_tds_meco,bench_conversion_interval_cycles,20
genk_tds_meco,bench_event_latency_cycles,5
genk_tds_meco,bench_events_per_cycle,4
genk_tds_meco,cell_area_um2,4195.72
genk_tds_meco,core_area_um2,111044
genk_tds_meco,die_area_um2,112490
genk_tds_meco,excepted_endpoints,172
genk_tds_meco,exceptions,12
genk_tds_meco,hold_slack_ns,0.008952
genk_tds_meco,max_delays_ns,1.111
genk_tds_meco,period_ns,1.111
genk_tds_meco,power_mw,350.16
genk_tds_meco,setup_slack_ns,0.111837
genk_tds_meco,synth_cells,16667
genk_tds_meco,timed_endpoints,29107
genk_tds_meco,wire_length_um,421787
