name,figure,value
pd_analyzer,bench_cycles_per_pulse,1.651
pd_analyzer,bench_idle_end_ns,72502.9
pd_analyzer,bench_idle_start_ns,51632.5
pd_analyzer,bench_samples_per_cycle,2
pd_analyzer,bench_workload_end_ns,164698
pd_analyzer,bench_workload_start_ns,111832
pd_analyzer,cell_area_um2,798630
pd_analyzer,core_area_um2,3.41478e+06
pd_analyzer,die_area_um2,3.49631e+06
pd_analyzer,excepted_endpoints,272
pd_analyzer,exceptions,16
pd_analyzer,hold_slack_ns,0.079558
pd_analyzer,max_delays_ns,8
pd_analyzer,period_ns,8.696
pd_analyzer,power_mw,55.1049
pd_analyzer,setup_slack_ns,1.03624
pd_analyzer,synth_cells,38141
pd_analyzer,timed_endpoints,42738
pd_analyzer,wire_length_um,2.38965e+06
pd_analyzer_130,bench_cycles_per_pulse,1.25
pd_analyzer_130,bench_idle_end_ns,65232
pd_analyzer_130,bench_idle_start_ns,46771.2
pd_analyzer_130,bench_samples_per_cycle,2
pd_analyzer_130,bench_workload_end_ns,163723
pd_analyzer_130,bench_workload_start_ns,111332
pd_analyzer_130,cell_area_um2,810456
pd_analyzer_130,core_area_um2,3.41478e+06
pd_analyzer_130,die_area_um2,3.49631e+06
pd_analyzer_130,excepted_endpoints,278
pd_analyzer_130,exceptions,16
pd_analyzer_130,hold_slack_ns,0.08524
pd_analyzer_130,max_delays_ns,7
pd_analyzer_130,period_ns,7.692
pd_analyzer_130,power_mw,66.8088
pd_analyzer_130,setup_slack_ns,0.121593
pd_analyzer_130,synth_cells,38041
pd_analyzer_130,timed_endpoints,42749
pd_analyzer_130,wire_length_um,2.39672e+06
pd_analyzer_130ar,bench_cycles_per_pulse,1.25
pd_analyzer_130ar,bench_idle_end_ns,65232
pd_analyzer_130ar,bench_idle_start_ns,46771.2
pd_analyzer_130ar,bench_samples_per_cycle,2
pd_analyzer_130ar,bench_workload_end_ns,163723
pd_analyzer_130ar,bench_workload_start_ns,111332
pd_analyzer_130ar,cell_area_um2,821773
pd_analyzer_130ar,core_area_um2,2.90617e+06
pd_analyzer_130ar,die_area_um2,2.98143e+06
pd_analyzer_130ar,excepted_endpoints,278
pd_analyzer_130ar,exceptions,16
pd_analyzer_130ar,hold_slack_ns,0.088047
pd_analyzer_130ar,max_delays_ns,7
pd_analyzer_130ar,period_ns,7.692
pd_analyzer_130ar,power_mw,61.0118
pd_analyzer_130ar,setup_slack_ns,0.208048
pd_analyzer_130ar,synth_cells,38050
pd_analyzer_130ar,timed_endpoints,43253
pd_analyzer_130ar,wire_length_um,2.42104e+06
pd_analyzer_130lp,bench_cycles_per_pulse,1.25
pd_analyzer_130lp,bench_idle_end_ns,65232
pd_analyzer_130lp,bench_idle_start_ns,46771.2
pd_analyzer_130lp,bench_samples_per_cycle,2
pd_analyzer_130lp,bench_workload_end_ns,163723
pd_analyzer_130lp,bench_workload_start_ns,111332
pd_analyzer_130lp,cell_area_um2,799446
pd_analyzer_130lp,core_area_um2,3.41478e+06
pd_analyzer_130lp,die_area_um2,3.49631e+06
pd_analyzer_130lp,excepted_endpoints,278
pd_analyzer_130lp,exceptions,16
pd_analyzer_130lp,hold_slack_ns,0.062806
pd_analyzer_130lp,max_delays_ns,7
pd_analyzer_130lp,period_ns,7.692
pd_analyzer_130lp,power_mw,60.813
pd_analyzer_130lp,setup_slack_ns,0.196676
pd_analyzer_130lp,synth_cells,38041
pd_analyzer_130lp,timed_endpoints,42749
pd_analyzer_130lp,wire_length_um,2.41616e+06
pd_analyzer_130sp,bench_cycles_per_pulse,1.25
pd_analyzer_130sp,bench_idle_end_ns,65232
pd_analyzer_130sp,bench_idle_start_ns,46771.2
pd_analyzer_130sp,bench_samples_per_cycle,2
pd_analyzer_130sp,bench_workload_end_ns,163723
pd_analyzer_130sp,bench_workload_start_ns,111332
pd_analyzer_130sp,cell_area_um2,825338
pd_analyzer_130sp,core_area_um2,3.41478e+06
pd_analyzer_130sp,die_area_um2,3.49631e+06
pd_analyzer_130sp,excepted_endpoints,278
pd_analyzer_130sp,exceptions,16
pd_analyzer_130sp,hold_slack_ns,0.081616
pd_analyzer_130sp,max_delays_ns,7
pd_analyzer_130sp,period_ns,7.692
pd_analyzer_130sp,power_mw,61.4707
pd_analyzer_130sp,setup_slack_ns,0.116565
pd_analyzer_130sp,synth_cells,38163
pd_analyzer_130sp,timed_endpoints,43325
pd_analyzer_130sp,wire_length_um,2.47847e+06
pd_analyzer_130sq,bench_cycles_per_pulse,1.25
pd_analyzer_130sq,bench_idle_end_ns,65232
pd_analyzer_130sq,bench_idle_start_ns,46771.2
pd_analyzer_130sq,bench_samples_per_cycle,2
pd_analyzer_130sq,bench_workload_end_ns,163723
pd_analyzer_130sq,bench_workload_start_ns,111332
pd_analyzer_130sq,cell_area_um2,857914
pd_analyzer_130sq,core_area_um2,2.92205e+06
pd_analyzer_130sq,die_area_um2,2.99574e+06
pd_analyzer_130sq,excepted_endpoints,278
pd_analyzer_130sq,exceptions,16
pd_analyzer_130sq,hold_slack_ns,0.092427
pd_analyzer_130sq,max_delays_ns,7
pd_analyzer_130sq,period_ns,7.692
pd_analyzer_130sq,power_mw,59.0879
pd_analyzer_130sq,setup_slack_ns,0.154633
pd_analyzer_130sq,synth_cells,40140
pd_analyzer_130sq,timed_endpoints,45095
pd_analyzer_130sq,wire_length_um,2.66092e+06
pd_analyzer_130sq_metal,bench_cycles_per_pulse,1.25
pd_analyzer_130sq_metal,bench_idle_end_ns,65232
pd_analyzer_130sq_metal,bench_idle_start_ns,46771.2
pd_analyzer_130sq_metal,bench_samples_per_cycle,2
pd_analyzer_130sq_metal,bench_workload_end_ns,163723
pd_analyzer_130sq_metal,bench_workload_start_ns,111332
pd_analyzer_130sq_metal,cell_area_um2,820717
pd_analyzer_130sq_metal,core_area_um2,2.90576e+06
pd_analyzer_130sq_metal,die_area_um2,2.97925e+06
pd_analyzer_130sq_metal,excepted_endpoints,278
pd_analyzer_130sq_metal,exceptions,16
pd_analyzer_130sq_metal,hold_slack_ns,0.086205
pd_analyzer_130sq_metal,max_delays_ns,7
pd_analyzer_130sq_metal,period_ns,7.692
pd_analyzer_130sq_metal,power_mw,61.1458
pd_analyzer_130sq_metal,setup_slack_ns,0.1465
pd_analyzer_130sq_metal,synth_cells,38154
pd_analyzer_130sq_metal,timed_endpoints,43221
pd_analyzer_130sq_metal,wire_length_um,2.61051e+06
pd_analyzer_eco,bench_cycles_per_pulse,1.65
pd_analyzer_eco,bench_idle_end_ns,72511.6
pd_analyzer_eco,bench_idle_start_ns,51641.2
pd_analyzer_eco,bench_samples_per_cycle,2
pd_analyzer_eco,bench_workload_end_ns,164741
pd_analyzer_eco,bench_workload_start_ns,111882
pd_analyzer_eco,cell_area_um2,798735
pd_analyzer_eco,core_area_um2,3.41478e+06
pd_analyzer_eco,die_area_um2,3.49631e+06
pd_analyzer_eco,excepted_endpoints,278
pd_analyzer_eco,exceptions,16
pd_analyzer_eco,hold_slack_ns,0.079558
pd_analyzer_eco,max_delays_ns,8
pd_analyzer_eco,period_ns,8.696
pd_analyzer_eco,power_mw,55.1291
pd_analyzer_eco,setup_slack_ns,1.03624
pd_analyzer_eco,synth_cells,38166
pd_analyzer_eco,timed_endpoints,42749
pd_analyzer_eco,wire_length_um,2.3915e+06
