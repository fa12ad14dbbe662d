name,figure,value
dpd_adapter,bench_lanes,2
dpd_adapter,bench_quarter_cycles,2576
dpd_adapter,bench_quarter_train_from_ns,5776
dpd_adapter,bench_quarter_train_to_ns,30485
dpd_adapter,bench_train_from_ns,5566
dpd_adapter,bench_train_to_ns,30839
dpd_adapter,bench_update_cycles,617
dpd_adapter,cell_area_um2,16381.2
dpd_adapter,core_area_um2,33310.6
dpd_adapter,die_area_um2,35006.6
dpd_adapter,excepted_endpoints,1374
dpd_adapter,exceptions,14
dpd_adapter,hold_slack_ns,0.006837
dpd_adapter,max_delays_ns,0.851
dpd_adapter,period_ns,0.851
dpd_adapter,power_mw,142.185
dpd_adapter,setup_slack_ns,0.027042
dpd_adapter,synth_cells,80177
dpd_adapter,timed_endpoints,87449
dpd_adapter,update_cycles_over_bound,-27
dpd_adapter,wire_length_um,629631
dpd_adapter_1175,bench_lanes,2
dpd_adapter_1175,bench_quarter_cycles,2576
dpd_adapter_1175,bench_quarter_train_from_ns,5776
dpd_adapter_1175,bench_quarter_train_to_ns,30485
dpd_adapter_1175,bench_train_from_ns,5566
dpd_adapter_1175,bench_train_to_ns,30839
dpd_adapter_1175,bench_update_cycles,617
dpd_adapter_1175,cell_area_um2,16446.9
dpd_adapter_1175,core_area_um2,33310.6
dpd_adapter_1175,die_area_um2,35006.6
dpd_adapter_1175,excepted_endpoints,1502
dpd_adapter_1175,exceptions,14
dpd_adapter_1175,hold_slack_ns,0.005284
dpd_adapter_1175,max_delays_ns,0.851
dpd_adapter_1175,period_ns,0.851
dpd_adapter_1175,power_mw,142.212
dpd_adapter_1175,setup_slack_ns,0.020742
dpd_adapter_1175,synth_cells,81709
dpd_adapter_1175,timed_endpoints,87799
dpd_adapter_1175,update_cycles_over_bound,-27
dpd_adapter_1175,wire_length_um,623803
dpd_adapter_1250,bench_lanes,2
dpd_adapter_1250,bench_quarter_cycles,2576
dpd_adapter_1250,bench_quarter_train_from_ns,5776
dpd_adapter_1250,bench_quarter_train_to_ns,28999
dpd_adapter_1250,bench_train_from_ns,5566
dpd_adapter_1250,bench_train_to_ns,29320
dpd_adapter_1250,bench_update_cycles,617
dpd_adapter_1250,cell_area_um2,16854.5
dpd_adapter_1250,core_area_um2,33310.6
dpd_adapter_1250,die_area_um2,35006.6
dpd_adapter_1250,excepted_endpoints,1502
dpd_adapter_1250,exceptions,14
dpd_adapter_1250,hold_slack_ns,0.004423
dpd_adapter_1250,max_delays_ns,0.8
dpd_adapter_1250,period_ns,0.8
dpd_adapter_1250,power_mw,147.816
dpd_adapter_1250,setup_slack_ns,0.014701
dpd_adapter_1250,synth_cells,83673
dpd_adapter_1250,timed_endpoints,87791
dpd_adapter_1250,update_cycles_over_bound,-27
dpd_adapter_1250,wire_length_um,628947
dpd_adapter_eco1,bench_lanes,2
dpd_adapter_eco1,bench_quarter_cycles,2576
dpd_adapter_eco1,bench_quarter_train_from_ns,5776
dpd_adapter_eco1,bench_quarter_train_to_ns,30485
dpd_adapter_eco1,bench_train_from_ns,5566
dpd_adapter_eco1,bench_train_to_ns,30839
dpd_adapter_eco1,bench_update_cycles,617
dpd_adapter_eco1,cell_area_um2,16446.5
dpd_adapter_eco1,core_area_um2,33310.6
dpd_adapter_eco1,die_area_um2,35006.6
dpd_adapter_eco1,excepted_endpoints,1502
dpd_adapter_eco1,exceptions,14
dpd_adapter_eco1,hold_slack_ns,0.006837
dpd_adapter_eco1,max_delays_ns,0.851
dpd_adapter_eco1,period_ns,0.851
dpd_adapter_eco1,power_mw,142.202
dpd_adapter_eco1,setup_slack_ns,0.027042
dpd_adapter_eco1,synth_cells,81490
dpd_adapter_eco1,timed_endpoints,87841
dpd_adapter_eco1,update_cycles_over_bound,-27
dpd_adapter_eco1,wire_length_um,639168
dpd_adapter_eco2,bench_lanes,2
dpd_adapter_eco2,bench_quarter_cycles,2576
dpd_adapter_eco2,bench_quarter_train_from_ns,5776
dpd_adapter_eco2,bench_quarter_train_to_ns,30485
dpd_adapter_eco2,bench_train_from_ns,5566
dpd_adapter_eco2,bench_train_to_ns,30839
dpd_adapter_eco2,bench_update_cycles,617
dpd_adapter_eco2,cell_area_um2,16598.7
dpd_adapter_eco2,core_area_um2,33310.6
dpd_adapter_eco2,die_area_um2,35006.6
dpd_adapter_eco2,excepted_endpoints,1502
dpd_adapter_eco2,exceptions,14
dpd_adapter_eco2,hold_slack_ns,0.006065
dpd_adapter_eco2,max_delays_ns,0.851
dpd_adapter_eco2,period_ns,0.851
dpd_adapter_eco2,power_mw,142.261
dpd_adapter_eco2,setup_slack_ns,0.027312
dpd_adapter_eco2,synth_cells,80506
dpd_adapter_eco2,timed_endpoints,87849
dpd_adapter_eco2,update_cycles_over_bound,-27
dpd_adapter_eco2,wire_length_um,641067
dpd_adapter_spare,bench_lanes,2
dpd_adapter_spare,bench_quarter_cycles,2576
dpd_adapter_spare,bench_quarter_train_from_ns,5776
dpd_adapter_spare,bench_quarter_train_to_ns,30485
dpd_adapter_spare,bench_train_from_ns,5566
dpd_adapter_spare,bench_train_to_ns,30839
dpd_adapter_spare,bench_update_cycles,617
dpd_adapter_spare,cell_area_um2,16598.7
dpd_adapter_spare,core_area_um2,33310.6
dpd_adapter_spare,die_area_um2,35006.6
dpd_adapter_spare,excepted_endpoints,1502
dpd_adapter_spare,exceptions,14
dpd_adapter_spare,hold_slack_ns,0.006065
dpd_adapter_spare,max_delays_ns,0.851
dpd_adapter_spare,period_ns,0.851
dpd_adapter_spare,power_mw,142.261
dpd_adapter_spare,setup_slack_ns,0.027542
dpd_adapter_spare,synth_cells,81490
dpd_adapter_spare,timed_endpoints,87841
dpd_adapter_spare,update_cycles_over_bound,-27
dpd_adapter_spare,wire_length_um,640622
