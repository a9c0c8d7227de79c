name,figure,value
glt,bench_prog_bits_per_cycle,512
glt,bench_prog_lane_use_pct,100
glt,bench_read_bits_per_cycle,512
glt,bench_read_lane_use_pct,100
glt,cell_area_um2,10749.9
glt,core_area_um2,45271.4
glt,die_area_um2,47626.6
glt,excepted_endpoints,984
glt,exceptions,16
glt,hold_slack_ns,0.009196
glt,max_delays_ns,10.8888
glt,period_ns,0.8888
glt,power_mw,27.5397
glt,setup_slack_ns,0.030328
glt,synth_cells,50294
glt,timed_endpoints,61882
glt,wire_length_um,588163
