name,figure,value
vence_prd,bench_lanes,4
vence_prd,bench_report_latency_cycles,42131
vence_prd,bench_search_cycles,32768
vence_prd,cell_area_um2,1.10795e+06
vence_prd,core_area_um2,5.04095e+06
vence_prd,die_area_um2,5.23481e+06
vence_prd,die_aspect,2
vence_prd,excepted_endpoints,10114
vence_prd,exceptions,16
vence_prd,hold_slack_ns,0.072463
vence_prd,max_delays_ns,8.695
vence_prd,period_ns,8.695
vence_prd,power_mw,43.644
vence_prd,search_interval_times_lanes,131068
vence_prd,setup_slack_ns,0.107367
vence_prd,synth_cells,48147
vence_prd,timed_endpoints,42617
vence_prd,wire_length_um,4.65358e+06
vence_prd_eco,bench_lanes,4
vence_prd_eco,bench_report_latency_cycles,42131
vence_prd_eco,bench_search_cycles,32768
vence_prd_eco,cell_area_um2,1.12505e+06
vence_prd_eco,core_area_um2,5.04095e+06
vence_prd_eco,die_area_um2,5.23481e+06
vence_prd_eco,die_aspect,2
vence_prd_eco,excepted_endpoints,10090
vence_prd_eco,exceptions,16
vence_prd_eco,hold_slack_ns,0.021117
vence_prd_eco,max_delays_ns,8.695
vence_prd_eco,period_ns,8.695
vence_prd_eco,power_mw,50.1736
vence_prd_eco,search_interval_times_lanes,131068
vence_prd_eco,setup_slack_ns,0.004533
vence_prd_eco,synth_cells,48063
vence_prd_eco,timed_endpoints,42428
vence_prd_eco,wire_length_um,4.63935e+06
