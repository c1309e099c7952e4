name,figure,value
fsa_tile,bench_cycles,14189
fsa_tile,bench_updates_per_kcycle,1000
fsa_tile,cell_area_um2,10357.5
fsa_tile,core_area_um2,34689.1
fsa_tile,die_area_um2,35509.8
fsa_tile,excepted_endpoints,556
fsa_tile,exceptions,28
fsa_tile,hold_slack_ns,0.008259
fsa_tile,max_delays_ns,16.909
fsa_tile,period_ns,0.909
fsa_tile,power_mw,70.5961
fsa_tile,setup_slack_ns,0.014318
fsa_tile,synth_cells,52650
fsa_tile,timed_endpoints,38667
fsa_tile,wire_length_um,709766
