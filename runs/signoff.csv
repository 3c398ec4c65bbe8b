name,figure,value
bhd,bench_cycles,172242
bhd,bench_engines,1
bhd,bench_idle_end_ns,1.49598e+06
bhd,bench_idle_start_ns,1.17582e+06
bhd,bench_load_end_ns,1.01574e+06
bhd,bench_load_start_ns,215344
bhd,bench_report_latency_cycles,16911
bhd,bench_search_end_ns,803185
bhd,bench_search_start_ns,660497
bhd,cell_area_um2,530364
bhd,core_area_um2,3.06229e+06
bhd,die_area_um2,3.49869e+06
bhd,excepted_endpoints,2522
bhd,exceptions,36
bhd,hold_slack_ns,0.014108
bhd,max_delays_ns,128.7
bhd,period_ns,8.7
bhd,power_mw,38.1229
bhd,report_latency_margin_cycles,73
bhd,setup_slack_ns,0.115158
bhd,synth_cells,35356
bhd,timed_endpoints,51090
bhd,wire_length_um,2.0607e+06
bhd-r11,bench_cycles,172242
bhd-r11,bench_engines,1
bhd-r11,bench_idle_end_ns,1.49598e+06
bhd-r11,bench_idle_start_ns,1.17582e+06
bhd-r11,bench_load_end_ns,1.01574e+06
bhd-r11,bench_load_start_ns,215344
bhd-r11,bench_report_latency_cycles,16911
bhd-r11,bench_search_end_ns,803185
bhd-r11,bench_search_start_ns,660497
bhd-r11,cell_area_um2,530937
bhd-r11,core_area_um2,3.06229e+06
bhd-r11,die_area_um2,3.49869e+06
bhd-r11,excepted_endpoints,2522
bhd-r11,exceptions,36
bhd-r11,hold_slack_ns,0.025722
bhd-r11,max_delays_ns,128.7
bhd-r11,period_ns,8.7
bhd-r11,power_mw,38.7061
bhd-r11,report_latency_margin_cycles,73
bhd-r11,setup_slack_ns,0.061497
bhd-r11,synth_cells,35356
bhd-r11,timed_endpoints,51090
bhd-r11,wire_length_um,2.06173e+06
bhd-r11-lib013,bench_cycles,172242
bhd-r11-lib013,bench_engines,1
bhd-r11-lib013,bench_idle_end_ns,1.49598e+06
bhd-r11-lib013,bench_idle_start_ns,1.17582e+06
bhd-r11-lib013,bench_load_end_ns,1.01574e+06
bhd-r11-lib013,bench_load_start_ns,215344
bhd-r11-lib013,bench_report_latency_cycles,16911
bhd-r11-lib013,bench_search_end_ns,803185
bhd-r11-lib013,bench_search_start_ns,660497
bhd-r11-lib013,cell_area_um2,530937
bhd-r11-lib013,core_area_um2,3.06229e+06
bhd-r11-lib013,die_area_um2,3.49869e+06
bhd-r11-lib013,excepted_endpoints,2522
bhd-r11-lib013,exceptions,36
bhd-r11-lib013,hold_slack_ns,0.052441
bhd-r11-lib013,max_delays_ns,128.7
bhd-r11-lib013,period_ns,8.7
bhd-r11-lib013,power_mw,38.1286
bhd-r11-lib013,report_latency_margin_cycles,73
bhd-r11-lib013,setup_slack_ns,0.162139
bhd-r11-lib013,synth_cells,35356
bhd-r11-lib013,timed_endpoints,51090
bhd-r11-lib013,wire_length_um,2.06173e+06
bhd-r12,bench_cycles,172288
bhd-r12,bench_engines,1
bhd-r12,bench_idle_end_ns,1.49598e+06
bhd-r12,bench_idle_start_ns,1.17582e+06
bhd-r12,bench_load_end_ns,1.01574e+06
bhd-r12,bench_load_start_ns,215344
bhd-r12,bench_report_latency_cycles,16911
bhd-r12,bench_search_end_ns,803185
bhd-r12,bench_search_start_ns,660497
bhd-r12,cell_area_um2,555811
bhd-r12,core_area_um2,3.06229e+06
bhd-r12,die_area_um2,3.49869e+06
bhd-r12,excepted_endpoints,2642
bhd-r12,exceptions,36
bhd-r12,hold_slack_ns,0.024289
bhd-r12,max_delays_ns,128.7
bhd-r12,period_ns,8.7
bhd-r12,power_mw,38.9095
bhd-r12,report_latency_margin_cycles,73
bhd-r12,setup_slack_ns,0.010954
bhd-r12,synth_cells,35729
bhd-r12,timed_endpoints,51654
bhd-r12,wire_length_um,2.16264e+06
bhd-r12-lib013,bench_cycles,172288
bhd-r12-lib013,bench_engines,1
bhd-r12-lib013,bench_idle_end_ns,1.49598e+06
bhd-r12-lib013,bench_idle_start_ns,1.17582e+06
bhd-r12-lib013,bench_load_end_ns,1.01574e+06
bhd-r12-lib013,bench_load_start_ns,215344
bhd-r12-lib013,bench_report_latency_cycles,16911
bhd-r12-lib013,bench_search_end_ns,803185
bhd-r12-lib013,bench_search_start_ns,660497
bhd-r12-lib013,cell_area_um2,555811
bhd-r12-lib013,core_area_um2,3.06229e+06
bhd-r12-lib013,die_area_um2,3.49869e+06
bhd-r12-lib013,excepted_endpoints,2642
bhd-r12-lib013,exceptions,36
bhd-r12-lib013,hold_slack_ns,0.05209
bhd-r12-lib013,max_delays_ns,128.7
bhd-r12-lib013,period_ns,8.7
bhd-r12-lib013,power_mw,38.3216
bhd-r12-lib013,report_latency_margin_cycles,73
bhd-r12-lib013,setup_slack_ns,0.152633
bhd-r12-lib013,synth_cells,35729
bhd-r12-lib013,timed_endpoints,51654
bhd-r12-lib013,wire_length_um,2.16264e+06
