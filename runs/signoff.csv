name,figure,value
troyes_mje,bench_mbist_cycles,2566
troyes_mje,bench_merge_entries_per_cycle,0.9993
troyes_mje,bench_peak_codes_per_cycle,8
troyes_mje,bench_probe_latency_cycles,8
troyes_mje,bench_sustained_codes_per_cycle,6.794
troyes_mje,bench_workload_window_end_ns,12301.9
troyes_mje,bench_workload_window_start_ns,9358.1
troyes_mje,cell_area_um2,10397.6
troyes_mje,core_area_um2,41018.8
troyes_mje,die_area_um2,41018.8
troyes_mje,excepted_endpoints,0
troyes_mje,exceptions,3
troyes_mje,hold_slack_ns,0.014766
troyes_mje,period_ns,1.25
troyes_mje,power_mw,142.847
troyes_mje,setup_slack_ns,0.131953
troyes_mje,synth_cells,54691
troyes_mje,timed_endpoints,84373
troyes_mje,wire_length_um,642999
troyes_mje_1000,bench_mbist_cycles,2566
troyes_mje_1000,bench_merge_entries_per_cycle,0.9993
troyes_mje_1000,bench_peak_codes_per_cycle,8
troyes_mje_1000,bench_probe_latency_cycles,8
troyes_mje_1000,bench_sustained_codes_per_cycle,6.794
troyes_mje_1000,bench_workload_window_end_ns,9841.5
troyes_mje_1000,bench_workload_window_start_ns,7486.5
troyes_mje_1000,cell_area_um2,10500.9
troyes_mje_1000,core_area_um2,41018.8
troyes_mje_1000,die_area_um2,41018.8
troyes_mje_1000,excepted_endpoints,0
troyes_mje_1000,exceptions,3
troyes_mje_1000,hold_slack_ns,0.014802
troyes_mje_1000,period_ns,1
troyes_mje_1000,power_mw,108.459
troyes_mje_1000,setup_slack_ns,0.044819
troyes_mje_1000,synth_cells,54621
troyes_mje_1000,timed_endpoints,84445
troyes_mje_1000,wire_length_um,648078
troyes_mje_800,bench_mbist_cycles,2566
troyes_mje_800,bench_merge_entries_per_cycle,0.9993
troyes_mje_800,bench_peak_codes_per_cycle,8
troyes_mje_800,bench_probe_latency_cycles,8
troyes_mje_800,bench_sustained_codes_per_cycle,6.794
troyes_mje_800,bench_workload_window_end_ns,12301.9
troyes_mje_800,bench_workload_window_start_ns,9358.1
troyes_mje_800,cell_area_um2,10500.9
troyes_mje_800,core_area_um2,41018.8
troyes_mje_800,die_area_um2,41018.8
troyes_mje_800,excepted_endpoints,0
troyes_mje_800,exceptions,3
troyes_mje_800,hold_slack_ns,0.014802
troyes_mje_800,period_ns,1.25
troyes_mje_800,power_mw,102.537
troyes_mje_800,setup_slack_ns,0.294819
troyes_mje_800,synth_cells,54621
troyes_mje_800,timed_endpoints,84445
troyes_mje_800,wire_length_um,648078
troyes_mje_8k_1000,bench_mbist_cycles,2566
troyes_mje_8k_1000,bench_merge_entries_per_cycle,0.9995
troyes_mje_8k_1000,bench_peak_codes_per_cycle,8
troyes_mje_8k_1000,bench_probe_latency_cycles,8
troyes_mje_8k_1000,bench_sustained_codes_per_cycle,6.846
troyes_mje_8k_1000,cell_area_um2,11251.7
troyes_mje_8k_1000,core_area_um2,52512.3
troyes_mje_8k_1000,die_area_um2,52512.3
troyes_mje_8k_1000,excepted_endpoints,0
troyes_mje_8k_1000,exceptions,3
troyes_mje_8k_1000,hold_slack_ns,0.015333
troyes_mje_8k_1000,period_ns,1
troyes_mje_8k_1000,power_mw,131.327
troyes_mje_8k_1000,setup_slack_ns,0.026822
troyes_mje_8k_1000,synth_cells,56651
troyes_mje_8k_1000,timed_endpoints,86713
troyes_mje_8k_1000,wire_length_um,951629
troyes_mje_8k_800,bench_mbist_cycles,2566
troyes_mje_8k_800,bench_merge_entries_per_cycle,0.9995
troyes_mje_8k_800,bench_peak_codes_per_cycle,8
troyes_mje_8k_800,bench_probe_latency_cycles,8
troyes_mje_8k_800,bench_sustained_codes_per_cycle,6.846
troyes_mje_8k_800,cell_area_um2,11251.7
troyes_mje_8k_800,core_area_um2,52512.3
troyes_mje_8k_800,die_area_um2,52512.3
troyes_mje_8k_800,excepted_endpoints,0
troyes_mje_8k_800,exceptions,3
troyes_mje_8k_800,hold_slack_ns,0.015333
troyes_mje_8k_800,period_ns,1.25
troyes_mje_8k_800,power_mw,125.645
troyes_mje_8k_800,setup_slack_ns,0.276822
troyes_mje_8k_800,synth_cells,56651
troyes_mje_8k_800,timed_endpoints,86713
troyes_mje_8k_800,wire_length_um,951629
troyes_mje_eco1,bench_mbist_cycles,2566
troyes_mje_eco1,bench_merge_entries_per_cycle,0.9993
troyes_mje_eco1,bench_peak_codes_per_cycle,8
troyes_mje_eco1,bench_probe_latency_cycles,8
troyes_mje_eco1,bench_sustained_codes_per_cycle,6.794
troyes_mje_eco1,bench_workload_window_end_ns,12301.9
troyes_mje_eco1,bench_workload_window_start_ns,9358.1
troyes_mje_eco1,cell_area_um2,10323.8
troyes_mje_eco1,core_area_um2,41018.8
troyes_mje_eco1,die_area_um2,41018.8
troyes_mje_eco1,excepted_endpoints,0
troyes_mje_eco1,exceptions,3
troyes_mje_eco1,hold_slack_ns,0.011974
troyes_mje_eco1,period_ns,1.25
troyes_mje_eco1,power_mw,142.784
troyes_mje_eco1,setup_slack_ns,0.12139
troyes_mje_eco1,synth_cells,54691
troyes_mje_eco1,timed_endpoints,84145
troyes_mje_eco1,wire_length_um,668132
troyes_mje_eco2,bench_mbist_cycles,2566
troyes_mje_eco2,bench_merge_entries_per_cycle,0.9993
troyes_mje_eco2,bench_peak_codes_per_cycle,8
troyes_mje_eco2,bench_probe_latency_cycles,8
troyes_mje_eco2,bench_sustained_codes_per_cycle,6.794
troyes_mje_eco2,bench_workload_window_end_ns,12301.9
troyes_mje_eco2,bench_workload_window_start_ns,9358.1
troyes_mje_eco2,cell_area_um2,10397.6
troyes_mje_eco2,core_area_um2,41018.8
troyes_mje_eco2,die_area_um2,41018.8
troyes_mje_eco2,excepted_endpoints,0
troyes_mje_eco2,exceptions,3
troyes_mje_eco2,hold_slack_ns,0.014766
troyes_mje_eco2,period_ns,1.25
troyes_mje_eco2,power_mw,142.849
troyes_mje_eco2,setup_slack_ns,0.130784
troyes_mje_eco2,synth_cells,55099
troyes_mje_eco2,timed_endpoints,84373
troyes_mje_eco2,wire_length_um,643390
