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
demod_branch_mask,bench_symbol_cycles,2045
demod_branch_mask,cell_area_um2,13864.8
demod_branch_mask,core_area_um2,45219.6
demod_branch_mask,die_area_um2,47095.4
demod_branch_mask,excepted_endpoints,4866
demod_branch_mask,exceptions,17
demod_branch_mask,hold_slack_ns,0.004225
demod_branch_mask,max_delays_ns,15.012
demod_branch_mask,period_ns,0.943
demod_branch_mask,power_mw,127.171
demod_branch_mask,setup_slack_ns,0.022362
demod_branch_mask,synth_cells,76372
demod_branch_mask,timed_endpoints,98971
demod_branch_mask,wire_length_um,446207
