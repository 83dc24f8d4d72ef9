name,figure,value
fcam,bench_latency_cycles,11
fcam,bench_results_per_cycle,4
fcam,cell_area_um2,5453.74
fcam,core_area_um2,204437
fcam,die_area_um2,206396
fcam,excepted_endpoints,390
fcam,exceptions,9
fcam,hold_slack_ns,0.008837
fcam,max_delays_ns,0.909
fcam,period_ns,0.909
fcam,power_mw,650.159
fcam,setup_slack_ns,0.051057
fcam,synth_cells,17930
fcam,timed_endpoints,54027
fcam,wire_length_um,685500
fcam_tile,bench_latency_cycles,11
fcam_tile,bench_results_per_cycle,4
fcam_tile,cell_area_um2,4240.58
fcam_tile,core_area_um2,27665.6
fcam_tile,die_area_um2,28395
fcam_tile,excepted_endpoints,0
fcam_tile,exceptions,1
fcam_tile,hold_slack_ns,0.004411
fcam_tile,period_ns,0.909
fcam_tile,power_mw,105.361
fcam_tile,setup_slack_ns,0.080267
fcam_tile,synth_cells,22693
fcam_tile,timed_endpoints,36507
fcam_tile,wire_length_um,525482
