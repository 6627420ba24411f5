name,figure,value
tca_head,bench_lanes,16
tca_head,bench_tile_cycles,8863
tca_head,cell_area_um2,2036.56
tca_head,core_area_um2,12734.9
tca_head,die_area_um2,12734.9
tca_head,excepted_endpoints,0
tca_head,exceptions,2
tca_head,hold_slack_ns,0.014083
tca_head,period_ns,0.8888
tca_head,power_mw,51.9419
tca_head,setup_slack_ns,0.065359
tca_head,synth_cells,10298
tca_head,timed_endpoints,13012
tca_head,wire_length_um,125597
tca_top,bench_lanes,16
tca_top,bench_tile_cycles,8863
tca_top,cell_area_um2,2129.88
tca_top,core_area_um2,76237.4
tca_top,die_area_um2,76237.4
tca_top,excepted_endpoints,418
tca_top,exceptions,16
tca_top,hold_slack_ns,0.010047
tca_top,max_delays_ns,6.6664
tca_top,period_ns,0.8888
tca_top,power_mw,244.454
tca_top,setup_slack_ns,0.066538
tca_top,synth_cells,9789
tca_top,tile_cycles_at_16_lanes,8863
tca_top,timed_endpoints,16680
tca_top,wire_length_um,232289
tca_top-eco1,bench_lanes,16
tca_top-eco1,bench_tile_cycles,8863
tca_top-eco1,cell_area_um2,2157.94
tca_top-eco1,core_area_um2,76237.4
tca_top-eco1,die_area_um2,76237.4
tca_top-eco1,excepted_endpoints,418
tca_top-eco1,exceptions,16
tca_top-eco1,hold_slack_ns,0.010047
tca_top-eco1,max_delays_ns,6.6664
tca_top-eco1,period_ns,0.8888
tca_top-eco1,power_mw,244.459
tca_top-eco1,setup_slack_ns,0.066534
tca_top-eco1,synth_cells,9822
tca_top-eco1,tile_cycles_at_16_lanes,8863
tca_top-eco1,timed_endpoints,16680
tca_top-eco1,wire_length_um,234556
