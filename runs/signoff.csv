name,figure,value
dat_engine,bench_lb_write_share,74.89
dat_engine,bench_pv_lanes,2
dat_engine,bench_stream_end_ns,7613.9
dat_engine,bench_stream_start_ns,780.8
dat_engine,bench_token_cycles,128.125
dat_engine,cell_area_um2,7970.38
dat_engine,core_area_um2,23289.7
dat_engine,die_area_um2,23622
dat_engine,excepted_endpoints,0
dat_engine,exceptions,4
dat_engine,hold_slack_ns,0.002286
dat_engine,period_ns,0.8333
dat_engine,power_mw,32.1152
dat_engine,setup_slack_ns,0.008933
dat_engine,synth_cells,49209
dat_engine,timed_endpoints,51321
dat_engine,wire_length_um,260304
dat_tile,bench_lb_write_share,74.89
dat_tile,bench_pv_lanes,2
dat_tile,bench_stream_end_ns,7613.9
dat_tile,bench_stream_start_ns,780.8
dat_tile,bench_token_cycles,128.125
dat_tile,cell_area_um2,4331.43
dat_tile,core_area_um2,144359
dat_tile,die_area_um2,145212
dat_tile,excepted_endpoints,514
dat_tile,exceptions,13
dat_tile,hold_slack_ns,0.007224
dat_tile,max_delays_ns,10.8333
dat_tile,period_ns,0.8333
dat_tile,power_mw,143.858
dat_tile,setup_slack_ns,0.013004
dat_tile,synth_cells,17836
dat_tile,timed_endpoints,35534
dat_tile,token_cycles_over_bound,0.125
dat_tile,wire_length_um,493234
