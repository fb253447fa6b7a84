name,figure,value
prq,bench_idle_end_ns,10759
prq,bench_idle_start_ns,8535
prq,bench_issue_latency_cycles,10
prq,bench_requests_per_cycle,0.9989
prq,bench_responses_per_cycle,0.5061
prq,cell_area_um2,9337.94
prq,core_area_um2,32199.8
prq,die_area_um2,32254
prq,excepted_endpoints,1292
prq,exceptions,14
prq,hold_slack_ns,0.007628
prq,max_delays_ns,1.111
prq,period_ns,1.111
prq,power_mw,127.825
prq,setup_slack_ns,0.0586
prq,synth_cells,44398
prq,timed_endpoints,63670
prq,wire_length_um,579763
prq_1ghz,bench_idle_end_ns,10055
prq_1ghz,bench_idle_start_ns,8055
prq_1ghz,bench_issue_latency_cycles,10
prq_1ghz,bench_requests_per_cycle,0.9989
prq_1ghz,bench_responses_per_cycle,0.5061
prq_1ghz,cell_area_um2,9446.03
prq_1ghz,core_area_um2,32199.8
prq_1ghz,die_area_um2,32254
prq_1ghz,excepted_endpoints,1292
prq_1ghz,exceptions,14
prq_1ghz,hold_slack_ns,0.004277
prq_1ghz,max_delays_ns,1
prq_1ghz,period_ns,1
prq_1ghz,power_mw,139.437
prq_1ghz,setup_slack_ns,0.037303
prq_1ghz,synth_cells,44420
prq_1ghz,timed_endpoints,63680
prq_1ghz,wire_length_um,592543
prq_8bank,bench_idle_end_ns,10759
prq_8bank,bench_idle_start_ns,8535
prq_8bank,bench_issue_latency_cycles,10
prq_8bank,bench_requests_per_cycle,0.9989
prq_8bank,bench_responses_per_cycle,0.5203
prq_8bank,cell_area_um2,7624.79
prq_8bank,core_area_um2,27014.8
prq_8bank,die_area_um2,27064.4
prq_8bank,excepted_endpoints,1292
prq_8bank,exceptions,14
prq_8bank,hold_slack_ns,0.009152
prq_8bank,max_delays_ns,1.111
prq_8bank,period_ns,1.111
prq_8bank,power_mw,96.0675
prq_8bank,setup_slack_ns,0.054817
prq_8bank,synth_cells,35943
prq_8bank,timed_endpoints,51822
prq_8bank,wire_length_um,460810
prq_8bank_final,bench_idle_end_ns,10799
prq_8bank_final,bench_idle_start_ns,8575
prq_8bank_final,bench_issue_latency_cycles,10
prq_8bank_final,bench_requests_per_cycle,0.9989
prq_8bank_final,bench_responses_per_cycle,0.5203
prq_8bank_final,cell_area_um2,9510.49
prq_8bank_final,core_area_um2,27014.8
prq_8bank_final,die_area_um2,27064.4
prq_8bank_final,excepted_endpoints,1292
prq_8bank_final,exceptions,14
prq_8bank_final,hold_slack_ns,0.003932
prq_8bank_final,max_delays_ns,1.111
prq_8bank_final,period_ns,1.111
prq_8bank_final,power_mw,97.2428
prq_8bank_final,setup_slack_ns,0.041376
prq_8bank_final,synth_cells,45276
prq_8bank_final,timed_endpoints,62112
prq_8bank_final,wire_length_um,555807
prq_final,bench_idle_end_ns,10799
prq_final,bench_idle_start_ns,8575
prq_final,bench_issue_latency_cycles,10
prq_final,bench_requests_per_cycle,0.9989
prq_final,bench_responses_per_cycle,0.5061
prq_final,cell_area_um2,11576.3
prq_final,core_area_um2,32199.8
prq_final,die_area_um2,32254
prq_final,excepted_endpoints,1292
prq_final,exceptions,14
prq_final,hold_slack_ns,0.003852
prq_final,max_delays_ns,1.111
prq_final,period_ns,1.111
prq_final,power_mw,129.111
prq_final,setup_slack_ns,0.056787
prq_final,synth_cells,55919
prq_final,timed_endpoints,75340
prq_final,wire_length_um,676284
