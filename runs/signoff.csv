name,figure,value
fcam-a0,bench_latency_cycles,11
fcam-a0,bench_results_per_cycle,4
fcam-a0,cell_area_um2,4996.48
fcam-a0,core_area_um2,204437
fcam-a0,die_area_um2,206396
fcam-a0,excepted_endpoints,408
fcam-a0,exceptions,10
fcam-a0,hold_slack_ns,0.005807
fcam-a0,max_delays_ns,1.454
fcam-a0,period_ns,0.909
fcam-a0,power_mw,650.434
fcam-a0,setup_slack_ns,0.027237
fcam-a0,synth_cells,18024
fcam-a0,timed_endpoints,69785
fcam-a0,wire_length_um,707485
fcam-b1,bench_latency_cycles,11
fcam-b1,bench_results_per_cycle,4
fcam-b1,cell_area_um2,4996.48
fcam-b1,core_area_um2,204437
fcam-b1,die_area_um2,206396
fcam-b1,excepted_endpoints,408
fcam-b1,exceptions,10
fcam-b1,hold_slack_ns,0.005807
fcam-b1,max_delays_ns,1.454
fcam-b1,period_ns,0.909
fcam-b1,power_mw,651.231
fcam-b1,setup_slack_ns,0.027755
fcam-b1,synth_cells,18048
fcam-b1,timed_endpoints,69785
fcam-b1,wire_length_um,707564
fcam8-a0,bench_latency_cycles,11
fcam8-a0,bench_results_per_cycle,4
fcam8-a0,cell_area_um2,6831.4
fcam8-a0,core_area_um2,272138
fcam8-a0,die_area_um2,274428
fcam8-a0,excepted_endpoints,414
fcam8-a0,exceptions,10
fcam8-a0,hold_slack_ns,0.007437
fcam8-a0,max_delays_ns,1.454
fcam8-a0,period_ns,0.909
fcam8-a0,power_mw,866.121
fcam8-a0,setup_slack_ns,0.019585
fcam8-a0,synth_cells,21585
fcam8-a0,timed_endpoints,83528
fcam8-a0,wire_length_um,996801
fcam8-b1,bench_latency_cycles,11
fcam8-b1,bench_results_per_cycle,4
fcam8-b1,cell_area_um2,6831.4
fcam8-b1,core_area_um2,272138
fcam8-b1,die_area_um2,274428
fcam8-b1,excepted_endpoints,414
fcam8-b1,exceptions,10
fcam8-b1,hold_slack_ns,0.007437
fcam8-b1,max_delays_ns,1.454
fcam8-b1,period_ns,0.909
fcam8-b1,power_mw,867.414
fcam8-b1,setup_slack_ns,0.01958
fcam8-b1,synth_cells,21585
fcam8-b1,timed_endpoints,83528
fcam8-b1,wire_length_um,996914
fcam_1200-a0,bench_latency_cycles,11
fcam_1200-a0,bench_results_per_cycle,4
fcam_1200-a0,cell_area_um2,5195.36
fcam_1200-a0,core_area_um2,204437
fcam_1200-a0,die_area_um2,206396
fcam_1200-a0,excepted_endpoints,417
fcam_1200-a0,exceptions,11
fcam_1200-a0,hold_slack_ns,0.005422
fcam_1200-a0,max_delays_ns,1.333
fcam_1200-a0,period_ns,0.833
fcam_1200-a0,power_mw,718.693
fcam_1200-a0,setup_slack_ns,0.010623
fcam_1200-a0,synth_cells,18274
fcam_1200-a0,timed_endpoints,69776
fcam_1200-a0,wire_length_um,824637
fcam_1200-b1,bench_latency_cycles,11
fcam_1200-b1,bench_results_per_cycle,4
fcam_1200-b1,cell_area_um2,5195.36
fcam_1200-b1,core_area_um2,204437
fcam_1200-b1,die_area_um2,206396
fcam_1200-b1,excepted_endpoints,417
fcam_1200-b1,exceptions,11
fcam_1200-b1,hold_slack_ns,0.005384
fcam_1200-b1,max_delays_ns,1.333
fcam_1200-b1,period_ns,0.833
fcam_1200-b1,power_mw,712.028
fcam_1200-b1,setup_slack_ns,0.01249
fcam_1200-b1,synth_cells,18298
fcam_1200-b1,timed_endpoints,69776
fcam_1200-b1,wire_length_um,824781
fcam_tile-a0,bench_latency_cycles,11
fcam_tile-a0,bench_results_per_cycle,4
fcam_tile-a0,cell_area_um2,4041.71
fcam_tile-a0,core_area_um2,27665.6
fcam_tile-a0,die_area_um2,28395
fcam_tile-a0,excepted_endpoints,0
fcam_tile-a0,exceptions,1
fcam_tile-a0,hold_slack_ns,0.006714
fcam_tile-a0,period_ns,0.909
fcam_tile-a0,power_mw,105.394
fcam_tile-a0,setup_slack_ns,0.043424
fcam_tile-a0,synth_cells,22693
fcam_tile-a0,timed_endpoints,46387
fcam_tile-a0,wire_length_um,526492
fcam_tile-b1,bench_latency_cycles,11
fcam_tile-b1,bench_results_per_cycle,4
fcam_tile-b1,cell_area_um2,4041.71
fcam_tile-b1,core_area_um2,27665.6
fcam_tile-b1,die_area_um2,28395
fcam_tile-b1,excepted_endpoints,0
fcam_tile-b1,exceptions,1
fcam_tile-b1,hold_slack_ns,0.006714
fcam_tile-b1,period_ns,0.909
fcam_tile-b1,power_mw,105.48
fcam_tile-b1,setup_slack_ns,0.043433
fcam_tile-b1,synth_cells,22660
fcam_tile-b1,timed_endpoints,46390
fcam_tile-b1,wire_length_um,526740
fcam_tile_1200-a0,bench_latency_cycles,11
fcam_tile_1200-a0,bench_results_per_cycle,4
fcam_tile_1200-a0,cell_area_um2,4098.58
fcam_tile_1200-a0,core_area_um2,27665.6
fcam_tile_1200-a0,die_area_um2,28395
fcam_tile_1200-a0,excepted_endpoints,0
fcam_tile_1200-a0,exceptions,1
fcam_tile_1200-a0,hold_slack_ns,0.00973
fcam_tile_1200-a0,period_ns,0.833
fcam_tile_1200-a0,power_mw,116.198
fcam_tile_1200-a0,setup_slack_ns,0.054643
fcam_tile_1200-a0,synth_cells,22666
fcam_tile_1200-a0,timed_endpoints,46387
fcam_tile_1200-a0,wire_length_um,513182
fcam_tile_1200-b1,bench_latency_cycles,11
fcam_tile_1200-b1,bench_results_per_cycle,4
fcam_tile_1200-b1,cell_area_um2,4098.58
fcam_tile_1200-b1,core_area_um2,27665.6
fcam_tile_1200-b1,die_area_um2,28395
fcam_tile_1200-b1,excepted_endpoints,0
fcam_tile_1200-b1,exceptions,1
fcam_tile_1200-b1,hold_slack_ns,0.007636
fcam_tile_1200-b1,period_ns,0.833
fcam_tile_1200-b1,power_mw,115.168
fcam_tile_1200-b1,setup_slack_ns,0.054656
fcam_tile_1200-b1,synth_cells,22625
fcam_tile_1200-b1,timed_endpoints,46390
fcam_tile_1200-b1,wire_length_um,513435
