name,figure,value
prf_slice,bench_bypass_latency_cycles,3
prf_slice,bench_operands_per_cycle,6
prf_slice,bench_read_latency_cycles,6
prf_slice,bench_workload_end_ns,3743.6
prf_slice,bench_workload_start_ns,215.6
prf_slice,bench_writebacks_per_cycle,2
prf_slice,cell_area_um2,1848.95
prf_slice,core_area_um2,7303.18
prf_slice,die_area_um2,8114.76
prf_slice,excepted_endpoints,0
prf_slice,exceptions,5
prf_slice,hold_slack_ns,0.014705
prf_slice,period_ns,1.176
prf_slice,power_mw,20.1812
prf_slice,setup_slack_ns,0.18763
prf_slice,synth_cells,9403
prf_slice,timed_endpoints,20924
prf_slice,wire_length_um,160664
prf_slice_1ghz,bench_bypass_latency_cycles,3
prf_slice_1ghz,bench_operands_per_cycle,6
prf_slice_1ghz,bench_read_latency_cycles,6
prf_slice_1ghz,bench_workload_end_ns,3183.4
prf_slice_1ghz,bench_workload_start_ns,183.4
prf_slice_1ghz,bench_writebacks_per_cycle,2
prf_slice_1ghz,cell_area_um2,1877.77
prf_slice_1ghz,core_area_um2,7303.18
prf_slice_1ghz,die_area_um2,8114.76
prf_slice_1ghz,excepted_endpoints,0
prf_slice_1ghz,exceptions,5
prf_slice_1ghz,hold_slack_ns,0.0126
prf_slice_1ghz,period_ns,1
prf_slice_1ghz,power_mw,23.7369
prf_slice_1ghz,setup_slack_ns,0.064765
prf_slice_1ghz,synth_cells,9405
prf_slice_1ghz,timed_endpoints,21060
prf_slice_1ghz,wire_length_um,161137
prf_slice_1ghz_base2,bench_bypass_latency_cycles,3
prf_slice_1ghz_base2,bench_operands_per_cycle,6
prf_slice_1ghz_base2,bench_read_latency_cycles,6
prf_slice_1ghz_base2,bench_workload_end_ns,3183.4
prf_slice_1ghz_base2,bench_workload_start_ns,183.4
prf_slice_1ghz_base2,bench_writebacks_per_cycle,2
prf_slice_1ghz_base2,cell_area_um2,1857.32
prf_slice_1ghz_base2,core_area_um2,7303.18
prf_slice_1ghz_base2,die_area_um2,8114.76
prf_slice_1ghz_base2,excepted_endpoints,0
prf_slice_1ghz_base2,exceptions,5
prf_slice_1ghz_base2,hold_slack_ns,0.011556
prf_slice_1ghz_base2,period_ns,1
prf_slice_1ghz_base2,power_mw,23.1017
prf_slice_1ghz_base2,setup_slack_ns,0.070333
prf_slice_1ghz_base2,synth_cells,9086
prf_slice_1ghz_base2,timed_endpoints,21083
prf_slice_1ghz_base2,wire_length_um,161296
prf_top,bench_bypass_latency_cycles,3
prf_top,bench_operands_per_cycle,6
prf_top,bench_read_latency_cycles,6
prf_top,bench_workload_end_ns,3743.6
prf_top,bench_workload_start_ns,215.6
prf_top,bench_writebacks_per_cycle,2
prf_top,cell_area_um2,1476.53
prf_top,core_area_um2,43079.8
prf_top,die_area_um2,45059
prf_top,excepted_endpoints,0
prf_top,exceptions,5
prf_top,hold_slack_ns,0.016064
prf_top,period_ns,1.176
prf_top,power_mw,92.0536
prf_top,setup_slack_ns,0.055226
prf_top,synth_cells,5528
prf_top,timed_endpoints,24092
prf_top,wire_length_um,125134
prf_top_1ghz,bench_bypass_latency_cycles,3
prf_top_1ghz,bench_operands_per_cycle,6
prf_top_1ghz,bench_read_latency_cycles,6
prf_top_1ghz,bench_workload_end_ns,3183.4
prf_top_1ghz,bench_workload_start_ns,183.4
prf_top_1ghz,bench_writebacks_per_cycle,2
prf_top_1ghz,cell_area_um2,1639.65
prf_top_1ghz,core_area_um2,43079.8
prf_top_1ghz,die_area_um2,45059
prf_top_1ghz,excepted_endpoints,0
prf_top_1ghz,exceptions,5
prf_top_1ghz,hold_slack_ns,0.019731
prf_top_1ghz,period_ns,1
prf_top_1ghz,power_mw,108.813
prf_top_1ghz,setup_slack_ns,0.072277
prf_top_1ghz,synth_cells,5366
prf_top_1ghz,timed_endpoints,23957
prf_top_1ghz,wire_length_um,123533
prf_top_1ghz_base2,bench_bypass_latency_cycles,3
prf_top_1ghz_base2,bench_operands_per_cycle,6
prf_top_1ghz_base2,bench_read_latency_cycles,6
prf_top_1ghz_base2,bench_workload_end_ns,3183.4
prf_top_1ghz_base2,bench_workload_start_ns,183.4
prf_top_1ghz_base2,bench_writebacks_per_cycle,2
prf_top_1ghz_base2,cell_area_um2,1524.65
prf_top_1ghz_base2,core_area_um2,43079.8
prf_top_1ghz_base2,die_area_um2,45059
prf_top_1ghz_base2,excepted_endpoints,0
prf_top_1ghz_base2,exceptions,5
prf_top_1ghz_base2,hold_slack_ns,0.007167
prf_top_1ghz_base2,period_ns,1
prf_top_1ghz_base2,power_mw,108.354
prf_top_1ghz_base2,setup_slack_ns,0.102816
prf_top_1ghz_base2,synth_cells,5712
prf_top_1ghz_base2,timed_endpoints,24178
prf_top_1ghz_base2,wire_length_um,125692
prf_top_1ghz_base3,bench_bypass_latency_cycles,3
prf_top_1ghz_base3,bench_operands_per_cycle,6
prf_top_1ghz_base3,bench_read_latency_cycles,6
prf_top_1ghz_base3,bench_workload_end_ns,3183.4
prf_top_1ghz_base3,bench_workload_start_ns,183.4
prf_top_1ghz_base3,bench_writebacks_per_cycle,2
prf_top_1ghz_base3,cell_area_um2,1533.86
prf_top_1ghz_base3,core_area_um2,43079.8
prf_top_1ghz_base3,die_area_um2,45059
prf_top_1ghz_base3,excepted_endpoints,0
prf_top_1ghz_base3,exceptions,5
prf_top_1ghz_base3,hold_slack_ns,0.007053
prf_top_1ghz_base3,period_ns,1
prf_top_1ghz_base3,power_mw,105.781
prf_top_1ghz_base3,setup_slack_ns,0.114549
prf_top_1ghz_base3,synth_cells,5712
prf_top_1ghz_base3,timed_endpoints,24178
prf_top_1ghz_base3,wire_length_um,125751
prf_top_1ghz_eco2,bench_bypass_latency_cycles,3
prf_top_1ghz_eco2,bench_operands_per_cycle,6
prf_top_1ghz_eco2,bench_read_latency_cycles,6
prf_top_1ghz_eco2,bench_workload_end_ns,3183.4
prf_top_1ghz_eco2,bench_workload_start_ns,183.4
prf_top_1ghz_eco2,bench_writebacks_per_cycle,2
prf_top_1ghz_eco2,cell_area_um2,1639.65
prf_top_1ghz_eco2,core_area_um2,43079.8
prf_top_1ghz_eco2,die_area_um2,45059
prf_top_1ghz_eco2,excepted_endpoints,0
prf_top_1ghz_eco2,exceptions,5
prf_top_1ghz_eco2,hold_slack_ns,0.01973
prf_top_1ghz_eco2,period_ns,1
prf_top_1ghz_eco2,power_mw,108.815
prf_top_1ghz_eco2,setup_slack_ns,0.071916
prf_top_1ghz_eco2,synth_cells,5370
prf_top_1ghz_eco2,timed_endpoints,23960
prf_top_1ghz_eco2,wire_length_um,124311
prf_top_eco1,bench_bypass_latency_cycles,3
prf_top_eco1,bench_operands_per_cycle,6
prf_top_eco1,bench_read_latency_cycles,6
prf_top_eco1,bench_workload_end_ns,3743.6
prf_top_eco1,bench_workload_start_ns,215.6
prf_top_eco1,bench_writebacks_per_cycle,2
prf_top_eco1,cell_area_um2,1477.22
prf_top_eco1,core_area_um2,43079.8
prf_top_eco1,die_area_um2,45059
prf_top_eco1,eco_nets_rerouted,700
prf_top_eco1,excepted_endpoints,0
prf_top_eco1,exceptions,5
prf_top_eco1,hold_slack_ns,0.016042
prf_top_eco1,period_ns,1.176
prf_top_eco1,power_mw,92.0551
prf_top_eco1,setup_slack_ns,0.055213
prf_top_eco1,synth_cells,5545
prf_top_eco1,timed_endpoints,24099
prf_top_eco1,wire_length_um,125189
