name,figure,value
isar_echo,bench_echo_latency_cycles,1024
isar_echo,bench_pulse_cycles,512
isar_echo,cell_area_um2,537953
isar_echo,core_area_um2,1.15915e+07
isar_echo,die_area_um2,1.17109e+07
isar_echo,excepted_endpoints,888
isar_echo,exceptions,20
isar_echo,hold_slack_ns,0.054691
isar_echo,max_delays_ns,8
isar_echo,period_ns,8.51
isar_echo,power_mw,70.1781
isar_echo,setup_slack_ns,0.568638
isar_echo,synth_cells,24703
isar_echo,timed_endpoints,20842
isar_echo,wire_length_um,1.95788e+06
isar_echo-eco,bench_echo_latency_cycles,1024
isar_echo-eco,bench_pulse_cycles,512
isar_echo-eco,cell_area_um2,532412
isar_echo-eco,core_area_um2,1.15915e+07
isar_echo-eco,die_area_um2,1.17109e+07
isar_echo-eco,excepted_endpoints,884
isar_echo-eco,exceptions,20
isar_echo-eco,hold_slack_ns,0.061365
isar_echo-eco,max_delays_ns,8
isar_echo-eco,period_ns,8.51
isar_echo-eco,power_mw,68.508
isar_echo-eco,setup_slack_ns,0.558312
isar_echo-eco,synth_cells,24688
isar_echo-eco,timed_endpoints,20606
isar_echo-eco,wire_length_um,1.97546e+06
isar_echo-metal,bench_echo_latency_cycles,1024
isar_echo-metal,bench_pulse_cycles,512
isar_echo-metal,cell_area_um2,547615
isar_echo-metal,core_area_um2,1.15915e+07
isar_echo-metal,die_area_um2,1.17109e+07
isar_echo-metal,excepted_endpoints,884
isar_echo-metal,exceptions,20
isar_echo-metal,hold_slack_ns,0.061497
isar_echo-metal,max_delays_ns,8
isar_echo-metal,period_ns,8.51
isar_echo-metal,power_mw,70.2826
isar_echo-metal,setup_slack_ns,0.554379
isar_echo-metal,synth_cells,24696
isar_echo-metal,timed_endpoints,20742
isar_echo-metal,wire_length_um,1.9977e+06
isar_echo-spares,bench_echo_latency_cycles,1024
isar_echo-spares,bench_pulse_cycles,512
isar_echo-spares,cell_area_um2,547615
isar_echo-spares,core_area_um2,1.15915e+07
isar_echo-spares,die_area_um2,1.17109e+07
isar_echo-spares,excepted_endpoints,884
isar_echo-spares,exceptions,20
isar_echo-spares,hold_slack_ns,0.061317
isar_echo-spares,max_delays_ns,8
isar_echo-spares,period_ns,8.51
isar_echo-spares,power_mw,70.2822
isar_echo-spares,setup_slack_ns,0.560176
isar_echo-spares,synth_cells,24688
isar_echo-spares,timed_endpoints,20742
isar_echo-spares,wire_length_um,1.99702e+06
isar_echo_compact,bench_echo_latency_cycles,1024
isar_echo_compact,bench_pulse_cycles,512
isar_echo_compact,cell_area_um2,540239
isar_echo_compact,core_area_um2,7.58187e+06
isar_echo_compact,die_area_um2,7.68525e+06
isar_echo_compact,excepted_endpoints,888
isar_echo_compact,exceptions,20
isar_echo_compact,hold_slack_ns,0.05092
isar_echo_compact,max_delays_ns,8
isar_echo_compact,period_ns,8.51
isar_echo_compact,power_mw,70.3125
isar_echo_compact,setup_slack_ns,0.390391
isar_echo_compact,synth_cells,24703
isar_echo_compact,timed_endpoints,20810
isar_echo_compact,wire_length_um,1.99051e+06
isar_target,bench_echo_latency_cycles,1024
isar_target,bench_pulse_cycles,512
isar_target,cell_area_um2,336001
isar_target,core_area_um2,1.33749e+06
isar_target,die_area_um2,1.37747e+06
isar_target,excepted_endpoints,0
isar_target,exceptions,2
isar_target,hold_slack_ns,0.064373
isar_target,period_ns,8.51
isar_target,power_mw,11.3133
isar_target,setup_slack_ns,0.092575
isar_target,synth_cells,16378
isar_target,timed_endpoints,12678
isar_target,wire_length_um,1.09127e+06
isar_target-spares,bench_echo_latency_cycles,1024
isar_target-spares,bench_pulse_cycles,512
isar_target-spares,cell_area_um2,343890
isar_target-spares,core_area_um2,1.33749e+06
isar_target-spares,die_area_um2,1.37747e+06
isar_target-spares,excepted_endpoints,0
isar_target-spares,exceptions,2
isar_target-spares,hold_slack_ns,0.063867
isar_target-spares,period_ns,8.51
isar_target-spares,power_mw,11.5934
isar_target-spares,setup_slack_ns,0.110187
isar_target-spares,synth_cells,16378
isar_target-spares,timed_endpoints,12750
isar_target-spares,wire_length_um,1.10027e+06
