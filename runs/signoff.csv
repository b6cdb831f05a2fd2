name,figure,value
hpt_bank,bench_bank_cycles_per_access,2
hpt_bank,bench_bin_read_cycles,10
hpt_bank,bench_ingest_latency_cycles,7
hpt_bank,cell_area_um2,3934.6
hpt_bank,core_area_um2,9874.28
hpt_bank,die_area_um2,9874.28
hpt_bank,excepted_endpoints,0
hpt_bank,exceptions,2
hpt_bank,hold_slack_ns,0.011513
hpt_bank,period_ns,1.111
hpt_bank,power_mw,23.3807
hpt_bank,setup_slack_ns,0.076156
hpt_bank,synth_cells,23896
hpt_bank,timed_endpoints,19888
hpt_bank,wire_length_um,139871
hpt_bank_1ghz,bench_bank_cycles_per_access,2
hpt_bank_1ghz,bench_bin_read_cycles,10
hpt_bank_1ghz,bench_ingest_latency_cycles,7
hpt_bank_1ghz,cell_area_um2,4028.61
hpt_bank_1ghz,core_area_um2,9874.28
hpt_bank_1ghz,die_area_um2,9874.28
hpt_bank_1ghz,excepted_endpoints,0
hpt_bank_1ghz,exceptions,2
hpt_bank_1ghz,hold_slack_ns,0.011798
hpt_bank_1ghz,period_ns,1
hpt_bank_1ghz,power_mw,25.2724
hpt_bank_1ghz,setup_slack_ns,0.033428
hpt_bank_1ghz,synth_cells,24288
hpt_bank_1ghz,timed_endpoints,19954
hpt_bank_1ghz,wire_length_um,145237
hpt_bank_eco1,bench_bank_cycles_per_access,2
hpt_bank_eco1,bench_bin_read_cycles,10
hpt_bank_eco1,bench_ingest_latency_cycles,7
hpt_bank_eco1,cell_area_um2,3938.39
hpt_bank_eco1,core_area_um2,9874.28
hpt_bank_eco1,die_area_um2,9874.28
hpt_bank_eco1,excepted_endpoints,0
hpt_bank_eco1,exceptions,2
hpt_bank_eco1,hold_slack_ns,0.011514
hpt_bank_eco1,period_ns,1.111
hpt_bank_eco1,power_mw,23.381
hpt_bank_eco1,setup_slack_ns,0.076151
hpt_bank_eco1,synth_cells,24202
hpt_bank_eco1,timed_endpoints,19888
hpt_bank_eco1,wire_length_um,140413
hpt_bank_eco2,bench_bank_cycles_per_access,2
hpt_bank_eco2,bench_bin_read_cycles,10
hpt_bank_eco2,bench_ingest_latency_cycles,7
hpt_bank_eco2,cell_area_um2,4059.01
hpt_bank_eco2,core_area_um2,9874.28
hpt_bank_eco2,die_area_um2,9874.28
hpt_bank_eco2,excepted_endpoints,0
hpt_bank_eco2,exceptions,2
hpt_bank_eco2,hold_slack_ns,0.009893
hpt_bank_eco2,period_ns,1.111
hpt_bank_eco2,power_mw,23.5677
hpt_bank_eco2,setup_slack_ns,0.061704
hpt_bank_eco2,synth_cells,24056
hpt_bank_eco2,timed_endpoints,19954
hpt_bank_eco2,wire_length_um,148054
hpt_bank_spares,bench_bank_cycles_per_access,2
hpt_bank_spares,bench_bin_read_cycles,10
hpt_bank_spares,bench_ingest_latency_cycles,7
hpt_bank_spares,cell_area_um2,4059.01
hpt_bank_spares,core_area_um2,9874.28
hpt_bank_spares,die_area_um2,9874.28
hpt_bank_spares,excepted_endpoints,0
hpt_bank_spares,exceptions,2
hpt_bank_spares,hold_slack_ns,0.009893
hpt_bank_spares,period_ns,1.111
hpt_bank_spares,power_mw,23.5724
hpt_bank_spares,setup_slack_ns,0.067579
hpt_bank_spares,synth_cells,24202
hpt_bank_spares,timed_endpoints,19952
hpt_bank_spares,wire_length_um,147622
hpt_top,bench_bank_cycles_per_access,2
hpt_top,bench_bin_read_cycles,10
hpt_top,bench_ingest_latency_cycles,7
hpt_top,cell_area_um2,3518.17
hpt_top,core_area_um2,104136
hpt_top,die_area_um2,104136
hpt_top,excepted_endpoints,0
hpt_top,exceptions,2
hpt_top,hold_slack_ns,0.00752
hpt_top,period_ns,1.111
hpt_top,power_mw,192.015
hpt_top,setup_slack_ns,0.081742
hpt_top,synth_cells,18095
hpt_top,timed_endpoints,20776
hpt_top,wire_length_um,320106
hpt_top_1ghz,bench_bank_cycles_per_access,2
hpt_top_1ghz,bench_bin_read_cycles,10
hpt_top_1ghz,bench_ingest_latency_cycles,7
hpt_top_1ghz,cell_area_um2,3717.86
hpt_top_1ghz,core_area_um2,104136
hpt_top_1ghz,die_area_um2,104136
hpt_top_1ghz,excepted_endpoints,0
hpt_top_1ghz,exceptions,2
hpt_top_1ghz,hold_slack_ns,0.007262
hpt_top_1ghz,period_ns,1
hpt_top_1ghz,power_mw,208.195
hpt_top_1ghz,setup_slack_ns,0.057437
hpt_top_1ghz,synth_cells,18195
hpt_top_1ghz,timed_endpoints,20812
hpt_top_1ghz,wire_length_um,329062
hpt_top_1ghz_eco3,bench_bank_cycles_per_access,2
hpt_top_1ghz_eco3,bench_bin_read_cycles,10
hpt_top_1ghz_eco3,bench_ingest_latency_cycles,7
hpt_top_1ghz_eco3,cell_area_um2,3662.64
hpt_top_1ghz_eco3,core_area_um2,104136
hpt_top_1ghz_eco3,die_area_um2,104136
hpt_top_1ghz_eco3,excepted_endpoints,0
hpt_top_1ghz_eco3,exceptions,2
hpt_top_1ghz_eco3,hold_slack_ns,0.007307
hpt_top_1ghz_eco3,period_ns,1
hpt_top_1ghz_eco3,power_mw,207.908
hpt_top_1ghz_eco3,setup_slack_ns,0.084909
hpt_top_1ghz_eco3,synth_cells,18218
hpt_top_1ghz_eco3,timed_endpoints,20812
hpt_top_1ghz_eco3,wire_length_um,321867
hpt_top_eco1,bench_bank_cycles_per_access,2
hpt_top_eco1,bench_bin_read_cycles,10
hpt_top_eco1,bench_ingest_latency_cycles,7
hpt_top_eco1,cell_area_um2,3518.17
hpt_top_eco1,core_area_um2,104136
hpt_top_eco1,die_area_um2,104136
hpt_top_eco1,excepted_endpoints,0
hpt_top_eco1,exceptions,2
hpt_top_eco1,hold_slack_ns,0.00752
hpt_top_eco1,period_ns,1.111
hpt_top_eco1,power_mw,192.018
hpt_top_eco1,setup_slack_ns,0.081742
hpt_top_eco1,synth_cells,18095
hpt_top_eco1,timed_endpoints,20776
hpt_top_eco1,wire_length_um,320106
hpt_top_eco2,bench_bank_cycles_per_access,2
hpt_top_eco2,bench_bin_read_cycles,10
hpt_top_eco2,bench_ingest_latency_cycles,7
hpt_top_eco2,cell_area_um2,3624.09
hpt_top_eco2,core_area_um2,104136
hpt_top_eco2,die_area_um2,104136
hpt_top_eco2,excepted_endpoints,0
hpt_top_eco2,exceptions,2
hpt_top_eco2,hold_slack_ns,0.007066
hpt_top_eco2,period_ns,1.111
hpt_top_eco2,power_mw,193.7
hpt_top_eco2,setup_slack_ns,0.070329
hpt_top_eco2,synth_cells,18140
hpt_top_eco2,timed_endpoints,20812
hpt_top_eco2,wire_length_um,328541
hpt_top_eco3,bench_bank_cycles_per_access,2
hpt_top_eco3,bench_bin_read_cycles,10
hpt_top_eco3,bench_ingest_latency_cycles,7
hpt_top_eco3,cell_area_um2,3700.26
hpt_top_eco3,core_area_um2,104136
hpt_top_eco3,die_area_um2,104136
hpt_top_eco3,excepted_endpoints,0
hpt_top_eco3,exceptions,2
hpt_top_eco3,hold_slack_ns,0.008699
hpt_top_eco3,period_ns,1.111
hpt_top_eco3,power_mw,193.771
hpt_top_eco3,setup_slack_ns,0.111389
hpt_top_eco3,synth_cells,18114
hpt_top_eco3,timed_endpoints,20812
hpt_top_eco3,wire_length_um,313516
hpt_top_spares,bench_bank_cycles_per_access,2
hpt_top_spares,bench_bin_read_cycles,10
hpt_top_spares,bench_ingest_latency_cycles,7
hpt_top_spares,cell_area_um2,3624.09
hpt_top_spares,core_area_um2,104136
hpt_top_spares,die_area_um2,104136
hpt_top_spares,excepted_endpoints,0
hpt_top_spares,exceptions,2
hpt_top_spares,hold_slack_ns,0.007066
hpt_top_spares,period_ns,1.111
hpt_top_spares,power_mw,193.745
hpt_top_spares,setup_slack_ns,0.070329
hpt_top_spares,synth_cells,18095
hpt_top_spares,timed_endpoints,20812
hpt_top_spares,wire_length_um,328448
