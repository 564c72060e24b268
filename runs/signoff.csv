name,figure,value
demod,bench_symbol_cycles,2045
demod,cell_area_um2,13288.9
demod,core_area_um2,45219.6
demod,die_area_um2,47095.4
demod,excepted_endpoints,4788
demod,exceptions,17
demod,hold_slack_ns,0.002362
demod,max_delays_ns,15.012
demod,period_ns,0.943
demod,power_mw,96.4308
demod,setup_slack_ns,0.013282
demod,synth_cells,70113
demod,timed_endpoints,99380
demod,wire_length_um,404240
