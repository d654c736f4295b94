name,figure,value
pd_analyzer,bench_cycles_per_pulse,1.651
pd_analyzer,bench_idle_end_ns,72398.5
pd_analyzer,bench_idle_start_ns,51528.1
pd_analyzer,bench_samples_per_cycle,2
pd_analyzer,bench_workload_end_ns,169472
pd_analyzer,bench_workload_start_ns,111732
pd_analyzer,cell_area_um2,813835
pd_analyzer,core_area_um2,3.41478e+06
pd_analyzer,die_area_um2,3.49631e+06
pd_analyzer,excepted_endpoints,288
pd_analyzer,exceptions,16
pd_analyzer,hold_slack_ns,0.065846
pd_analyzer,max_delays_ns,8
pd_analyzer,period_ns,8.696
pd_analyzer,power_mw,61.0677
pd_analyzer,setup_slack_ns,1.03291
pd_analyzer,synth_cells,37624
pd_analyzer,timed_endpoints,43179
pd_analyzer,wire_length_um,2.47309e+06
