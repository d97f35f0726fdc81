name,figure,value
pea_cluster,bench_issue_permille,1000
pea_cluster,bench_refill_cycles,256
pea_cluster,cell_area_um2,8412.09
pea_cluster,core_area_um2,22036.5
pea_cluster,die_area_um2,22210.7
pea_cluster,excepted_endpoints,0
pea_cluster,exceptions,1
pea_cluster,hold_slack_ns,0.012152
pea_cluster,period_ns,1.25
pea_cluster,power_mw,24.1923
pea_cluster,setup_slack_ns,0.013612
pea_cluster,synth_cells,64675
pea_cluster,timed_endpoints,26391
pea_cluster,wire_length_um,404051
pea_top,bench_issue_permille,1000
pea_top,bench_refill_cycles,256
pea_top,cell_area_um2,4503.21
pea_top,core_area_um2,205751
pea_top,die_area_um2,207269
pea_top,excepted_endpoints,7962
pea_top,exceptions,11
pea_top,hold_slack_ns,0.010901
pea_top,max_delays_ns,1.25
pea_top,period_ns,1.25
pea_top,power_mw,212.932
pea_top,setup_slack_ns,0.036738
pea_top,synth_cells,18517
pea_top,timed_endpoints,23484
pea_top,wire_length_um,875288
