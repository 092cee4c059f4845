name,figure,value
chebec_rsu,bench_full_save_cycles,773
chebec_rsu,bench_idle_end_ns,7243
chebec_rsu,bench_idle_start_ns,4414
chebec_rsu,bench_load_end_ns,3682
chebec_rsu,bench_load_start_ns,1666
chebec_rsu,bench_restore_cycles_per_ray,5.25
chebec_rsu,bench_restore_outstanding,3
chebec_rsu,bench_restore_rate_cycles_per_ray,5.396
chebec_rsu,bench_restore_rate_outstanding,2
chebec_rsu,bench_save_first_line_cycles,5
chebec_rsu,cell_area_um2,14275.5
chebec_rsu,core_area_um2,67075.5
chebec_rsu,die_area_um2,69378.4
chebec_rsu,excepted_endpoints,432
chebec_rsu,exceptions,14
chebec_rsu,hold_slack_ns,0.005493
chebec_rsu,max_delays_ns,15.943
chebec_rsu,period_ns,0.943
chebec_rsu,power_mw,81.5806
chebec_rsu,setup_slack_ns,0.0508
chebec_rsu,synth_cells,58841
chebec_rsu,timed_endpoints,89789
chebec_rsu,wire_length_um,1.4577e+06
chebec_rsu_b0,b0_cells_changed,64
chebec_rsu_b0,bench_full_save_cycles,773
chebec_rsu_b0,bench_idle_end_ns,7243
chebec_rsu_b0,bench_idle_start_ns,4414
chebec_rsu_b0,bench_load_end_ns,3682
chebec_rsu_b0,bench_load_start_ns,1666
chebec_rsu_b0,bench_restore_cycles_per_ray,5.25
chebec_rsu_b0,bench_restore_outstanding,3
chebec_rsu_b0,bench_restore_rate_cycles_per_ray,5.396
chebec_rsu_b0,bench_restore_rate_outstanding,2
chebec_rsu_b0,bench_save_first_line_cycles,5
chebec_rsu_b0,cell_area_um2,14277
chebec_rsu_b0,core_area_um2,67075.5
chebec_rsu_b0,die_area_um2,69378.4
chebec_rsu_b0,excepted_endpoints,432
chebec_rsu_b0,exceptions,14
chebec_rsu_b0,hold_slack_ns,0.002617
chebec_rsu_b0,max_delays_ns,15.943
chebec_rsu_b0,period_ns,0.943
chebec_rsu_b0,power_mw,81.5805
chebec_rsu_b0,setup_slack_ns,0.050812
chebec_rsu_b0,synth_cells,58841
chebec_rsu_b0,timed_endpoints,89789
chebec_rsu_b0,wire_length_um,1.45776e+06
chebec_rsu_compact,bench_full_save_cycles,773
chebec_rsu_compact,bench_idle_end_ns,7243
chebec_rsu_compact,bench_idle_start_ns,4414
chebec_rsu_compact,bench_load_end_ns,3682
chebec_rsu_compact,bench_load_start_ns,1666
chebec_rsu_compact,bench_restore_cycles_per_ray,5.25
chebec_rsu_compact,bench_restore_outstanding,3
chebec_rsu_compact,bench_restore_rate_cycles_per_ray,5.396
chebec_rsu_compact,bench_restore_rate_outstanding,2
chebec_rsu_compact,bench_save_first_line_cycles,5
chebec_rsu_compact,cell_area_um2,15335.4
chebec_rsu_compact,core_area_um2,55180.2
chebec_rsu_compact,die_area_um2,57269.7
chebec_rsu_compact,excepted_endpoints,432
chebec_rsu_compact,exceptions,14
chebec_rsu_compact,hold_slack_ns,0.000759
chebec_rsu_compact,max_delays_ns,15.943
chebec_rsu_compact,period_ns,0.943
chebec_rsu_compact,power_mw,81.9505
chebec_rsu_compact,setup_slack_ns,0.005026
chebec_rsu_compact,synth_cells,58841
chebec_rsu_compact,timed_endpoints,89789
chebec_rsu_compact,wire_length_um,1.55713e+06
