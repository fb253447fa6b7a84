name,figure,value
prq,bench_idle_end_ns,10759
prq,bench_idle_start_ns,8535
prq,bench_issue_latency_cycles,10
prq,bench_requests_per_cycle,0.9989
prq,bench_responses_per_cycle,0.5061
prq,cell_area_um2,9392.06
prq,core_area_um2,32199.8
prq,die_area_um2,32254
prq,excepted_endpoints,1292
prq,exceptions,14
prq,hold_slack_ns,0.007652
prq,max_delays_ns,1.111
prq,period_ns,1.111
prq,power_mw,128.166
prq,setup_slack_ns,0.067168
prq,synth_cells,44533
prq,timed_endpoints,63688
prq,wire_length_um,561436
prq_1ghz,bench_idle_end_ns,10055
prq_1ghz,bench_idle_start_ns,8055
prq_1ghz,bench_issue_latency_cycles,10
prq_1ghz,bench_requests_per_cycle,0.9989
prq_1ghz,bench_responses_per_cycle,0.5061
prq_1ghz,cell_area_um2,9456.84
prq_1ghz,core_area_um2,32199.8
prq_1ghz,die_area_um2,32254
prq_1ghz,excepted_endpoints,1292
prq_1ghz,exceptions,14
prq_1ghz,hold_slack_ns,0.007614
prq_1ghz,max_delays_ns,1
prq_1ghz,period_ns,1
prq_1ghz,power_mw,139.598
prq_1ghz,setup_slack_ns,0.030491
prq_1ghz,synth_cells,44519
prq_1ghz,timed_endpoints,63698
prq_1ghz,wire_length_um,589578
prq_8bank,bench_idle_end_ns,10759
prq_8bank,bench_idle_start_ns,8535
prq_8bank,bench_issue_latency_cycles,10
prq_8bank,bench_requests_per_cycle,0.9989
prq_8bank,bench_responses_per_cycle,0.5203
prq_8bank,cell_area_um2,7584.76
prq_8bank,core_area_um2,27014.8
prq_8bank,die_area_um2,27064.4
prq_8bank,excepted_endpoints,1292
prq_8bank,exceptions,14
prq_8bank,hold_slack_ns,0.00971
prq_8bank,max_delays_ns,1.111
prq_8bank,period_ns,1.111
prq_8bank,power_mw,96.2849
prq_8bank,setup_slack_ns,0.04269
prq_8bank,synth_cells,35717
prq_8bank,timed_endpoints,51840
prq_8bank,wire_length_um,458581
prq_8bank_final,bench_idle_end_ns,10799
prq_8bank_final,bench_idle_start_ns,8575
prq_8bank_final,bench_issue_latency_cycles,10
prq_8bank_final,bench_requests_per_cycle,0.9989
prq_8bank_final,bench_responses_per_cycle,0.5203
prq_8bank_final,cell_area_um2,9465.64
prq_8bank_final,core_area_um2,27014.8
prq_8bank_final,die_area_um2,27064.4
prq_8bank_final,excepted_endpoints,1292
prq_8bank_final,exceptions,14
prq_8bank_final,hold_slack_ns,0.010143
prq_8bank_final,max_delays_ns,1.111
prq_8bank_final,period_ns,1.111
prq_8bank_final,power_mw,97.0169
prq_8bank_final,setup_slack_ns,0.053571
prq_8bank_final,synth_cells,45161
prq_8bank_final,timed_endpoints,62110
prq_8bank_final,wire_length_um,522885
prq_final,bench_idle_end_ns,10799
prq_final,bench_idle_start_ns,8575
prq_final,bench_issue_latency_cycles,10
prq_final,bench_requests_per_cycle,0.9989
prq_final,bench_responses_per_cycle,0.5061
prq_final,cell_area_um2,11608
prq_final,core_area_um2,32199.8
prq_final,die_area_um2,32254
prq_final,excepted_endpoints,1292
prq_final,exceptions,14
prq_final,hold_slack_ns,0.007939
prq_final,max_delays_ns,1.111
prq_final,period_ns,1.111
prq_final,power_mw,129.223
prq_final,setup_slack_ns,0.072585
prq_final,synth_cells,55965
prq_final,timed_endpoints,75338
prq_final,wire_length_um,717643
