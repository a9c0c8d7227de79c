name,figure,value
glt,bench_prog_bits_per_cycle,512
glt,bench_prog_lane_use_pct,100
glt,bench_read_bits_per_cycle,512
glt,bench_read_lane_use_pct,100
glt,cell_area_um2,10922.6
glt,core_area_um2,45416.8
glt,die_area_um2,47775.7
glt,excepted_endpoints,984
glt,exceptions,16
glt,hold_slack_ns,0.009407
glt,max_delays_ns,10.8888
glt,period_ns,0.8888
glt,power_mw,27.7633
glt,setup_slack_ns,0.030679
glt,synth_cells,50439
glt,timed_endpoints,61882
glt,wire_length_um,603005
glt_b0,b0_changed_cells,3
glt_b0,bench_prog_bits_per_cycle,512
glt_b0,bench_prog_lane_use_pct,100
glt_b0,bench_read_bits_per_cycle,512
glt_b0,bench_read_lane_use_pct,100
glt_b0,cell_area_um2,10922.6
glt_b0,core_area_um2,45416.8
glt_b0,die_area_um2,47775.7
glt_b0,excepted_endpoints,984
glt_b0,exceptions,16
glt_b0,hold_slack_ns,0.004407
glt_b0,max_delays_ns,10.8888
glt_b0,period_ns,0.8888
glt_b0,power_mw,27.7634
glt_b0,setup_slack_ns,0.031097
glt_b0,synth_cells,50439
glt_b0,timed_endpoints,61882
glt_b0,wire_length_um,603006
glt_c0,bench_prog_bits_per_cycle,512
glt_c0,bench_prog_lane_use_pct,100
glt_c0,bench_read_bits_per_cycle,512
glt_c0,bench_read_lane_use_pct,100
glt_c0,cell_area_um2,11334.2
glt_c0,core_area_um2,45416.8
glt_c0,die_area_um2,47775.7
glt_c0,excepted_endpoints,984
glt_c0,exceptions,16
glt_c0,hold_slack_ns,0.006065
glt_c0,max_delays_ns,10.8888
glt_c0,period_ns,0.8888
glt_c0,power_mw,27.4109
glt_c0,setup_slack_ns,0.012301
glt_c0,synth_cells,50439
glt_c0,timed_endpoints,61882
glt_c0,wire_length_um,553843
glt_d0,bench_prog_bits_per_cycle,512
glt_d0,bench_prog_lane_use_pct,100
glt_d0,bench_read_bits_per_cycle,512
glt_d0,bench_read_lane_use_pct,100
glt_d0,cell_area_um2,11273.3
glt_d0,core_area_um2,45416.8
glt_d0,die_area_um2,47775.7
glt_d0,excepted_endpoints,984
glt_d0,exceptions,16
glt_d0,hold_slack_ns,0.003518
glt_d0,max_delays_ns,10.8888
glt_d0,period_ns,0.8888
glt_d0,power_mw,27.5543
glt_d0,setup_slack_ns,0.016311
glt_d0,synth_cells,50439
glt_d0,timed_endpoints,62030
glt_d0,wire_length_um,547771
glt_d1,bench_prog_bits_per_cycle,512
glt_d1,bench_prog_lane_use_pct,100
glt_d1,bench_read_bits_per_cycle,512
glt_d1,bench_read_lane_use_pct,100
glt_d1,cell_area_um2,11273.3
glt_d1,core_area_um2,45416.8
glt_d1,die_area_um2,47775.7
glt_d1,excepted_endpoints,988
glt_d1,exceptions,16
glt_d1,hold_slack_ns,0.003518
glt_d1,max_delays_ns,10.8888
glt_d1,period_ns,0.8888
glt_d1,power_mw,27.5544
glt_d1,setup_slack_ns,0.016311
glt_d1,synth_cells,50201
glt_d1,timed_endpoints,62032
glt_d1,wire_length_um,547830
glt_e0,bench_prog_bits_per_cycle,512
glt_e0,bench_prog_lane_use_pct,100
glt_e0,bench_read_bits_per_cycle,512
glt_e0,bench_read_lane_use_pct,100
glt_e0,cell_area_um2,11258.9
glt_e0,core_area_um2,45416.8
glt_e0,die_area_um2,47775.7
glt_e0,excepted_endpoints,1236
glt_e0,exceptions,20
glt_e0,hold_slack_ns,0.003938
glt_e0,max_delays_ns,10.8
glt_e0,period_ns,0.8
glt_e0,power_mw,30.5276
glt_e0,setup_slack_ns,0.026767
glt_e0,synth_cells,48872
glt_e0,timed_endpoints,62058
glt_e0,wire_length_um,544134
glt_f0,bench_prog_bits_per_cycle,512
glt_f0,bench_prog_lane_use_pct,100
glt_f0,bench_read_bits_per_cycle,512
glt_f0,bench_read_lane_use_pct,100
glt_f0,cell_area_um2,10781.5
glt_f0,core_area_um2,34804.1
glt_f0,die_area_um2,36872.8
glt_f0,excepted_endpoints,988
glt_f0,exceptions,16
glt_f0,hold_slack_ns,0.003185
glt_f0,max_delays_ns,10.8888
glt_f0,period_ns,0.8888
glt_f0,power_mw,47.699
glt_f0,setup_slack_ns,0.019599
glt_f0,synth_cells,46935
glt_f0,timed_endpoints,62064
glt_f0,wire_length_um,544519
