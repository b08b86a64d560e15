name,figure,value
cabac_enc,bench_bypass_share_pct,54.9
cabac_enc,bench_cycles,32454
cabac_enc,bench_engine_bins_per_cycle,1.62
cabac_enc,bench_idle_end_ns,15844.2
cabac_enc,bench_idle_start_ns,12904.2
cabac_enc,bench_workload_end_ns,37406.8
cabac_enc,bench_workload_start_ns,7903.31
cabac_enc,cell_area_um2,9437.18
cabac_enc,cell_power_mw,8.66753
cabac_enc,core_area_um2,22606.8
cabac_enc,die_area_um2,24336.1
cabac_enc,excepted_endpoints,0
cabac_enc,exceptions,7
cabac_enc,hold_slack_ns,0.011849
cabac_enc,period_ns,1.176
cabac_enc,power_mw,23.8951
cabac_enc,setup_slack_ns,0.064798
cabac_enc,synth_cells,51676
cabac_enc,timed_endpoints,78863
cabac_enc,wire_length_um,329875
cabac_enc_1ghz,bench_bypass_share_pct,54.9
cabac_enc_1ghz,bench_cycles,32454
cabac_enc_1ghz,bench_engine_bins_per_cycle,1.62
cabac_enc_1ghz,bench_idle_end_ns,13473
cabac_enc_1ghz,bench_idle_start_ns,10973
cabac_enc_1ghz,bench_workload_end_ns,31808.5
cabac_enc_1ghz,bench_workload_start_ns,6720.5
cabac_enc_1ghz,cell_area_um2,9514.15
cabac_enc_1ghz,cell_power_mw,10.1426
cabac_enc_1ghz,core_area_um2,22606.8
cabac_enc_1ghz,die_area_um2,24336.1
cabac_enc_1ghz,excepted_endpoints,0
cabac_enc_1ghz,exceptions,7
cabac_enc_1ghz,hold_slack_ns,0.012333
cabac_enc_1ghz,period_ns,1
cabac_enc_1ghz,power_mw,25.3766
cabac_enc_1ghz,setup_slack_ns,0.048845
cabac_enc_1ghz,synth_cells,52528
cabac_enc_1ghz,timed_endpoints,79163
cabac_enc_1ghz,wire_length_um,334220
cabac_enc_compact,bench_bypass_share_pct,54.9
cabac_enc_compact,bench_cycles,32454
cabac_enc_compact,bench_engine_bins_per_cycle,1.62
cabac_enc_compact,bench_idle_end_ns,15844.2
cabac_enc_compact,bench_idle_start_ns,12904.2
cabac_enc_compact,bench_workload_end_ns,37406.8
cabac_enc_compact,bench_workload_start_ns,7903.31
cabac_enc_compact,cell_area_um2,9470.75
cabac_enc_compact,cell_power_mw,8.64283
cabac_enc_compact,core_area_um2,19692.8
cabac_enc_compact,die_area_um2,20943.2
cabac_enc_compact,excepted_endpoints,0
cabac_enc_compact,exceptions,7
cabac_enc_compact,hold_slack_ns,0.013927
cabac_enc_compact,period_ns,1.176
cabac_enc_compact,power_mw,23.8703
cabac_enc_compact,setup_slack_ns,0.064429
cabac_enc_compact,synth_cells,51676
cabac_enc_compact,timed_endpoints,78865
cabac_enc_compact,wire_length_um,318264
cabac_enc_rev1,bench_bypass_share_pct,54.9
cabac_enc_rev1,bench_cycles,32454
cabac_enc_rev1,bench_engine_bins_per_cycle,1.62
cabac_enc_rev1,bench_idle_end_ns,15844.2
cabac_enc_rev1,bench_idle_start_ns,12904.2
cabac_enc_rev1,bench_workload_end_ns,37406.8
cabac_enc_rev1,bench_workload_start_ns,7903.31
cabac_enc_rev1,cell_area_um2,9342.54
cabac_enc_rev1,cell_power_mw,8.73947
cabac_enc_rev1,core_area_um2,22606.8
cabac_enc_rev1,die_area_um2,24336.1
cabac_enc_rev1,excepted_endpoints,0
cabac_enc_rev1,exceptions,7
cabac_enc_rev1,hold_slack_ns,0.012104
cabac_enc_rev1,period_ns,1.176
cabac_enc_rev1,power_mw,23.9679
cabac_enc_rev1,setup_slack_ns,0.054777
cabac_enc_rev1,synth_cells,50909
cabac_enc_rev1,timed_endpoints,77839
cabac_enc_rev1,wire_length_um,329599
cabac_enc_se128,bench_bypass_share_pct,54.9
cabac_enc_se128,bench_cycles,32454
cabac_enc_se128,bench_engine_bins_per_cycle,1.62
cabac_enc_se128,bench_idle_end_ns,15844.2
cabac_enc_se128,bench_idle_start_ns,12904.2
cabac_enc_se128,bench_workload_end_ns,37406.8
cabac_enc_se128,bench_workload_start_ns,7903.31
cabac_enc_se128,cell_area_um2,9411.81
cabac_enc_se128,cell_power_mw,8.55802
cabac_enc_se128,core_area_um2,22606.8
cabac_enc_se128,die_area_um2,24336.1
cabac_enc_se128,excepted_endpoints,0
cabac_enc_se128,exceptions,7
cabac_enc_se128,hold_slack_ns,0.013562
cabac_enc_se128,period_ns,1.176
cabac_enc_se128,power_mw,25.3853
cabac_enc_se128,setup_slack_ns,0.074693
cabac_enc_se128,synth_cells,52006
cabac_enc_se128,timed_endpoints,78937
cabac_enc_se128,wire_length_um,329292
