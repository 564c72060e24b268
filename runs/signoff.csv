name,figure,value
demod,bench_symbol_cycles,2045
demod,cell_area_um2,13303.3
demod,core_area_um2,45219.6
demod,die_area_um2,47095.4
demod,excepted_endpoints,4788
demod,exceptions,17
demod,hold_slack_ns,0.003171
demod,max_delays_ns,15.012
demod,period_ns,0.943
demod,power_mw,98.0944
demod,setup_slack_ns,0.124125
demod,synth_cells,69995
demod,timed_endpoints,99635
demod,wire_length_um,419686
demod_1200,bench_symbol_cycles,2045
demod_1200,cell_area_um2,13303.3
demod_1200,core_area_um2,45219.6
demod_1200,die_area_um2,47095.4
demod_1200,excepted_endpoints,4788
demod_1200,exceptions,17
demod_1200,hold_slack_ns,0.003171
demod_1200,max_delays_ns,14.902
demod_1200,period_ns,0.833
demod_1200,power_mw,100.099
demod_1200,setup_slack_ns,0.017425
demod_1200,synth_cells,69995
demod_1200,timed_endpoints,99635
demod_1200,wire_length_um,419686
demod_compact,bench_symbol_cycles,2045
demod_compact,cell_area_um2,13300.3
demod_compact,core_area_um2,40068.2
demod_compact,die_area_um2,41835
demod_compact,excepted_endpoints,4788
demod_compact,exceptions,17
demod_compact,hold_slack_ns,0.003666
demod_compact,max_delays_ns,15.012
demod_compact,period_ns,0.943
demod_compact,power_mw,98.1273
demod_compact,setup_slack_ns,0.121772
demod_compact,synth_cells,69995
demod_compact,timed_endpoints,99635
demod_compact,wire_length_um,419556
demod_compact_1200,bench_symbol_cycles,2045
demod_compact_1200,cell_area_um2,13300.3
demod_compact_1200,core_area_um2,40068.2
demod_compact_1200,die_area_um2,41835
demod_compact_1200,excepted_endpoints,4788
demod_compact_1200,exceptions,17
demod_compact_1200,hold_slack_ns,0.003666
demod_compact_1200,max_delays_ns,14.902
demod_compact_1200,period_ns,0.833
demod_compact_1200,power_mw,100.139
demod_compact_1200,setup_slack_ns,0.015072
demod_compact_1200,synth_cells,69995
demod_compact_1200,timed_endpoints,99635
demod_compact_1200,wire_length_um,419556
