name,figure,value
sch_port,bench_line_rate_pct,99.41
sch_port,bench_request_to_grant_cycles,11
sch_port,cell_area_um2,10592.6
sch_port,core_area_um2,16637.1
sch_port,die_area_um2,16933.8
sch_port,excepted_endpoints,424
sch_port,exceptions,18
sch_port,hold_slack_ns,0.00433
sch_port,max_delays_ns,3.95
sch_port,period_ns,1.25
sch_port,power_mw,15.5
sch_port,setup_slack_ns,0.02726
sch_port,synth_cells,65914
sch_port,timed_endpoints,54065
sch_port,wire_length_um,396336
sch_top,bench_line_rate_pct,99.41
sch_top,bench_request_to_grant_cycles,11
sch_top,cell_area_um2,5810.9
sch_top,core_area_um2,223626
sch_top,die_area_um2,232861
sch_top,excepted_endpoints,1324
sch_top,exceptions,16
sch_top,hold_slack_ns,0.004163
sch_top,max_delays_ns,6.75
sch_top,period_ns,1.25
sch_top,power_mw,211.892
sch_top,setup_slack_ns,0.007249
sch_top,synth_cells,29499
sch_top,timed_endpoints,35880
sch_top,wire_length_um,656398
