name,figure,value
rxd,bench_datagrams_per_cycle,0.5
rxd,bench_header_to_write_cycles,15
rxd,bench_rx_beats_per_cycle,1
rxd,cell_area_um2,15358.1
rxd,core_area_um2,52671.7
rxd,die_area_um2,54730.4
rxd,excepted_endpoints,652
rxd,exceptions,17
rxd,hold_slack_ns,0.00288
rxd,max_delays_ns,0.943
rxd,period_ns,0.943
rxd,power_mw,157.788
rxd,setup_slack_ns,0.003923
rxd,synth_cells,88462
rxd,timed_endpoints,116932
rxd,wire_length_um,1.16087e+06
