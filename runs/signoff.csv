name,figure,value
cru_tile,bench_credit_updates_per_port_cycle,1
cru_tile,bench_decision_latency_cycles,3
cru_tile,bench_decisions_per_port_cycle,1
cru_tile,cell_area_um2,3823.27
cru_tile,core_area_um2,7527.04
cru_tile,die_area_um2,7914.64
cru_tile,excepted_endpoints,4380
cru_tile,exceptions,6
cru_tile,hold_slack_ns,0.010029
cru_tile,max_delays_ns,1
cru_tile,period_ns,1
cru_tile,power_mw,8.91286
cru_tile,setup_slack_ns,0.013403
cru_tile,synth_cells,24035
cru_tile,timed_endpoints,19197
cru_tile,wire_length_um,208592
cru_tile_eco1,bench_credit_updates_per_port_cycle,1
cru_tile_eco1,bench_decision_latency_cycles,3
cru_tile_eco1,bench_decisions_per_port_cycle,1
cru_tile_eco1,cell_area_um2,3824.09
cru_tile_eco1,core_area_um2,7527.04
cru_tile_eco1,die_area_um2,7914.64
cru_tile_eco1,excepted_endpoints,4380
cru_tile_eco1,exceptions,6
cru_tile_eco1,hold_slack_ns,0.010029
cru_tile_eco1,max_delays_ns,1
cru_tile_eco1,period_ns,1
cru_tile_eco1,power_mw,8.91151
cru_tile_eco1,setup_slack_ns,0.013563
cru_tile_eco1,synth_cells,24101
cru_tile_eco1,timed_endpoints,19197
cru_tile_eco1,wire_length_um,209190
cru_tile_spare,bench_credit_updates_per_port_cycle,1
cru_tile_spare,bench_decision_latency_cycles,3
cru_tile_spare,bench_decisions_per_port_cycle,1
cru_tile_spare,cell_area_um2,3866.7
cru_tile_spare,core_area_um2,7527.04
cru_tile_spare,die_area_um2,7914.64
cru_tile_spare,excepted_endpoints,4380
cru_tile_spare,exceptions,6
cru_tile_spare,hold_slack_ns,0.010029
cru_tile_spare,max_delays_ns,1
cru_tile_spare,period_ns,1
cru_tile_spare,power_mw,8.90329
cru_tile_spare,setup_slack_ns,0.013516
cru_tile_spare,synth_cells,24101
cru_tile_spare,timed_endpoints,19197
cru_tile_spare,wire_length_um,209356
cru_top,bench_congestion_latency_cycles,6
cru_top,bench_credit_updates_per_port_cycle,1
cru_top,bench_decision_latency_cycles,4
cru_top,bench_decisions_per_port_cycle,1
cru_top,cell_area_um2,2850.42
cru_top,core_area_um2,147076
cru_top,die_area_um2,147939
cru_top,excepted_endpoints,836
cru_top,exceptions,14
cru_top,hold_slack_ns,0.010971
cru_top,max_delays_ns,15.951
cru_top,period_ns,1
cru_top,power_mw,76.9266
cru_top,setup_slack_ns,0.021515
cru_top,synth_cells,4254
cru_top,timed_endpoints,27306
cru_top,wire_length_um,629313
cru_top_eco1,bench_congestion_latency_cycles,6
cru_top_eco1,bench_credit_updates_per_port_cycle,1
cru_top_eco1,bench_decision_latency_cycles,4
cru_top_eco1,bench_decisions_per_port_cycle,1
cru_top_eco1,cell_area_um2,2850.42
cru_top_eco1,core_area_um2,147076
cru_top_eco1,die_area_um2,147939
cru_top_eco1,excepted_endpoints,836
cru_top_eco1,exceptions,14
cru_top_eco1,hold_slack_ns,0.010951
cru_top_eco1,max_delays_ns,15.951
cru_top_eco1,period_ns,1
cru_top_eco1,power_mw,76.916
cru_top_eco1,setup_slack_ns,0.021534
cru_top_eco1,synth_cells,4254
cru_top_eco1,timed_endpoints,27306
cru_top_eco1,wire_length_um,629313
cru_top_spare,bench_congestion_latency_cycles,6
cru_top_spare,bench_credit_updates_per_port_cycle,1
cru_top_spare,bench_decision_latency_cycles,4
cru_top_spare,bench_decisions_per_port_cycle,1
cru_top_spare,cell_area_um2,2930.55
cru_top_spare,core_area_um2,147076
cru_top_spare,die_area_um2,147939
cru_top_spare,excepted_endpoints,656
cru_top_spare,exceptions,20
cru_top_spare,hold_slack_ns,0.009463
cru_top_spare,max_delays_ns,15.9483
cru_top_spare,period_ns,1
cru_top_spare,power_mw,77.1962
cru_top_spare,setup_slack_ns,0.030758
cru_top_spare,synth_cells,4282
cru_top_spare,timed_endpoints,27312
cru_top_spare,wire_length_um,629406
