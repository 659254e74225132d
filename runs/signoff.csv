name,figure,value
rosebud,bench_cycles,4761
rosebud,bench_dispatched_per_cycle,4
rosebud,bench_issued_per_cycle,4
rosebud,cell_area_um2,15844.2
rosebud,core_area_um2,46626.8
rosebud,die_area_um2,48600
rosebud,excepted_endpoints,2520
rosebud,exceptions,18
rosebud,hold_slack_ns,0.005771
rosebud,max_delays_ns,15.067
rosebud,period_ns,1.067
rosebud,power_mw,201.81
rosebud,setup_slack_ns,0.055678
rosebud,synth_cells,101608
rosebud,timed_endpoints,58390
rosebud,wire_length_um,1.17839e+06
rosebud_1000,bench_cycles,4844
rosebud_1000,bench_dispatched_per_cycle,4
rosebud_1000,bench_issued_per_cycle,4
rosebud_1000,cell_area_um2,16085.4
rosebud_1000,core_area_um2,42836
rosebud_1000,die_area_um2,44712
rosebud_1000,excepted_endpoints,2520
rosebud_1000,exceptions,18
rosebud_1000,hold_slack_ns,0.005459
rosebud_1000,max_delays_ns,15
rosebud_1000,period_ns,1
rosebud_1000,power_mw,213.2
rosebud_1000,setup_slack_ns,0.02296
rosebud_1000,synth_cells,100488
rosebud_1000,timed_endpoints,58402
rosebud_1000,wire_length_um,1.14165e+06
rosebud_shrink,bench_cycles,4761
rosebud_shrink,bench_dispatched_per_cycle,4
rosebud_shrink,bench_issued_per_cycle,4
rosebud_shrink,cell_area_um2,15844.2
rosebud_shrink,core_area_um2,42836
rosebud_shrink,die_area_um2,44712
rosebud_shrink,excepted_endpoints,2520
rosebud_shrink,exceptions,18
rosebud_shrink,hold_slack_ns,0.005771
rosebud_shrink,max_delays_ns,15.067
rosebud_shrink,period_ns,1.067
rosebud_shrink,power_mw,201.809
rosebud_shrink,setup_slack_ns,0.055678
rosebud_shrink,synth_cells,101608
rosebud_shrink,timed_endpoints,58390
rosebud_shrink,wire_length_um,1.17778e+06
