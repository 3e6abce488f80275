endpoint,startpoint,slack_grt,slack_extracted,difference,wire,cell,clock,wire_share,endpoint_slack_extracted
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[24],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,4.13,-8.40,-12.54,-25.18,21.33,-8.69,2.01,-8.40
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[36],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,6.73,-6.14,-12.87,-20.87,16.68,-8.69,1.62,-6.14
u_core/u_queue/g_entry[1].u_payload_gate/u_cell/ENA,core_ld0_req_valid,7.18,-24.12,-31.30,-29.18,-20.28,18.17,0.93,-24.12
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[36],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,8.75,-12.65,-21.40,-16.47,16.80,-21.73,0.77,-12.65
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[24],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,9.15,-19.90,-29.04,-21.28,14.42,-22.19,0.73,-19.90
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[36],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,9.93,-15.86,-25.79,-16.22,12.62,-22.19,0.63,-15.86
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[24],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,11.08,-18.28,-29.36,-21.47,13.85,-21.73,0.73,-18.28
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[4],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,13.60,-3.60,-17.20,-22.70,39.56,-34.06,1.32,-3.60
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[9],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,18.38,8.88,-9.50,-23.90,23.17,-8.76,2.52,8.88
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[4],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,20.12,0.54,-19.59,-22.82,36.84,-33.61,1.16,0.54
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[3],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,20.22,3.50,-16.71,-29.09,21.13,-8.76,1.74,3.50
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[19],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,20.57,6.14,-14.42,-27.78,22.12,-8.76,1.93,6.14
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[23],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,20.82,8.12,-12.70,-26.98,23.05,-8.76,2.13,8.12
u_core/u_gather/lookup[15][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,20.89,40.74,19.84,8.04,14.01,-2.20,0.40,-14.05
u_core/u_gather/lookup[12][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,21.18,36.91,15.73,7.77,12.88,-4.92,0.49,-3.35
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[39],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,21.56,-0.41,-21.98,-18.37,5.08,-8.69,0.84,-0.41
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[28],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,22.09,9.37,-12.72,-25.84,21.89,-8.76,2.03,9.37
u_core/u_gather/lookup[12][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,23.08,36.03,12.95,7.70,9.84,-4.60,0.59,-4.23
u_core/g_pipe[1].u_pipe/u_skid_gate/u_cell/ENA,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,24.38,-26.73,-51.11,-38.84,-27.06,14.79,0.76,-26.73
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[30],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,24.53,12.14,-12.39,-25.44,21.81,-8.76,2.05,12.14
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[39],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,24.61,-17.30,-41.91,-17.45,-2.72,-21.73,0.42,-17.30
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[3],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,24.95,11.80,-13.14,-26.14,9.67,3.33,1.99,2.28
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[4],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,25.16,11.46,-13.71,-26.14,9.10,3.33,1.91,1.94
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[15],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,25.22,13.01,-12.21,-25.34,9.80,3.33,2.08,3.49
u_core/u_gather/lookup[3][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,25.26,42.71,17.45,7.90,11.73,-2.18,0.45,-12.07
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[7],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,25.48,13.18,-12.31,-25.95,10.31,3.33,2.11,3.66
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[17],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,25.53,-16.42,-41.95,-23.38,3.17,-21.73,0.56,-16.42
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[58],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,25.85,4.27,-21.58,-11.46,23.95,-34.06,0.53,-0.23
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[14],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,25.96,4.39,-21.56,-23.57,19.32,-17.31,1.09,-15.15
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[6],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,26.43,3.78,-22.65,-24.98,19.64,-17.31,1.10,-15.76
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[37],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,26.44,13.94,-12.50,-26.00,22.25,-8.76,2.08,13.94
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[31],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,26.47,12.89,-13.58,-17.27,21.00,-17.31,1.27,-6.65
u_core/g_pipe[0].u_pipe/u_skid_gate/u_cell/ENA,u_core/u_tag_write/update_set[3]$_DFF_P_/QN,26.65,20.96,-5.69,-13.39,-7.28,14.99,2.35,15.38
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[33],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,26.67,13.64,-13.03,-24.13,19.85,-8.76,1.85,13.64
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[57],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,26.78,23.77,-3.01,-8.33,38.93,-33.61,2.77,17.22
u_core/u_gather/lookup[8][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,27.70,44.73,17.03,7.73,13.82,-4.52,0.45,4.47
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[20],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,27.92,8.26,-19.66,-22.35,20.01,-17.31,1.14,-11.28
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[55],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,27.98,-23.54,-51.52,-21.51,-7.82,-22.19,0.42,-23.54
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[11],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,28.00,-13.21,-41.22,-38.85,12.81,-15.17,0.94,-13.21
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[8],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,28.01,-13.63,-41.64,-39.04,12.57,-15.17,0.94,-13.63
u_core/u_drain/g_register[1].u_entry_gate/u_cell/ENA,u_core/u_gather/tail[1]$_SDFFE_PN0P_/QN,28.05,35.81,7.76,-11.98,1.73,18.01,-1.54,35.81
u_core/u_gather/lookup[8][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,28.31,42.83,14.52,7.69,11.26,-4.42,0.53,2.58
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[12],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,28.71,-13.87,-42.57,-38.94,11.54,-15.17,0.91,-13.87
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[9],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,28.94,-3.80,-32.74,-24.43,25.30,-33.61,0.75,-3.80
u_core/u_drain/unwritten[0][1]$_DFFE_PP_/D,u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,29.09,34.55,5.47,-26.73,41.64,-9.44,-4.89,34.55
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[27],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,29.28,-18.82,-48.10,-20.99,-4.92,-22.19,0.44,-18.82
u_core/u_drain/unwritten[0][3]$_DFFE_PP_/D,u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,29.33,28.19,-1.14,-26.16,40.02,-15.00,22.89,28.19
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[56],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,29.35,8.55,-20.80,-10.77,24.04,-34.06,0.52,1.62
u_core/g_pipe[1].u_pipe/u_a_gate/u_cell/ENA,u_core/u_gather/lookup_pointer[0]$_SDFFE_PN0P_/QN,29.45,-16.48,-45.93,-37.65,-7.10,-1.18,0.82,-16.48
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[42],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,29.50,-5.59,-35.10,-16.74,3.38,-21.73,0.48,-5.59
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[8],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,29.51,-22.72,-52.23,-22.09,3.93,-34.06,0.42,-22.72
u_core/u_lookup/match_way[0]$_DFF_P_/D,u_core/u_gather/lookup_pointer[1]$_SDFFE_PN0P_/QN,29.62,11.16,-18.46,-22.12,-2.91,6.57,1.20,-18.60
u_core/u_gather/lookup[4][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,29.76,45.42,15.66,7.86,12.07,-4.27,0.50,5.17
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[7],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,29.86,-4.16,-34.02,-23.87,23.47,-33.61,0.70,-4.16
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[27],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,30.11,-15.48,-45.60,-21.04,-2.82,-21.73,0.46,-15.48
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[26],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,30.41,11.62,-18.79,-20.80,19.33,-17.31,1.11,-7.93
u_core/g_bank[0].g_way[3].u_data/u_macro/wd_in[29],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,30.98,25.95,-5.03,-15.51,20.24,-9.76,3.09,8.99
u_core/u_gather/lookup[4][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,31.27,46.01,14.74,7.85,11.28,-4.40,0.53,5.75
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[20],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,31.31,-43.04,-74.35,-23.50,-28.67,-22.19,0.32,-43.04
u_core/u_lookup/match_way[1]$_DFF_P_/D,u_core/u_gather/lookup_pointer[1]$_SDFFE_PN0P_/QN,31.52,14.33,-17.19,-22.05,-1.67,6.53,1.28,-15.18
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[39],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,31.54,-8.93,-40.47,-17.45,-0.83,-22.19,0.43,-8.93
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[29],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,31.76,-8.36,-40.12,-23.10,4.72,-21.73,0.58,-8.36
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[25],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,31.84,-9.17,-41.02,-37.28,11.44,-15.17,0.91,-9.17
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[8],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,32.35,-19.53,-51.88,-22.71,4.44,-33.61,0.44,-19.53
u_core/u_gather/lookup[15][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,32.46,51.24,18.78,8.04,12.84,-2.10,0.43,-3.54
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[42],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,32.62,9.89,-22.73,-18.59,4.55,-8.69,0.82,9.89
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[50],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,32.87,-3.89,-36.76,-14.14,11.44,-34.06,0.38,-15.20
u_core/g_pipe[0].u_pipe/u_m_gate/u_cell/ENA,u_core/u_tag_write/update_set[3]$_DFF_P_/QN,32.98,42.90,9.92,-15.79,7.33,18.38,-1.59,27.53
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[14],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,33.56,4.76,-28.79,-18.45,11.84,-22.19,0.64,3.29
u_core/g_bank[3].g_way[0].u_data/u_macro/wd_in[8],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,33.78,26.30,-7.48,-31.20,40.19,-16.47,4.17,26.30
u_core/g_bank[2].g_way[0].u_data/u_macro/wd_in[20],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,34.15,-11.54,-45.69,-27.67,-19.97,1.95,0.61,-22.06
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[20],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,34.44,-36.44,-70.88,-23.36,-25.79,-21.73,0.33,-36.44
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[9],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,34.73,12.42,-22.31,-20.87,20.74,-22.19,0.94,5.84
u_core/g_bank[1].g_way[0].u_data/u_macro/wd_in[21],u_core/u_tag_write/update_set[3]$_DFF_P_/QN,35.03,-4.53,-39.56,-21.21,-21.68,3.33,0.54,-18.87
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[16],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,35.36,-24.49,-59.85,-19.95,-6.29,-33.61,0.33,-29.56
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[52],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,35.50,29.49,-6.01,-19.77,22.52,-8.76,3.29,29.49
u_core/u_drain/g_register[0].u_entry_gate/u_cell/ENA,u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,35.56,47.59,12.03,-26.22,34.72,3.53,-2.18,47.59
u_core/u_gather/lookup[5][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,35.71,49.47,13.76,7.64,10.30,-4.19,0.56,-0.73
u_core/u_gather/lookup[0][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,35.75,51.57,15.82,7.90,12.21,-4.29,0.50,11.31
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[31],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,35.79,6.33,-29.46,-20.07,-0.71,-8.69,0.68,6.33
u_core/u_gather/lookup[5][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,36.26,50.10,13.84,7.65,10.44,-4.25,0.55,-0.10
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[31],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,36.77,-6.90,-43.67,-18.42,-3.52,-21.73,0.42,-6.90
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[11],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,36.87,-4.61,-41.49,-28.50,20.63,-33.61,0.69,-4.61
u_core/u_gather/lookup[0][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,36.97,52.90,15.94,7.89,12.28,-4.24,0.50,12.65
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[43],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,36.98,7.07,-29.91,-11.09,14.80,-33.61,0.37,-5.54
u_core/u_gather/lookup[1][1]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,37.38,49.80,12.42,7.65,9.30,-4.54,0.62,-0.40
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[14],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,37.64,8.98,-28.65,-18.58,11.66,-21.73,0.65,8.95
u_core/u_gather/lookup[1][0]$_SDFFCE_PN0P_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,37.78,51.77,13.99,7.77,10.74,-4.52,0.56,1.57
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[41],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,37.82,0.55,-37.27,-16.64,1.11,-21.73,0.45,0.55
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[19],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,37.85,-2.77,-40.63,-27.96,20.94,-33.61,0.69,-2.77
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[41],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,38.05,18.52,-19.53,-19.10,8.25,-8.69,0.98,18.52
u_core/g_bank[2].g_way[1].u_data/u_macro/wd_in[61],u_core/u_drain/g_register[0].entry_index[0]$_DFF_P_/QN,38.07,31.10,-6.96,-14.14,24.49,-17.31,2.03,11.56
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[23],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,38.27,23.63,-14.64,-15.40,22.95,-22.19,1.05,12.01
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[21],u_core/u_tag_write/update_set[0]$_DFF_P_/QN,38.35,-2.83,-41.17,-23.36,4.37,-22.19,0.57,-2.83
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[0],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,38.39,-9.73,-48.12,-22.99,8.48,-33.61,0.48,-9.73
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[23],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,38.56,-2.86,-41.42,-27.30,19.49,-33.61,0.66,-2.86
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[28],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,38.71,0.01,-38.70,-26.37,21.28,-33.61,0.68,0.01
u_core/u_lookup/insert_line[3]$_DFFE_PP_/D,u_core/g_pipe[1].u_pipe/a_addr[33]$_DFF_P_/QN,39.00,48.04,9.04,4.30,8.17,-3.43,0.48,-15.33
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[16],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,39.17,-17.14,-56.31,-19.74,-2.50,-34.06,0.35,-22.21
u_core/g_bank[0].g_way[2].u_data/u_macro/wd_in[13],u_core/u_drain/g_register[1].entry_index[0]$_DFF_P_/QN,39.24,24.18,-15.06,-22.58,16.28,-8.76,1.50,24.18
