name,figure,value
sched,bench_iterations,2
sched,bench_rematch_cycles,8
sched,bench_workload_end_ns,5437.1
sched,bench_workload_start_ns,2104.1
sched,bench_xbar_utilization_pct,100
sched,cell_area_um2,18947.5
sched,core_area_um2,40063.7
sched,die_area_um2,41853.5
sched,excepted_endpoints,5860
sched,exceptions,22
sched,hold_slack_ns,0.000363
sched,max_delays_ns,33.333
sched,period_ns,1.111
sched,power_mw,143.985
sched,rematch_slack_cycles,0
sched,setup_slack_ns,0.005076
sched,synth_cells,133091
sched,timed_endpoints,57070
sched,wire_length_um,1.33198e+06
