name,figure,value
pea_cluster,bench_issue_permille,1000
pea_cluster,bench_refill_cycles,256
pea_cluster,cell_area_um2,8347.78
pea_cluster,core_area_um2,21918.5
pea_cluster,die_area_um2,22091.8
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,1
pea_cluster,hold_slack_ns,0.006535
pea_cluster,period_ns,1.25
pea_cluster,power_mw,24.2179
pea_cluster,setup_slack_ns,0.009192
pea_cluster,synth_cells,63413
pea_cluster,timed_endpoints,26391
pea_cluster,wire_length_um,400720
pea_top,bench_issue_permille,1000
pea_top,bench_refill_cycles,256
pea_top,cell_area_um2,4778.67
pea_top,core_area_um2,204758
pea_top,die_area_um2,206269
pea_top,excepted_endpoints,8090
pea_top,exceptions,11
pea_top,hold_slack_ns,0.014812
pea_top,max_delays_ns,1.25
pea_top,period_ns,1.25
pea_top,power_mw,213.715
pea_top,setup_slack_ns,0.012535
pea_top,synth_cells,19443
pea_top,timed_endpoints,23804
pea_top,wire_length_um,925997
