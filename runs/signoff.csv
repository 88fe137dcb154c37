name,figure,value
irc_tile,bench_inversion_cycles,397.9
irc_tile,cell_area_um2,4136.27
irc_tile,core_area_um2,6561
irc_tile,die_area_um2,6915.59
irc_tile,excepted_endpoints,7816
irc_tile,exceptions,6
irc_tile,hold_slack_ns,0.00837
irc_tile,max_delays_ns,11.176
irc_tile,period_ns,1.176
irc_tile,power_mw,10.1048
irc_tile,setup_slack_ns,0.028901
irc_tile,synth_cells,24719
irc_tile,timed_endpoints,14848
irc_tile,wire_length_um,197778
