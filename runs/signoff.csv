name,figure,value
seaward_me,bench_array_rows,16
seaward_me,bench_cycles_per_ref,256
seaward_me,cell_area_um2,14205.3
seaward_me,core_area_um2,37759.2
seaward_me,cycles_per_ref_at_16_rows,256
seaward_me,die_area_um2,39481.8
seaward_me,excepted_endpoints,2404
seaward_me,exceptions,11
seaward_me,hold_slack_ns,0.008168
seaward_me,max_delays_ns,0.667
seaward_me,period_ns,0.667
seaward_me,power_mw,143.385
seaward_me,setup_slack_ns,0.01765
seaward_me,synth_cells,67562
seaward_me,timed_endpoints,89953
seaward_me,wire_length_um,865436
seaward_me-searched,bench_array_rows,16
seaward_me-searched,bench_cycles_per_ref,256
seaward_me-searched,cell_area_um2,14216.8
seaward_me-searched,core_area_um2,37759.2
seaward_me-searched,cycles_per_ref_at_16_rows,256
seaward_me-searched,die_area_um2,39481.8
seaward_me-searched,excepted_endpoints,2484
seaward_me-searched,exceptions,11
seaward_me-searched,hold_slack_ns,0.008168
seaward_me-searched,max_delays_ns,0.667
seaward_me-searched,period_ns,0.667
seaward_me-searched,power_mw,143.393
seaward_me-searched,setup_slack_ns,0.01709
seaward_me-searched,synth_cells,67417
seaward_me-searched,timed_endpoints,90039
seaward_me-searched,wire_length_um,874733
seaward_me_1600,bench_array_rows,16
seaward_me_1600,bench_cycles_per_ref,256
seaward_me_1600,cell_area_um2,14443.4
seaward_me_1600,core_area_um2,37759.2
seaward_me_1600,cycles_per_ref_at_16_rows,256
seaward_me_1600,die_area_um2,39481.8
seaward_me_1600,excepted_endpoints,2484
seaward_me_1600,exceptions,11
seaward_me_1600,hold_slack_ns,0.008898
seaward_me_1600,max_delays_ns,0.625
seaward_me_1600,period_ns,0.625
seaward_me_1600,power_mw,152.423
seaward_me_1600,setup_slack_ns,0.006855
seaward_me_1600,synth_cells,68114
seaward_me_1600,timed_endpoints,90039
seaward_me_1600,wire_length_um,889288
seaward_me_lp,bench_array_rows,16
seaward_me_lp,bench_cycles_per_ref,256
seaward_me_lp,cell_area_um2,13546.4
seaward_me_lp,core_area_um2,37759.2
seaward_me_lp,cycles_per_ref_at_16_rows,256
seaward_me_lp,die_area_um2,39481.8
seaward_me_lp,excepted_endpoints,2484
seaward_me_lp,exceptions,11
seaward_me_lp,hold_slack_ns,0.008968
seaward_me_lp,logic_power_mw,60.4666
seaward_me_lp,max_delays_ns,0.667
seaward_me_lp,period_ns,0.667
seaward_me_lp,power_mw,136.236
seaward_me_lp,setup_slack_ns,0.031767
seaward_me_lp,synth_cells,61871
seaward_me_lp,timed_endpoints,91197
seaward_me_lp,wire_length_um,828802
seaward_me_lp-refused,bench_array_rows,16
seaward_me_lp-refused,bench_cycles_per_ref,256
seaward_me_lp-refused,cell_area_um2,13650.8
seaward_me_lp-refused,core_area_um2,37759.2
seaward_me_lp-refused,cycles_per_ref_at_16_rows,256
seaward_me_lp-refused,die_area_um2,39481.8
seaward_me_lp-refused,excepted_endpoints,2484
seaward_me_lp-refused,exceptions,11
seaward_me_lp-refused,hold_slack_ns,0.008104
seaward_me_lp-refused,logic_power_mw,60.4717
seaward_me_lp-refused,max_delays_ns,0.667
seaward_me_lp-refused,period_ns,0.667
seaward_me_lp-refused,power_mw,136.241
seaward_me_lp-refused,setup_slack_ns,0.031597
seaward_me_lp-refused,synth_cells,62052
seaward_me_lp-refused,timed_endpoints,91201
seaward_me_lp-refused,wire_length_um,830040
seaward_me_lp_crossings,bench_array_rows,16
seaward_me_lp_crossings,bench_cycles_per_ref,256
seaward_me_lp_crossings,cell_area_um2,13629.3
seaward_me_lp_crossings,core_area_um2,37759.2
seaward_me_lp_crossings,cycles_per_ref_at_16_rows,256
seaward_me_lp_crossings,die_area_um2,39481.8
seaward_me_lp_crossings,excepted_endpoints,2484
seaward_me_lp_crossings,exceptions,11
seaward_me_lp_crossings,hold_slack_ns,0.013409
seaward_me_lp_crossings,logic_power_mw,60.2878
seaward_me_lp_crossings,max_delays_ns,0.667
seaward_me_lp_crossings,period_ns,0.667
seaward_me_lp_crossings,power_mw,136.073
seaward_me_lp_crossings,setup_slack_ns,0.028817
seaward_me_lp_crossings,synth_cells,62140
seaward_me_lp_crossings,timed_endpoints,91209
seaward_me_lp_crossings,wire_length_um,825506
seaward_me_lp_resets,bench_array_rows,16
seaward_me_lp_resets,bench_cycles_per_ref,256
seaward_me_lp_resets,cell_area_um2,13652.1
seaward_me_lp_resets,core_area_um2,37759.2
seaward_me_lp_resets,cycles_per_ref_at_16_rows,256
seaward_me_lp_resets,die_area_um2,39481.8
seaward_me_lp_resets,excepted_endpoints,2492
seaward_me_lp_resets,exceptions,11
seaward_me_lp_resets,hold_slack_ns,0.00989
seaward_me_lp_resets,logic_power_mw,60.4226
seaward_me_lp_resets,max_delays_ns,0.667
seaward_me_lp_resets,period_ns,0.667
seaward_me_lp_resets,power_mw,136.192
seaward_me_lp_resets,setup_slack_ns,0.028178
seaward_me_lp_resets,synth_cells,61648
seaward_me_lp_resets,timed_endpoints,91204
seaward_me_lp_resets,wire_length_um,834801
seaward_me_lp_spares,bench_array_rows,16
seaward_me_lp_spares,bench_cycles_per_ref,256
seaward_me_lp_spares,cell_area_um2,13650.8
seaward_me_lp_spares,core_area_um2,37759.2
seaward_me_lp_spares,cycles_per_ref_at_16_rows,256
seaward_me_lp_spares,die_area_um2,39481.8
seaward_me_lp_spares,excepted_endpoints,2484
seaward_me_lp_spares,exceptions,11
seaward_me_lp_spares,hold_slack_ns,0.008104
seaward_me_lp_spares,logic_power_mw,60.4708
seaward_me_lp_spares,max_delays_ns,0.667
seaward_me_lp_spares,period_ns,0.667
seaward_me_lp_spares,power_mw,136.24
seaward_me_lp_spares,setup_slack_ns,0.031597
seaward_me_lp_spares,synth_cells,61871
seaward_me_lp_spares,timed_endpoints,91197
seaward_me_lp_spares,wire_length_um,829696
