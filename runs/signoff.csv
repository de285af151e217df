name,figure,value
murter_rrm,bench_ring_response_cycles,69
murter_rrm,bench_ssb_cycles,25194
murter_rrm,bench_ssb_lane_widths,3
murter_rrm,cell_area_um2,9691.21
murter_rrm,core_area_um2,32619.7
murter_rrm,die_area_um2,34863.8
murter_rrm,excepted_endpoints,3519
murter_rrm,exceptions,13
murter_rrm,hold_slack_ns,0.006672
murter_rrm,max_delays_ns,10.9042
murter_rrm,period_ns,0.904224
murter_rrm,power_mw,93.4145
murter_rrm,setup_slack_ns,0.021818
murter_rrm,ssb_cycles_per_lane_width,8398
murter_rrm,synth_cells,69783
murter_rrm,timed_endpoints,38402
murter_rrm,wire_length_um,437633
