name,figure,value
uaru_dbf,bench_out_pairs_per_d4_cycle,1
uaru_dbf,bench_switch_latency_cycles,4
uaru_dbf,cell_area_um2,9147.42
uaru_dbf,core_area_um2,41529.4
uaru_dbf,die_area_um2,43345.3
uaru_dbf,excepted_endpoints,2850
uaru_dbf,exceptions,16
uaru_dbf,hold_slack_ns,0.005021
uaru_dbf,logic_power_mw,18.5591
uaru_dbf,max_delays_ns,0.833
uaru_dbf,period_ns,0.833333
uaru_dbf,power_mw,34.4014
uaru_dbf,setup_slack_ns,0.028402
uaru_dbf,synth_cells,52377
uaru_dbf,timed_endpoints,42736
uaru_dbf,wire_length_um,379051
uaru_dbf_cap_start,bench_out_pairs_per_d4_cycle,1
uaru_dbf_cap_start,bench_switch_latency_cycles,4
uaru_dbf_cap_start,cell_area_um2,9856.18
uaru_dbf_cap_start,core_area_um2,41529.4
uaru_dbf_cap_start,die_area_um2,43345.3
uaru_dbf_cap_start,excepted_endpoints,2874
uaru_dbf_cap_start,exceptions,16
uaru_dbf_cap_start,hold_slack_ns,0.003051
uaru_dbf_cap_start,max_delays_ns,0.833
uaru_dbf_cap_start,period_ns,0.833333
uaru_dbf_cap_start,power_mw,56.0373
uaru_dbf_cap_start,setup_slack_ns,0.018084
uaru_dbf_cap_start,synth_cells,59380
uaru_dbf_cap_start,timed_endpoints,44950
uaru_dbf_cap_start,wire_length_um,403081
