name,figure,value
seaward_me,bench_array_rows,16
seaward_me,bench_cycles_per_ref,256
seaward_me,cell_area_um2,13482.4
seaward_me,core_area_um2,37759.2
seaward_me,cycles_per_ref_at_16_rows,256
seaward_me,die_area_um2,39481.8
seaward_me,excepted_endpoints,2404
seaward_me,exceptions,11
seaward_me,hold_slack_ns,0.004932
seaward_me,max_delays_ns,0.667
seaward_me,period_ns,0.667
seaward_me,power_mw,143.594
seaward_me,setup_slack_ns,0.021563
seaward_me,synth_cells,62967
seaward_me,timed_endpoints,84625
seaward_me,wire_length_um,830355
