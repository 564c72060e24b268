name,figure,value
demod,bench_symbol_cycles,2045
demod,cell_area_um2,14116.1
demod,core_area_um2,45219.6
demod,die_area_um2,47095.4
demod,excepted_endpoints,2428
demod,exceptions,18
demod,hold_slack_ns,0.005037
demod,max_delays_ns,15.012
demod,period_ns,0.943
demod,power_mw,127.466
demod,setup_slack_ns,0.021937
demod,synth_cells,75705
demod,timed_endpoints,79511
demod,wire_length_um,436761
