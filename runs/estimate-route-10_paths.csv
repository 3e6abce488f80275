endpoint,startpoint,slack_grt,slack_extracted,difference,wire,cell,clock,wire_share,endpoint_slack_extracted
u_core/first_older$_DFF_P_/D,u_core/g_pipe[0].u_pipe/a_addr[27]$_DFF_P_/QN,17.23,-10.63,-27.87,-28.58,9.06,-8.35,1.03,-15.60
u_core/u_queue/replay_valid$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,20.15,40.76,20.61,-17.05,27.69,9.98,-0.83,17.96
u_core/u_miss/state[1][2]$_SDFFE_PP0P_/D,l2_req_ready,21.30,38.90,17.60,1.31,16.25,0.04,0.07,38.90
u_core/u_queue/entry_replay[11]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,23.55,14.10,-9.45,-27.06,8.55,9.06,2.86,12.44
u_core/u_queue/entry_replay[12]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,25.25,15.10,-10.15,-26.67,8.42,8.10,2.63,13.44
u_core/u_gather/lookup[3][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,26.97,27.27,0.30,-10.48,6.19,4.59,-34.51,11.57
u_core/u_lookup/match_present$_DFF_P_/D,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,28.17,-19.20,-47.37,-29.96,-14.46,-2.95,0.63,-19.20
u_core/u_gather/lookup[0][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,28.68,30.44,1.76,-10.76,7.87,4.65,-6.11,14.74
u_core/u_gather/lookup[8][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,29.25,31.42,2.17,-10.64,4.64,8.17,-4.90,15.72
u_core/u_gather/lookup[6][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,29.76,30.50,0.74,-10.60,3.58,7.75,-14.37,14.79
u_core/u_gather/lookup[8][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,29.78,31.74,1.97,-10.70,4.04,8.63,-5.44,16.04
u_core/u_queue/replay_slot$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,31.03,51.49,20.46,-16.65,27.17,9.94,-0.81,21.28
u_core/u_lookup/match_way[1]$_DFF_P_/D,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,31.32,-19.66,-50.98,-32.12,-14.23,-4.62,0.63,-22.78
u_core/u_gather/lookup[15][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,31.86,32.12,0.26,-10.64,4.94,5.96,-41.62,16.42
u_core/u_gather/lookup[6][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,32.07,30.56,-1.51,-10.67,1.40,7.76,7.07,14.85
u_core/u_lookup/match_way[0]$_DFF_P_/D,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,32.22,-21.12,-53.34,-32.88,-16.28,-4.18,0.62,-21.12
u_core/u_queue/entry_replay[3]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,32.51,21.99,-10.52,-25.89,6.11,9.27,2.46,20.33
u_core/u_gather/lookup[0][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,32.81,32.40,-0.42,-10.89,4.79,5.68,26.23,16.70
u_core/u_gather/lookup[1][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,34.01,35.18,1.17,-11.09,7.66,4.60,-9.45,19.48
u_core/u_gather/lookup[2][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,34.11,32.99,-1.12,-10.74,3.95,5.66,9.56,17.29
u_core/u_gather/lookup[2][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,34.57,31.91,-2.66,-10.75,2.52,5.56,4.04,16.21
u_core/u_gather/lookup[12][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,34.75,34.19,-0.56,-10.78,4.19,6.03,19.30,18.00
u_core/u_gather/lookup[10][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,35.16,33.98,-1.17,-10.55,4.52,4.86,8.99,18.28
u_core/u_miss/miss_closed[0]$_SDFF_PN0_/D,l2_req_ready,36.82,48.33,11.51,1.03,10.83,-0.35,0.09,48.33
u_core/u_gather/lookup[14][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,37.06,38.01,0.96,-10.94,5.53,6.36,-11.44,22.31
u_core/u_gather/lookup[4][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,37.24,36.33,-0.91,-10.70,4.95,4.84,11.75,20.63
u_core/u_gather/lookup[9][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,37.39,35.47,-1.92,-10.77,4.33,4.52,5.61,19.77
u_core/u_gather/lookup[13][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,37.82,41.17,3.35,-10.86,9.29,4.92,-3.24,24.49
u_core/u_gather/lookup[10][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,38.36,35.91,-2.45,-10.62,3.27,4.90,4.34,20.21
u_core/u_gather/lookup[12][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,38.39,35.80,-2.59,-10.75,2.68,5.48,4.15,20.09
u_core/u_gather/lookup[9][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,39.32,34.75,-4.57,-10.90,1.70,4.63,2.38,18.60
u_core/u_queue/entry_replay[15]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,39.53,58.03,18.50,-17.41,24.47,11.44,-0.94,35.23
u_core/g_pipe[1].u_pipe/u_m_gate/u_cell/ENA,u_core/g_pipe[0].u_pipe/a_addr[27]$_DFF_P_/QN,39.95,22.54,-17.42,-26.36,6.35,2.59,1.51,17.57
u_core/u_gather/lookup[15][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,41.90,41.76,-0.15,-10.65,4.38,6.12,73.03,26.06
u_core/u_gather/lookup[14][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,41.92,38.03,-3.88,-11.00,1.19,5.92,2.83,22.27
u_core/u_queue/entry_replay[13]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,42.00,60.60,18.60,-17.31,25.40,10.51,-0.93,37.80
u_core/u_gather/lookup[4][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,42.06,39.45,-2.61,-10.79,3.00,5.19,4.14,23.70
u_core/u_queue/entry_replay[14]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,42.49,59.38,16.89,-17.45,24.01,10.33,-1.03,36.58
u_core/u_gather/lookup[5][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,42.50,41.29,-1.21,-10.88,4.60,5.06,8.98,23.55
u_core/u_gather/lookup[13][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,42.86,42.11,-0.75,-10.94,5.53,4.67,14.63,25.72
u_core/u_gather/lookup[1][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,43.75,38.84,-4.91,-11.29,0.93,5.45,2.30,23.14
u_core/u_request/u_request_gate/u_cell/ENA,l2_req_ready,44.68,68.25,23.57,0.91,9.19,13.47,0.04,68.25
u_core/u_gather/lookup[5][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,45.76,43.45,-2.30,-10.87,3.69,4.88,4.72,26.96
u_core/u_queue/entry_replay[10]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,45.84,67.15,21.31,-16.12,25.93,11.50,-0.76,37.57
u_core/u_drain/g_register[1].entry_block[14]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,46.44,9.17,-37.26,-52.61,10.43,4.91,1.41,9.17
u_core/u_queue/g_entry[14].u_payload_gate/u_cell/ENA,core_ld0_req_valid,46.47,17.05,-29.42,-32.76,-6.93,10.27,1.11,17.05
u_core/u_queue/g_entry[5].u_payload_gate/u_cell/ENA,core_ld0_req_valid,46.90,41.65,-5.25,-8.67,-9.52,12.94,1.65,41.65
u_core/u_queue/entry_state[4][0]$_SDFFE_PP0P_/D,core_ld_flush,47.01,59.82,12.81,-3.54,8.66,7.68,-0.28,24.75
u_core/u_queue/g_entry[9].u_payload_gate/u_cell/ENA,core_ld1_req_valid,47.63,55.84,8.21,1.89,-6.74,13.06,0.23,24.15
u_core/g_pipe[1].u_pipe/u_a_gate/u_cell/ENA,core_st_req_valid,48.22,54.18,5.96,-2.87,-7.12,15.95,-0.48,35.30
u_core/g_pipe[0].u_pipe/w_data[22]$_DFF_P_/D,u_core/g_pipe[0].g_tag[0].u_tag/u_macro/rdata_out[31],48.74,12.17,-36.57,-30.66,-2.71,-3.20,0.84,12.17
u_core/u_queue/entry_replay[7]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,48.81,35.36,-13.46,-25.73,7.94,4.34,1.91,33.69
u_core/u_queue/entry_replay[8]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,49.48,69.63,20.15,-16.23,25.87,10.51,-0.81,39.95
u_core/u_queue/g_entry[8].u_payload_gate/u_cell/ENA,core_ld0_req_valid,49.92,27.68,-22.23,-22.85,-10.80,11.41,1.03,27.68
u_core/g_pipe[1].u_pipe/u_skid_gate/u_cell/ENA,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,51.06,45.17,-5.89,-11.46,-6.47,12.03,1.94,34.51
u_core/u_queue/entry_cause[0][0]$_DFFE_PP_/D,core_ld_flush,51.07,46.34,-4.73,-1.04,-8.22,4.53,0.22,46.34
u_core/g_pipe[1].u_pipe/a_addr[10]$_DFF_P_/D,u_core/u_queue/reentry_entry[0][5]$_SDFF_PN0_/QN,51.07,29.69,-21.38,-38.47,13.99,3.09,1.80,29.07
u_core/u_queue/entry_cause[11][0]$_DFFE_PP_/D,core_ld_flush,51.26,55.28,4.02,-5.23,6.36,2.90,-1.30,51.38
u_core/u_drain/g_register[0].entry_block[14]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,52.41,17.49,-34.92,-52.59,10.43,7.24,1.51,17.49
u_core/u_queue/entry_replay[1]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,52.44,69.69,17.25,-18.47,24.36,11.35,-1.07,46.89
u_core/u_queue/g_entry[0].size[0]$_DFF_P_/D,core_ld0_req_valid,52.45,35.07,-17.39,-22.33,-2.21,7.15,1.28,35.07
u_core/u_queue/entry_cause[5][0]$_DFFE_PP_/D,core_ld_flush,52.70,62.79,10.09,-1.95,7.59,4.45,-0.19,62.79
u_core/u_drain/g_register[1].entry_block[24]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,52.77,16.82,-35.95,-53.29,7.18,10.15,1.48,16.82
u_core/u_queue/entry_replay[0]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,52.88,70.92,18.04,-18.47,25.14,11.37,-1.02,48.12
u_core/u_queue/g_entry[2].u_payload_gate/u_cell/ENA,core_ld0_req_valid,52.90,43.61,-9.29,-11.52,-9.69,11.91,1.24,43.61
u_core/u_queue/entry_replay[9]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,53.22,42.76,-10.45,-27.06,8.19,8.41,2.59,41.10
u_core/u_queue/entry_cause[12][0]$_DFFE_PP_/D,core_ld_flush,53.23,59.92,6.70,-3.04,3.43,6.31,-0.45,59.92
u_core/u_gather/entry_hit[15]$_SDFF_PN0_/D,u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rdata_out[12],53.24,59.93,6.69,-7.57,10.25,4.00,-1.13,55.80
u_core/g_pipe[1].u_pipe/a_addr[14]$_DFF_P_/D,u_core/u_queue/reentry_entry[0][5]$_SDFF_PN0_/QN,53.72,21.62,-32.10,-19.56,-13.37,0.83,0.61,21.62
u_core/u_table/g_entry[1].u_line_gate/u_cell/ENA,u_core/u_lookup/insert_line[3]$_DFFE_PP_/QN,53.84,32.59,-21.25,-12.18,-26.47,17.40,0.57,32.59
u_core/u_drain/g_register[1].entry_block[28]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,55.00,17.88,-37.12,-54.78,12.84,4.82,1.48,17.88
u_core/u_queue/entry_cause[10][0]$_DFFE_PP_/D,core_ld_flush,56.13,68.23,12.10,0.68,8.76,2.66,0.06,58.24
u_core/u_queue/entry_cause[1][0]$_DFFE_PP_/D,core_ld_flush,56.40,66.25,9.85,-4.48,9.83,4.51,-0.46,66.25
u_core/u_queue/g_entry[0].id[0]$_DFF_P_/D,core_ld0_req_valid,56.77,39.09,-17.67,-23.53,-2.13,7.98,1.33,39.09
u_core/g_pipe[1].u_pipe/a_addr[7]$_DFF_P_/D,u_core/u_queue/reentry_entry[0][5]$_SDFF_PN0_/QN,57.08,32.57,-24.51,-38.94,11.30,3.13,1.59,32.57
u_core/u_queue/g_entry[4].u_payload_gate/u_cell/ENA,core_ld0_req_valid,57.30,60.00,2.70,-8.23,-3.50,14.43,-3.05,60.00
u_core/u_queue/entry_replay[2]$_SDFF_PP0_/D,u_core/g_pipe[0].u_pipe/insert_line[11]$_DFF_P_/QN,57.38,39.21,-18.17,-25.86,4.01,3.68,1.42,37.55
u_core/u_drain/g_register[1].entry_block[13]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,57.69,28.15,-29.54,-51.56,17.79,4.23,1.75,28.15
u_core/u_drain/g_register[1].entry_block[25]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,58.27,8.39,-49.88,-56.43,2.22,4.33,1.13,8.39
u_core/u_miss/state[2][2]$_SDFFE_PP0P_/D,l2_req_ready,58.32,73.19,14.87,1.50,13.53,-0.16,0.10,73.19
u_core/u_drain/g_register[1].entry_block[21]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,58.50,5.94,-52.55,-55.37,-2.68,5.49,1.05,5.94
u_core/u_queue/entry_state[5][0]$_SDFFE_PP0P_/D,u_core/g_pipe[0].u_pipe/a_addr[27]$_DFF_P_/QN,58.54,26.21,-32.33,-28.48,0.08,-3.93,0.88,21.24
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[0],u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,58.75,14.98,-43.77,-34.14,5.99,-15.62,0.78,14.98
u_core/u_gather/entry_hit[11]$_SDFF_PN0_/D,u_core/g_pipe[1].g_tag[0].u_tag/u_macro/rdata_out[12],58.83,66.42,7.59,-7.27,9.29,5.58,-0.96,62.29
u_core/u_queue/entry_replay[4]$_SDFF_PP0_/D,u_core/g_pipe[1].u_pipe/insert_line[10]$_DFF_P_/QN,59.19,77.32,18.13,-16.62,24.13,10.62,-0.92,54.52
u_core/u_queue/g_entry[1].u_payload_gate/u_cell/ENA,core_ld0_req_valid,59.25,40.56,-18.70,-10.16,-18.68,10.14,0.54,40.56
u_core/u_drain/g_register[1].entry_block[18]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,59.37,26.67,-32.70,-49.06,11.76,4.60,1.50,26.67
u_core/u_drain/g_register[1].entry_block[11]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,59.58,15.57,-44.01,-54.15,5.29,4.86,1.23,15.57
u_core/g_pipe[0].u_pipe/w_data[20]$_DFF_P_/D,u_core/g_pipe[0].g_tag[0].u_tag/u_macro/rdata_out[31],59.59,22.52,-37.07,-30.03,2.78,-9.82,0.81,22.52
u_core/u_queue/g_entry[1].id[0]$_DFF_P_/D,core_ld0_req_valid,59.92,36.34,-23.58,-23.59,-4.70,4.71,1.00,36.34
u_core/u_gather/lookup[3][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,59.98,58.08,-1.90,-10.51,4.20,4.41,5.54,42.38
u_core/u_queue/g_entry[5].addr[11]$_DFF_P_/D,core_ld0_req_valid,60.58,50.31,-10.27,-16.14,-3.45,9.33,1.57,50.31
u_core/u_queue/g_entry[2].addr[27]$_DFF_P_/D,core_ld0_req_valid,60.83,39.04,-21.78,-25.74,-3.15,7.11,1.18,39.04
u_core/u_table/g_entry[5].u_line_gate/u_cell/ENA,u_core/g_pipe[0].u_pipe/insert_line[24]$_DFF_P_/QN,60.98,30.31,-30.67,-12.38,-20.51,2.22,0.40,28.18
u_core/u_queue/entry_cause[13][0]$_DFFE_PP_/D,core_ld_flush,60.99,60.31,-0.68,0.50,-5.31,4.13,-0.73,60.31
u_core/u_gather/lookup[11][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[9]$_DFF_P_/QN,61.14,61.21,0.07,-10.46,6.66,3.87,-145.33,41.33
u_core/u_drain/g_register[0].entry_block[28]$_DFF_P_/D,u_core/u_gather/drain_index[1]$_SDFFE_PN0P_/QN,61.55,26.97,-34.59,-54.82,12.84,7.38,1.58,26.97
u_core/u_queue/g_entry[10].u_payload_gate/u_cell/ENA,core_ld0_req_valid,61.57,59.03,-2.54,-7.19,-7.78,12.43,2.83,59.03
u_core/g_pipe[0].u_pipe/u_skid_gate/u_cell/ENA,u_core/u_drain/g_register[1].entry_index[1]$_DFF_P_/QN,62.03,38.14,-23.89,-28.92,-9.02,14.05,1.21,37.93
u_core/u_queue/entry_cause[8][0]$_DFFE_PP_/D,core_ld_flush,62.05,56.11,-5.94,-1.03,-9.58,4.67,0.17,56.11
