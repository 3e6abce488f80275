endpoint,startpoint,slack_grt,slack_extracted,difference,wire,cell,clock,wire_share,endpoint_slack_extracted
u_core/u_gather/lookup[3][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,22.67,9.25,-13.42,-14.86,-0.78,2.22,1.11,-6.59
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[23],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,22.86,-53.34,-76.20,-26.14,-10.68,-39.38,0.34,-53.34
u_core/u_queue/replay_valid$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,23.85,42.84,18.99,4.85,13.01,1.13,0.26,-2.27
u_core/g_bank[0].g_way[3].u_data/u_macro/wd_in[23],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,24.13,-32.22,-56.35,-29.43,-7.37,-19.56,0.52,-32.22
u_core/u_lookup/match_present$_DFF_P_/D,u_core/u_gather/lookup_pointer[1]$_SDFFE_PN0P_/QN,25.11,31.15,6.04,-2.83,9.13,-0.27,-0.47,25.87
u_core/u_queue/entry_cause[0][0]$_DFFE_PP_/D,core_st_req_valid,26.82,17.19,-9.64,-5.12,-7.01,2.50,0.53,17.19
u_core/u_gather/lookup[15][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,27.75,15.86,-11.89,-14.97,-1.82,4.90,1.26,0.03
u_core/u_lookup/match_way[1]$_DFF_P_/D,u_core/u_gather/lookup_pointer[1]$_SDFFE_PN0P_/QN,29.25,36.94,7.69,-2.47,10.14,0.02,-0.32,30.92
u_core/u_gather/lookup[2][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,29.83,20.19,-9.64,-14.68,2.40,2.64,1.52,4.36
u_core/u_gather/lookup[2][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,30.30,19.55,-10.75,-14.71,1.32,2.64,1.37,3.72
u_core/u_lookup/match_way[0]$_DFF_P_/D,u_core/u_gather/lookup_pointer[1]$_SDFFE_PN0P_/QN,30.30,34.18,3.88,-4.60,8.50,-0.02,-1.19,27.44
u_core/first_older$_DFF_P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,30.32,28.78,-1.54,-10.73,6.65,2.54,6.97,10.21
u_core/u_miss/miss_closed[0]$_SDFF_PN0_/D,l2_req_ready,30.37,37.19,6.81,1.69,7.01,-1.90,0.25,37.19
u_core/u_gather/entry_hit[15]$_SDFF_PN0_/D,u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rdata_out[12],30.82,35.04,4.23,-3.21,5.09,2.35,-0.76,32.49
u_core/u_gather/lookup[10][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,30.99,23.18,-7.81,-14.71,2.92,3.98,1.88,7.34
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[52],u_core/u_tag_write/update_valid$_SDFF_PN0_/QN,31.29,-7.18,-38.47,-19.17,12.45,-31.76,0.50,-15.51
u_core/u_gather/lookup[1][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,31.37,17.62,-13.75,-15.00,-1.25,2.50,1.09,1.79
u_core/u_queue/replay_slot$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[23]$_DFF_P_/QN,31.44,9.98,-21.46,-31.05,9.12,0.47,1.45,-0.64
u_core/u_gather/lookup[14][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,32.46,26.11,-6.35,-14.90,3.26,5.29,2.35,10.27
u_core/u_gather/lookup[9][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,33.28,20.12,-13.17,-14.72,-2.16,3.71,1.12,4.28
u_core/u_gather/lookup[13][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,33.54,24.27,-9.27,-14.69,2.45,2.97,1.58,8.43
u_core/u_gather/lookup[10][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,34.14,25.13,-9.01,-14.78,1.73,4.05,1.64,9.30
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[40],u_core/u_tag_write/update_valid$_SDFF_PN0_/QN,34.24,-19.12,-53.36,-17.80,-3.80,-31.76,0.33,-27.45
u_core/u_gather/lookup[9][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,35.21,19.10,-16.11,-14.80,-5.09,3.77,0.92,3.27
u_core/u_gather/entry_hit[11]$_SDFF_PN0_/D,u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rdata_out[12],36.87,42.38,5.51,-2.87,4.93,3.46,-0.52,39.82
u_core/u_drain/g_register[1].u_entry_gate/u_cell/ENA,u_core/u_gather/tail[1]$_SDFFE_PN0P_/QN,36.89,45.59,8.70,-15.64,8.44,15.90,-1.80,45.59
u_core/u_queue/entry_replay[11]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,36.97,57.67,20.70,5.24,12.49,2.97,0.25,11.16
u_core/u_drain/g_register[0].u_entry_gate/u_cell/ENA,u_core/u_gather/tail[1]$_SDFFE_PN0P_/QN,37.06,43.85,6.79,-16.43,7.97,15.25,-2.42,43.85
u_core/u_gather/lookup[14][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,37.32,26.34,-10.98,-14.96,-0.86,4.85,1.36,10.51
u_core/u_queue/entry_replay[12]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,37.35,56.63,19.28,5.17,12.46,1.65,0.27,11.28
u_core/u_gather/lookup[15][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,37.81,25.19,-12.62,-14.93,-2.66,4.97,1.18,9.35
u_core/u_gather/lookup[6][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,37.82,26.48,-11.34,-14.63,2.47,0.81,1.29,10.65
u_core/u_gather/lookup[5][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,38.32,24.36,-13.96,-14.92,-2.02,2.98,1.07,8.53
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[54],u_core/u_tag_write/update_valid$_SDFF_PN0_/QN,38.39,-20.31,-58.70,-20.73,-6.21,-31.76,0.35,-28.65
u_core/u_gather/lookup[13][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,38.63,24.85,-13.79,-14.75,-1.67,2.64,1.07,9.01
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[15],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,38.80,-29.65,-68.45,-29.67,0.95,-39.73,0.43,-29.65
u_core/u_gather/lookup[1][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,39.04,23.42,-15.62,-15.04,-5.07,4.50,0.96,7.59
u_core/u_invalidate/waiting_line[28]$_DFFE_PP_/D,l2_inv_valid,39.15,46.31,7.17,-3.02,13.13,-2.94,-0.42,46.31
u_core/u_invalidate/waiting_line[2]$_DFFE_PP_/D,l2_inv_valid,39.36,45.35,5.99,-3.92,12.44,-2.53,-0.65,45.35
u_core/u_queue/entry_cause[10][0]$_DFFE_PP_/D,core_st_req_valid,39.44,23.37,-16.07,-5.64,-10.55,0.12,0.35,23.37
u_core/u_gather/entry_hit[7]$_SDFF_PN0_/D,u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rdata_out[12],39.87,44.62,4.75,-3.06,4.82,2.99,-0.64,42.06
u_core/u_gather/lookup[6][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,40.14,26.72,-13.42,-14.67,0.39,0.87,1.09,10.89
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[29],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,40.25,-39.06,-79.31,-22.42,-17.16,-39.73,0.28,-39.06
u_core/u_invalidate/waiting_line[27]$_DFFE_PP_/D,l2_inv_valid,40.29,46.95,6.67,-3.54,13.34,-3.13,-0.53,46.95
u_core/u_queue/entry_replay[3]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,40.33,58.19,17.86,4.10,10.82,2.94,0.23,17.65
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[7],u_core/u_drain/fetch_doubleword[0]$_DFFE_PP_/QN,40.36,15.61,-24.75,-31.45,2.32,4.38,1.27,12.91
u_core/g_bank[1].g_way[1].u_data/u_macro/wd_in[3],u_core/u_drain/fetch_doubleword[0]$_DFFE_PP_/QN,40.90,7.67,-33.23,-32.60,-4.69,4.06,0.98,4.68
u_core/u_invalidate/waiting_line[1]$_DFFE_PP_/D,l2_inv_valid,41.02,47.24,6.21,-4.10,11.90,-1.58,-0.66,47.24
u_core/u_gather/lookup[5][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,41.34,25.65,-15.69,-14.93,-3.65,2.89,0.95,9.81
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[15],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,41.54,-6.88,-48.42,-30.92,1.16,-18.67,0.64,-6.88
u_core/u_invalidate/waiting_line[30]$_DFFE_PP_/D,l2_inv_valid,41.95,55.94,14.00,1.08,16.44,-3.53,0.08,55.94
u_core/u_queue/entry_cause[13][0]$_DFFE_PP_/D,core_st_req_valid,42.07,35.04,-7.03,-4.36,-6.16,3.49,0.62,35.04
u_core/u_invalidate/waiting_line[25]$_DFFE_PP_/D,l2_inv_valid,42.13,50.99,8.86,-2.34,14.60,-3.39,-0.26,50.99
u_core/g_pipe[1].u_pipe/u_m_gate/u_cell/ENA,u_core/g_pipe[0].u_pipe/a_addr[9]$_DFF_P_/QN,42.37,43.55,1.19,-13.72,5.21,9.69,-11.55,22.67
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[52],u_core/u_tag_write/update_valid$_SDFF_PN0_/QN,42.63,-0.50,-43.13,-19.16,8.14,-32.11,0.44,-8.84
u_core/u_queue/g_entry[7].u_payload_gate/u_cell/ENA,core_ld_flush,42.91,54.15,11.24,-6.04,3.20,14.08,-0.54,54.15
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[60],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,43.03,37.12,-5.90,-9.42,22.19,-18.67,1.60,37.12
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[28],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,43.44,27.44,-16.00,-20.47,23.14,-18.67,1.28,27.44
u_core/u_request/u_request_gate/u_cell/ENA,l2_req_ready,43.76,61.27,17.51,1.27,7.68,8.56,0.07,61.27
u_core/u_invalidate/waiting_line[13]$_DFFE_PP_/D,l2_inv_valid,43.77,51.68,7.91,0.90,11.35,-4.33,0.11,51.68
u_core/u_queue/entry_cause[11][0]$_DFFE_PP_/D,core_st_req_valid,43.91,25.55,-18.36,-5.61,-12.98,0.23,0.31,25.55
u_core/u_miss/state[1][2]$_SDFFE_PP0P_/D,l2_req_ready,43.95,61.95,18.00,2.46,17.11,-1.56,0.14,61.95
u_core/u_queue/entry_replay[15]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,43.97,63.95,19.97,5.21,11.67,3.10,0.26,49.04
u_core/u_queue/g_entry[14].u_payload_gate/u_cell/ENA,core_ld0_req_valid,44.44,2.53,-41.91,-37.28,-12.65,8.03,0.89,2.53
u_core/u_queue/entry_cause[8][0]$_DFFE_PP_/D,core_st_req_valid,44.66,30.84,-13.82,-5.30,-10.36,1.84,0.38,30.84
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[15],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,44.77,-23.48,-68.25,-29.73,0.86,-39.38,0.44,-23.48
u_core/g_pipe[0].u_pipe/u_m_gate/u_cell/ENA,u_core/u_gather/lookup[9][0]$_SDFFCE_PN0P_/QN,44.95,45.76,0.82,-22.45,11.95,11.32,-27.55,45.76
u_core/u_invalidate/waiting_line[15]$_DFFE_PP_/D,l2_inv_valid,45.64,57.75,12.10,1.54,13.75,-3.18,0.13,57.75
u_core/g_bank[0].g_way[3].u_data/u_macro/wd_in[28],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,45.81,28.03,-17.78,-20.60,22.38,-19.56,1.16,28.03
u_core/g_bank[0].g_way[3].u_data/u_macro/wd_in[29],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,46.04,-15.20,-61.24,-25.11,-16.58,-19.56,0.41,-15.20
u_core/u_queue/entry_replay[13]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,46.16,65.88,19.72,5.26,12.57,1.89,0.27,54.52
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[29],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,46.60,-12.53,-59.13,-25.21,-15.25,-18.67,0.43,-12.53
u_core/u_queue/entry_replay[14]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,46.66,64.85,18.19,5.18,11.27,1.74,0.28,53.99
u_core/u_invalidate/waiting_line[29]$_DFFE_PP_/D,l2_inv_valid,46.70,58.07,11.37,0.52,15.09,-4.25,0.05,58.07
u_core/u_queue/g_entry[5].u_payload_gate/u_cell/ENA,core_ld0_req_valid,46.76,30.14,-16.62,-13.65,-14.20,11.22,0.82,30.14
u_core/u_table/g_entry[5].u_line_gate/u_cell/ENA,u_core/g_pipe[0].u_pipe/insert_line[24]$_DFF_P_/QN,46.97,13.28,-33.69,-16.03,-16.17,-1.48,0.48,13.28
u_core/u_invalidate/waiting_line[14]$_DFFE_PP_/D,l2_inv_valid,48.14,61.24,13.10,2.42,13.83,-3.16,0.18,61.24
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[29],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,48.63,-30.24,-78.88,-22.43,-17.07,-39.38,0.28,-30.24
u_core/u_queue/g_entry[8].u_payload_gate/u_cell/ENA,core_ld0_req_valid,48.70,34.20,-14.50,-28.00,2.06,11.44,1.93,34.20
u_core/g_pipe[1].u_pipe/u_skid_gate/u_cell/ENA,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,49.02,42.44,-6.58,-13.89,-11.94,19.25,2.11,40.26
u_core/u_queue/g_entry[2].u_payload_gate/u_cell/ENA,core_ld0_req_valid,49.15,34.83,-14.32,-16.49,-8.70,10.87,1.15,34.83
u_core/u_queue/entry_cause[1][0]$_DFFE_PP_/D,core_st_req_valid,50.02,42.44,-7.58,-3.55,-6.54,2.51,0.47,42.44
u_core/u_drain/unwritten[0][1]$_DFFE_PP_/D,u_core/u_gather/tail[1]$_SDFFE_PN0P_/QN,50.30,43.55,-6.75,-15.16,6.31,2.11,2.25,43.55
u_core/u_queue/entry_replay[10]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[9]$_DFF_P_/QN,50.34,71.97,21.63,5.15,13.13,3.34,0.24,24.62
u_core/u_queue/g_entry[0].size[0]$_DFF_P_/D,core_ld0_req_valid,50.34,29.36,-20.98,-26.55,-1.54,7.11,1.27,29.36
u_core/u_gather/lookup[0][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/QN,50.57,41.48,-9.10,-15.00,3.39,2.51,1.65,25.64
u_core/u_invalidate/waiting_line[24]$_DFFE_PP_/D,l2_inv_valid,50.94,62.63,11.69,2.01,13.18,-3.50,0.17,62.63
u_core/g_bank[1].g_way[1].u_data/u_macro/wd_in[6],u_core/u_drain/fetch_doubleword[0]$_DFFE_PP_/QN,51.64,14.63,-37.01,-31.33,-9.74,4.06,0.85,11.30
u_core/u_invalidate/waiting_line[32]$_DFFE_PP_/D,l2_inv_valid,51.80,65.46,13.66,1.58,15.29,-3.21,0.12,65.46
u_core/u_queue/entry_replay[8]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[23]$_DFF_P_/QN,52.62,36.25,-16.37,-31.38,13.88,1.13,1.92,25.63
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[48],u_core/u_tag_write/update_valid$_SDFF_PN0_/QN,52.90,4.29,-48.61,-19.21,2.35,-31.76,0.40,-4.05
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[0],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,53.27,-0.31,-53.58,-32.56,18.71,-39.73,0.61,-0.31
u_core/u_invalidate/waiting_line[31]$_DFFE_PP_/D,l2_inv_valid,53.28,64.94,11.66,1.62,13.77,-3.73,0.14,64.94
u_core/u_invalidate/waiting_line[7]$_DFFE_PP_/D,l2_inv_valid,53.43,61.98,8.55,-2.76,14.18,-2.88,-0.32,61.98
u_core/u_queue/g_entry[9].u_payload_gate/u_cell/ENA,core_ld1_req_valid,53.68,46.58,-7.09,-12.52,-6.71,12.14,1.77,32.71
u_core/u_invalidate/waiting_line[4]$_DFFE_PP_/D,l2_inv_valid,53.71,61.52,7.80,-3.98,13.23,-1.45,-0.51,61.52
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[49],u_core/u_gather/lookup[9][0]$_SDFFCE_PN0P_/QN,53.85,28.24,-25.61,-16.48,7.24,-16.37,0.64,18.34
u_core/u_queue/entry_replay[0]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[23]$_DFF_P_/QN,53.93,34.18,-19.75,-31.90,10.28,1.87,1.62,23.56
u_core/u_invalidate/waiting_line[6]$_DFFE_PP_/D,l2_inv_valid,53.95,60.53,6.58,-3.80,14.45,-4.07,-0.58,60.53
u_core/g_pipe[1].u_pipe/m_stale$_DFF_P_/D,u_core/u_miss/miss_valid[1]$_SDFF_PN0_/QN,54.02,13.30,-40.73,-18.69,-27.79,5.75,0.46,13.30
