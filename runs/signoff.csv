name,figure,value
rosebud,bench_cycles,4761
rosebud,bench_dispatched_per_cycle,4
rosebud,bench_issued_per_cycle,4
rosebud,cell_area_um2,14432.8
rosebud,core_area_um2,42010.7
rosebud,die_area_um2,43861.5
rosebud,excepted_endpoints,2520
rosebud,exceptions,18
rosebud,hold_slack_ns,0.0089
rosebud,max_delays_ns,15.067
rosebud,period_ns,1.067
rosebud,power_mw,196.346
rosebud,setup_slack_ns,0.049302
rosebud,synth_cells,94319
rosebud,timed_endpoints,55146
rosebud,wire_length_um,1.04342e+06
