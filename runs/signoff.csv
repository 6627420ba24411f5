name,figure,value
tca_head,bench_lanes,16
tca_head,bench_tile_cycles,8863
tca_head,cell_area_um2,2113.62
tca_head,core_area_um2,12734.9
tca_head,die_area_um2,12734.9
tca_head,excepted_endpoints,0
tca_head,exceptions,2
tca_head,hold_slack_ns,0.014114
tca_head,period_ns,0.8888
tca_head,power_mw,52.1494
tca_head,setup_slack_ns,0.126775
tca_head,synth_cells,10298
tca_head,timed_endpoints,13012
tca_head,wire_length_um,127052
tca_top,bench_lanes,16
tca_top,bench_tile_cycles,8863
tca_top,cell_area_um2,2277.99
tca_top,core_area_um2,76237.4
tca_top,die_area_um2,76237.4
tca_top,excepted_endpoints,418
tca_top,exceptions,16
tca_top,hold_slack_ns,0.00805
tca_top,max_delays_ns,6.6664
tca_top,period_ns,0.8888
tca_top,power_mw,245.675
tca_top,setup_slack_ns,0.105679
tca_top,synth_cells,9834
tca_top,tile_cycles_at_16_lanes,8863
tca_top,timed_endpoints,16680
tca_top,wire_length_um,231365
tca_top-eco3,bench_lanes,16
tca_top-eco3,bench_tile_cycles,8863
tca_top-eco3,cell_area_um2,2277.99
tca_top-eco3,core_area_um2,76237.4
tca_top-eco3,die_area_um2,76237.4
tca_top-eco3,excepted_endpoints,418
tca_top-eco3,exceptions,16
tca_top-eco3,hold_slack_ns,0.00805
tca_top-eco3,max_delays_ns,6.6664
tca_top-eco3,period_ns,0.8888
tca_top-eco3,power_mw,245.675
tca_top-eco3,setup_slack_ns,0.105679
tca_top-eco3,synth_cells,9838
tca_top-eco3,tile_cycles_at_16_lanes,8863
tca_top-eco3,timed_endpoints,16680
tca_top-eco3,wire_length_um,231496
