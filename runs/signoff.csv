name,figure,value
pea_cluster,bench_issue_permille,1000
pea_cluster,bench_refill_cycles,256
pea_cluster,cell_area_um2,8342.3
pea_cluster,core_area_um2,21933.2
pea_cluster,die_area_um2,22106.6
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,1
pea_cluster,hold_slack_ns,0.011782
pea_cluster,period_ns,1.25
pea_cluster,power_mw,24.2304
pea_cluster,setup_slack_ns,0.006954
pea_cluster,synth_cells,63096
pea_cluster,timed_endpoints,26391
pea_cluster,wire_length_um,402865
pea_top,bench_issue_permille,1000
pea_top,bench_refill_cycles,256
pea_top,cell_area_um2,4625.39
pea_top,core_area_um2,204882
pea_top,die_area_um2,206394
pea_top,excepted_endpoints,8010
pea_top,exceptions,11
pea_top,hold_slack_ns,0.007097
pea_top,max_delays_ns,1.25
pea_top,period_ns,1.25
pea_top,power_mw,213.602
pea_top,setup_slack_ns,0.026426
pea_top,synth_cells,19166
pea_top,timed_endpoints,23604
pea_top,wire_length_um,903397
