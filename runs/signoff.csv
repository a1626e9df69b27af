name,figure,value
pscch_dec,bench_candidate_cycles,8419
pscch_dec,bench_pass_cycles,2919
pscch_dec,cell_area_um2,9442.59
pscch_dec,core_area_um2,35579.9
pscch_dec,die_area_um2,36450
pscch_dec,die_aspect,2
pscch_dec,excepted_endpoints,0
pscch_dec,exceptions,2
pscch_dec,hold_slack_ns,0.002633
pscch_dec,period_ns,1.111
pscch_dec,power_mw,46.9952
pscch_dec,setup_slack_ns,0.004253
pscch_dec,synth_cells,57540
pscch_dec,timed_endpoints,40738
pscch_dec,wire_length_um,499568
pscch_dec_eco,bench_candidate_cycles,8419
pscch_dec_eco,bench_pass_cycles,2919
pscch_dec_eco,cell_area_um2,9446.1
pscch_dec_eco,core_area_um2,35579.9
pscch_dec_eco,die_area_um2,36450
pscch_dec_eco,die_aspect,2
pscch_dec_eco,excepted_endpoints,0
pscch_dec_eco,exceptions,2
pscch_dec_eco,hold_slack_ns,0.002512
pscch_dec_eco,period_ns,1.111
pscch_dec_eco,power_mw,47.0036
pscch_dec_eco,setup_slack_ns,0.003307
pscch_dec_eco,synth_cells,57586
pscch_dec_eco,timed_endpoints,40754
pscch_dec_eco,wire_length_um,500738
