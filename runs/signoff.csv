name,figure,value
demod,bench_symbol_cycles,2045
demod,cell_area_um2,13350.4
demod,core_area_um2,45219.6
demod,die_area_um2,47095.4
demod,excepted_endpoints,60254
demod,exceptions,18
demod,hold_slack_ns,0.004727
demod,max_delays_ns,15.012
demod,period_ns,0.943
demod,power_mw,97.7168
demod,setup_slack_ns,0.120456
demod,synth_cells,70253
demod,timed_endpoints,99996
demod,wire_length_um,415137
demod_1200,bench_symbol_cycles,2045
demod_1200,cell_area_um2,13350.4
demod_1200,core_area_um2,45219.6
demod_1200,die_area_um2,47095.4
demod_1200,excepted_endpoints,60254
demod_1200,exceptions,18
demod_1200,hold_slack_ns,0.004727
demod_1200,max_delays_ns,14.902
demod_1200,period_ns,0.833
demod_1200,power_mw,99.6994
demod_1200,setup_slack_ns,0.013756
demod_1200,synth_cells,70253
demod_1200,timed_endpoints,99996
demod_1200,wire_length_um,415137
demod_compact,bench_symbol_cycles,2045
demod_compact,cell_area_um2,13404.4
demod_compact,core_area_um2,40068.2
demod_compact,die_area_um2,41835
demod_compact,excepted_endpoints,60254
demod_compact,exceptions,18
demod_compact,hold_slack_ns,0.004595
demod_compact,max_delays_ns,15.012
demod_compact,period_ns,0.943
demod_compact,power_mw,97.861
demod_compact,setup_slack_ns,0.122886
demod_compact,synth_cells,70253
demod_compact,timed_endpoints,99996
demod_compact,wire_length_um,421601
demod_compact_1200,bench_symbol_cycles,2045
demod_compact_1200,cell_area_um2,13404.4
demod_compact_1200,core_area_um2,40068.2
demod_compact_1200,die_area_um2,41835
demod_compact_1200,excepted_endpoints,60254
demod_compact_1200,exceptions,18
demod_compact_1200,hold_slack_ns,0.004595
demod_compact_1200,max_delays_ns,14.902
demod_compact_1200,period_ns,0.833
demod_compact_1200,power_mw,99.8446
demod_compact_1200,setup_slack_ns,0.016186
demod_compact_1200,synth_cells,70253
demod_compact_1200,timed_endpoints,99996
demod_compact_1200,wire_length_um,421601
