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
rxd_em,bench_datagrams_per_cycle,0.5
rxd_em,bench_header_to_write_cycles,15
rxd_em,bench_rx_beats_per_cycle,1
rxd_em,cell_area_um2,16032.3
rxd_em,core_area_um2,52671.7
rxd_em,die_area_um2,54730.4
rxd_em,excepted_endpoints,768
rxd_em,exceptions,17
rxd_em,hold_slack_ns,0.002475
rxd_em,max_delays_ns,0.943
rxd_em,period_ns,0.943
rxd_em,power_mw,158.797
rxd_em,setup_slack_ns,0.003948
rxd_em,synth_cells,92056
rxd_em,timed_endpoints,121625
rxd_em,wire_length_um,1.19811e+06
