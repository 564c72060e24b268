name,figure,value
demod,bench_symbol_cycles,2045
demod,cell_area_um2,13800.4
demod,core_area_um2,45219.6
demod,die_area_um2,47095.4
demod,excepted_endpoints,4784
demod,exceptions,17
demod,hold_slack_ns,0.003935
demod,max_delays_ns,15.012
demod,period_ns,0.943
demod,power_mw,127.025
demod,setup_slack_ns,0.022402
demod,synth_cells,75705
demod,timed_endpoints,98630
demod,wire_length_um,433948
