name,figure,value
prq,bench_idle_end_ns,10759
prq,bench_idle_start_ns,8535
prq,bench_issue_latency_cycles,10
prq,bench_requests_per_cycle,0.9989
prq,bench_responses_per_cycle,0.5061
prq,cell_area_um2,10036.4
prq,core_area_um2,32199.8
prq,die_area_um2,32254
prq,excepted_endpoints,1292
prq,exceptions,14
prq,hold_slack_ns,0.014345
prq,max_delays_ns,1.111
prq,period_ns,1.111
prq,power_mw,130.013
prq,setup_slack_ns,0.052592
prq,synth_cells,45279
prq,timed_endpoints,65514
prq,wire_length_um,602730
