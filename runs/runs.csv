run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
irc_tile_route_first,irc_tile,final,0.0116,0.0,-0.0076,49,0,,uncommitted
irc_tile_route_rvt_hold_cells,irc_tile,final,0.0111,0.0,-0.0058,,0,,uncommitted
irc_tile_route_slvt_hold_cells,irc_tile,final,-0.0054,-0.0078,-0.0001,,0,,uncommitted
irc_tile_route_rt_in_min,irc_tile,final,0.0028,0.0,0.0053,37,0,4168,2a5559d
irc_tile_signoff_rt_in_min,irc_tile,signoff,0.0275,0.0,0.0072,37,0,4137.1,2a5559d
irc_tile_route_m4_reserve,irc_tile,final,0.0054,0.0,0.0058,17,0,4167,b91d5b0
irc_tile_signoff_m4_reserve,irc_tile,signoff,0.0289,0.0,0.0084,17,0,4136.3,b91d5b0
biela_irc_handoff_views,biela_irc,place,-0.1650,-8.4348,,,,7983.5,1da49b2
biela_irc_handoff_views,biela_irc,cts,-0.0712,-4.5579,0.0101,,,8244.4,1da49b2
biela_irc_scan_in_100,biela_irc,place,0.0399,0.0,,,,8290.7,b3d3151
biela_irc_scan_in_100,biela_irc,cts,0.0024,0.0,0.0100,,,8608.9,b3d3151
biela_irc_strip_tap_trunk_1,biela_irc,cts,0.0084,0.0,0.0101,,,8687.0,e35f453
biela_irc_route_first,biela_irc,grt,0.0307,0.0,0.0100,91,,,uncommitted
biela_irc_route_first,biela_irc,route,,,,91,726,,uncommitted
biela_irc_sram_pin_edges,biela_irc,place,-0.0024,-0.0024,,,,8152.6,600b428
biela_irc_sram_pin_edges,biela_irc,cts,0.0050,0.0,0.0101,,,8325.8,600b428
biela_irc_sram_pin_edges,biela_irc,grt,0.0417,0.0,0.0101,78,,,600b428
biela_irc_sram_pin_edges,biela_irc,route,,,,78,0,,600b428
biela_irc_horizontal_reserve,biela_irc,grt,0.0419,0.0,0.0102,5,,10178.9,37ae2fc
biela_irc_horizontal_reserve,biela_irc,route,0.0462,0.0,0.0110,5,0,10178.9,37ae2fc
biela_irc_horizontal_reserve_10,biela_irc,grt,0.0217,0.0,0.0102,1,0,,uncommitted
irc_tile_signoff_final,irc_tile,signoff,0.0289,0.0,0.0084,17,0,4136.3,08931b4
biela_irc_scan_chains,biela_irc,place,0.0423,0.0,,,,8959.4,cd39f5f
biela_irc_scan_chains,biela_irc,cts,0.0265,0.0,0.0101,,,9194.7,cd39f5f
biela_irc_noise_cures_off,biela_irc,grt,0.0452,0.0,0.0100,9,,9302.9,uncommitted
biela_irc_noise_cures_off,biela_irc,route,,,,9,0,9302.9,uncommitted
biela_irc_noise_cures_off,biela_irc,final,0.0495,0.0,0.0093,9,0,9302.9,uncommitted
biela_irc_m6_reserve_5,biela_irc,grt,0.0286,0.0,0.0101,1,,9286.8,uncommitted
biela_irc_reserve_10_no_cures,biela_irc,grt,0.0286,0.0,0.0101,1,,9286.8,113e1c2
biela_irc_reserve_10_no_cures,biela_irc,route,,,,1,0,9286.8,113e1c2
biela_irc_reserve_10_no_cures,biela_irc,final,0.0345,0.0,0.0104,1,0,9286.8,113e1c2
biela_irc_signoff,biela_irc,signoff,0.0417,0.0,0.0101,1,0,9295.2,797f872
biela_irc_signoff_final,biela_irc,signoff,0.0417,0.0,0.0101,1,0,9295.2,1a495d1
biela_irc_tile_8343,biela_irc,grt,0.0326,0.0,0.0101,7,,9154.1,e734eb4
biela_irc_tile_8343,biela_irc,final,0.0437,0.0,0.0094,7,0,9154.1,e734eb4
biela_irc_gap_rows_m8_10,biela_irc,final,0.0435,0.0,0.0095,2,0,,uncommitted
biela_irc_gap_rows_first_grid,biela_irc,final,0.0334,0.0,0.0094,1,2,,uncommitted
biela_irc_reserve_5,biela_irc,final,0.0287,0.0,0.0101,1,2,,uncommitted
biela_irc_srams_raised,biela_irc,final,0.0265,0.0,0.0095,6,0,,uncommitted
biela_irc_sram_m6_8p64,biela_irc,final,0.0408,0.0,0.0098,2,0,,uncommitted
biela_irc_sram_grid,biela_irc,grt,0.0274,0.0,0.0100,1,,9237.4,c982185
biela_irc_sram_grid,biela_irc,final,0.0343,0.0,0.0094,1,0,9237.4,c982185
biela_irc_no_m6_reserve_srams,biela_irc,final,0.0279,0.0,0.0098,7,0,,uncommitted
biela_irc_m8_2um,biela_irc,final,0.0320,0.0,0.0096,3,0,,uncommitted
release_irc_tile,irc_tile,signoff,0.0217,0.0,0.0060,,0,4155.8,d38d801
release_biela_irc,biela_irc,signoff,0.0600,0.0,0.0099,2,0,9219.1,d38d801
biela_irc_main_e9154e9,biela_irc,grt,0.0328,0.0,0.0108,0,,9219.1,e9154e9
biela_irc_main_e9154e9,biela_irc,final,0.0426,0.0,0.0101,0,0,9219.1,e9154e9
biela_irc_stream_span_fence,biela_irc,grt,0.0316,0.0,0.0102,7,0,,uncommitted
biela_irc_rows_cut_over_srams,biela_irc,grt,0.0351,0.0,0.0100,2,0,,uncommitted
biela_irc_fence_sram1_57p9,biela_irc,grt,0.0151,0.0,0.0100,7,0,,uncommitted
biela_irc_west_sram_pair,biela_irc,final,0.0399,0.0,0.0104,1,0,,uncommitted
biela_irc_sram_pairs,biela_irc,grt,0.0377,0.0,0.0104,1,0,,uncommitted
biela_irc_sram_pairs_m8,biela_irc,final,0.0506,0.0,0.0099,1,0,,uncommitted
biela_irc_sram_pairs_gap_10p8,biela_irc,final,0.0310,0.0,0.0089,1,0,,uncommitted
biela_irc_sram_pairs_kept,biela_irc,grt,0.0339,0.0,0.0107,0,0,9252.6,aeab9b0
biela_irc_sram_pairs_kept,biela_irc,final,0.0431,0.0,0.0102,0,0,9252.6,aeab9b0
irc_tile_rebuilt_1_1,irc_tile,final,0.019357,0.0,0.006134,,0,4255.51,638a647
irc_tile_edge_input_buffers,irc_tile,final,0.030272,0.0,0.010137,,0,,uncommitted
irc_tile_return_registers_at_pins,irc_tile,place,-0.0862,-0.7595,,,,,uncommitted
irc_tile_timer_joint_inputs_off,irc_tile,final,0.021667,0.0,0.010177,,0,4271.55,9d895c9
biela_irc_rebuilt_1_1,biela_irc,final,0.053173,0.0,0.010036,0,0,9163.97,638a647
biela_irc_tile_edge_buffers,biela_irc,final,0.039530,0.0,0.009519,,0,,uncommitted
biela_irc_east_pair_on_vdd,biela_irc,final,0.023907,0.0,0.009737,0,0,,uncommitted
biela_irc_timer_joint_inputs_off,biela_irc,final,0.041544,0.0,0.009700,,0,,uncommitted
biela_irc_hold_margin_13,biela_irc,final,0.031861,0.0,0.011254,,0,,uncommitted
biela_irc_east_rows_empty,biela_irc,final,0.027964,0.0,0.011304,0,0,9362.72,9d895c9
biela_irc_port_buffers_hold_16,biela_irc,final,0.047336,0.0,0.014171,0,0,9155.2,b8bac3a
release_1_2_second_start_tile,irc_tile,final,0.021667,0.0,0.010177,,0,4271.55,c05e582
release_1_2_second_start_top,biela_irc,final,0.027964,0.0,0.011304,0,0,9362.72,c05e582
release_1_2_tile,irc_tile,final,0.021667,0.0,0.010177,,0,4271.55,b8bac3a
release_1_2_top,biela_irc,final,0.047336,0.0,0.014171,0,0,9155.2,b8bac3a
irc_tile_hold_margin_10,irc_tile,final,0.021772,0.0,0.006838,,0,,uncommitted
biela_irc_hold_margin_10,biela_irc,final,0.048204,0.0,0.009720,,0,,uncommitted
irc_tile_hold_margin_8,irc_tile,final,0.018649,0.0,0.005779,,0,,uncommitted
biela_irc_hold_margin_8,biela_irc,final,0.033984,0.0,0.008115,,0,,uncommitted
irc_tile_constant_operands_hold_8,irc_tile,final,0.024423,0.0,0.007979,,0,4175.77,07cf302
biela_irc_constant_operands_hold_8,biela_irc,final,0.097035,0.0,0.007045,,0,8174.38,07cf302
release_1_3_first_start_tile,irc_tile,signoff,0.024423,0.0,0.007979,,0,4175.77,dfe053a
release_1_3_first_start_top,biela_irc,signoff,0.097035,0.0,0.007045,0,0,8174.38,dfe053a
release_1_3_tile,irc_tile,signoff,0.024423,0.0,0.007979,,0,4175.77,aed09ca
release_1_3_top,biela_irc,signoff,0.097035,0.0,0.007045,0,0,8174.38,aed09ca
spares_tile,irc_tile,signoff,0.020797,0.0,0.006078,,0,4188.92,bfbb95b
spares_top_no_margin_recip_1_3,biela_irc,signoff_slack,0.067579,0.0,0.007883,,,,bfbb95b
spares_top_no_margin,biela_irc,final,0.0336,0.0,0.0069,,0,,6bfe723
spares_top,biela_irc,signoff,0.12851,0.0,0.008445,0,0,7942.3,06a8c5a
release_1_4_tile,irc_tile,signoff,0.020797,0.0,0.006078,,0,4188.92,60ef910
release_1_4_top,biela_irc,signoff,0.12851,0.0,0.008445,0,0,7942.3,60ef910
record_1_5_top,biela_irc,signoff,0.131554,0.0,0.008135,0,0,7948.42,db7b506
release_1_5_tile,irc_tile,signoff,0.020797,0.0,0.006078,,0,4188.92,842e9e1
release_1_5_top,biela_irc,signoff,0.131554,0.0,0.008135,0,0,7948.42,842e9e1
