name,figure,value
biela_irc,bench_inversion_cycles,397.9
biela_irc,cell_area_um2,7948.42
biela_irc,core_area_um2,158257
biela_irc,die_area_um2,159986
biela_irc,excepted_endpoints,388
biela_irc,exceptions,16
biela_irc,hold_slack_ns,0.008135
biela_irc,max_delays_ns,16.176
biela_irc,period_ns,1.176
biela_irc,power_mw,186.669
biela_irc,setup_slack_ns,0.131554
biela_irc,synth_cells,40797
biela_irc,timed_endpoints,46840
biela_irc,wire_length_um,631741
biela_irc_eco,bench_inversion_cycles,397.9
biela_irc_eco,cell_area_um2,7942.28
biela_irc_eco,core_area_um2,158257
biela_irc_eco,die_area_um2,159986
biela_irc_eco,excepted_endpoints,388
biela_irc_eco,exceptions,16
biela_irc_eco,hold_slack_ns,0.008445
biela_irc_eco,max_delays_ns,16.176
biela_irc_eco,period_ns,1.176
biela_irc_eco,power_mw,186.986
biela_irc_eco,setup_slack_ns,0.127781
biela_irc_eco,synth_cells,40936
biela_irc_eco,timed_endpoints,46838
biela_irc_eco,wire_length_um,626869
irc_tile,bench_inversion_cycles,397.9
irc_tile,cell_area_um2,4188.92
irc_tile,core_area_um2,6561
irc_tile,die_area_um2,6915.59
irc_tile,excepted_endpoints,7898
irc_tile,exceptions,7
irc_tile,hold_slack_ns,0.006078
irc_tile,max_delays_ns,11.792
irc_tile,period_ns,1.176
irc_tile,power_mw,8.90558
irc_tile,setup_slack_ns,0.020797
irc_tile,synth_cells,24866
irc_tile,timed_endpoints,15574
irc_tile,wire_length_um,205473
