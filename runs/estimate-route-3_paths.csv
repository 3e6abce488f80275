endpoint,startpoint,slack_grt,slack_extracted,difference,wire,cell,clock,wire_share,endpoint_slack_extracted
u_core/u_drain/g_register[1].g_doubleword[1].u_data_gate/u_cell/SE,scan_en,-47.33,-1.44,45.89,8.45,19.75,17.69,0.18,-1.44
u_core/u_table/g_entry[0].u_line_gate/u_cell/SE,scan_en,-46.47,-2.94,43.54,1.46,22.85,19.22,0.03,-2.94
u_core/g_pipe[0].u_pipe/insert_line[0]$_DFF_P_/SE,scan_en,-45.03,-19.24,25.79,2.99,22.13,0.67,0.12,-19.24
u_core/g_pipe[0].u_pipe/insert_line[9]$_DFF_P_/SE,scan_en,-39.34,-12.77,26.57,3.46,22.13,0.97,0.13,-12.77
u_core/g_pipe[0].u_pipe/insert_line[13]$_DFF_P_/SE,scan_en,-38.24,-12.73,25.51,1.70,22.13,1.68,0.07,-12.73
u_core/g_pipe[0].u_pipe/insert_line[32]$_DFF_P_/SE,scan_en,-36.24,-10.50,25.74,2.56,22.13,1.04,0.10,-10.50
u_core/g_pipe[0].u_pipe/insert_line[14]$_DFF_P_/SE,scan_en,-35.87,-10.66,25.21,2.60,22.13,0.48,0.10,-10.66
u_core/g_pipe[0].u_pipe/insert_line[7]$_DFF_P_/SE,scan_en,-33.62,-8.51,25.11,2.12,22.13,0.86,0.08,-8.51
u_core/u_table/g_entry[5].u_line_gate/u_cell/SE,scan_en,-30.97,-6.27,24.70,-1.81,-1.08,27.59,-0.07,-6.27
u_core/g_pipe[0].u_pipe/insert_line[25]$_DFF_P_/SE,scan_en,-29.77,0.01,29.78,4.12,22.13,3.53,0.14,0.01
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[21],u_core/u_gather/lookup[12][1]$_SDFFCE_PN0P_/QN,-29.72,-85.71,-55.99,-33.97,-3.83,-18.19,0.61,-85.71
u_core/g_pipe[0].u_pipe/insert_line[24]$_DFF_P_/SE,scan_en,-29.53,-4.71,24.81,2.29,22.13,0.39,0.09,-4.71
u_core/g_pipe[0].u_pipe/insert_line[16]$_DFF_P_/SE,scan_en,-26.76,0.84,27.59,4.99,22.13,0.46,0.18,0.84
u_core/g_pipe[0].u_pipe/u_w_gate/u_cell/SE,scan_en,-24.27,-33.58,-9.31,-19.30,-1.43,11.43,2.07,-33.58
u_core/u_drain/g_register[1].g_doubleword[2].u_data_gate/u_cell/SE,scan_en,-21.05,-6.57,14.48,-12.74,14.51,12.72,-0.88,-6.57
u_core/u_request/l2_req_addr[4]$_DFF_P_/SE,scan_en,-20.62,-4.10,16.53,1.06,14.60,0.87,0.06,-4.10
u_core/u_queue/entry_cause[5][0]$_DFFE_PP_/D,core_st_req_valid,-20.28,-49.36,-29.08,-5.63,-26.87,3.41,0.19,-49.36
u_core/u_request/l2_req_addr[7]$_DFF_P_/SE,scan_en,-20.21,-4.21,16.00,1.02,14.60,0.38,0.06,-4.21
u_core/u_request/l2_req_addr[3]$_DFF_P_/SE,scan_en,-20.16,-3.89,16.27,0.92,14.60,0.74,0.06,-3.89
u_core/u_request/l2_req_addr[30]$_DFF_P_/SE,scan_en,-19.69,-3.77,15.92,1.10,14.60,0.22,0.07,-3.77
u_core/u_request/l2_req_addr[22]$_DFF_P_/SE,scan_en,-19.69,-4.04,15.65,0.74,14.60,0.32,0.05,-4.04
u_apb/apb_prdata[2]$_SDFF_PP0_/SE,scan_en,-19.52,33.70,53.22,11.69,9.50,32.03,0.22,33.70
u_apb/apb_prdata[11]$_SDFF_PP0_/SE,scan_en,-19.52,33.70,53.21,11.68,9.50,32.03,0.22,33.70
u_apb/apb_prdata[13]$_SDFF_PP0_/SE,scan_en,-19.48,33.75,53.23,11.70,9.50,32.04,0.22,33.75
u_apb/apb_prdata[0]$_SDFF_PP0_/SE,scan_en,-19.48,34.61,54.09,12.41,9.50,32.18,0.23,34.61
u_apb/apb_prdata[31]$_SDFF_PP0_/SE,scan_en,-19.46,33.86,53.32,11.77,9.50,32.05,0.22,33.86
u_apb/apb_prdata[3]$_SDFF_PP0_/SE,scan_en,-19.45,34.82,54.27,12.56,9.50,32.22,0.23,34.82
u_apb/apb_prdata[1]$_SDFF_PP0_/SE,scan_en,-19.14,34.06,53.20,11.64,9.50,32.06,0.22,34.06
u_apb/apb_prdata[7]$_SDFF_PP0_/SE,scan_en,-18.64,36.60,55.24,13.43,9.50,32.31,0.24,36.60
u_apb/apb_prdata[30]$_SDFF_PP0_/SE,scan_en,-18.39,35.35,53.74,12.04,9.50,32.20,0.22,35.35
u_apb/apb_prdata[21]$_SDFF_PP0_/SE,scan_en,-18.15,34.79,52.94,11.36,9.50,32.08,0.21,34.79
u_apb/apb_prdata[4]$_SDFF_PP0_/SE,scan_en,-17.96,36.89,54.86,12.95,9.50,32.41,0.24,36.89
u_apb/apb_prdata[25]$_SDFF_PP0_/SE,scan_en,-17.85,36.63,54.48,12.62,9.50,32.36,0.23,36.63
u_apb/apb_prdata[24]$_SDFF_PP0_/SE,scan_en,-17.79,36.61,54.40,12.54,9.50,32.35,0.23,36.61
u_apb/apb_prdata[18]$_SDFF_PP0_/SE,scan_en,-17.74,36.75,54.49,12.71,9.50,32.28,0.23,36.75
u_core/u_request/l2_req_addr[5]$_DFF_P_/SE,scan_en,-17.71,-2.02,15.70,0.88,14.60,0.22,0.06,-2.02
u_apb/apb_prdata[23]$_SDFF_PP0_/SE,scan_en,-17.60,36.75,54.34,12.56,9.50,32.28,0.23,36.75
u_apb/apb_prdata[16]$_SDFF_PP0_/SE,scan_en,-17.41,35.66,53.07,11.53,9.50,32.03,0.22,35.66
u_apb/apb_prdata[20]$_SDFF_PP0_/SE,scan_en,-17.37,34.96,52.33,10.91,9.50,31.92,0.21,34.96
u_apb/apb_prdata[22]$_SDFF_PP0_/SE,scan_en,-17.33,35.15,52.49,10.92,9.50,32.07,0.21,35.15
u_core/g_pipe[1].u_pipe/u_w_gate/u_cell/SE,scan_en,-17.15,-32.68,-15.53,-22.35,-5.16,11.97,1.44,-32.68
u_apb/apb_prdata[17]$_SDFF_PP0_/SE,scan_en,-16.67,37.05,53.71,11.91,9.50,32.31,0.22,37.05
u_apb/apb_prdata[15]$_SDFF_PP0_/SE,scan_en,-16.46,38.24,54.70,12.74,9.50,32.46,0.23,38.24
u_apb/apb_prdata[5]$_SDFF_PP0_/SE,scan_en,-16.42,38.39,54.80,12.83,9.50,32.47,0.23,38.39
u_apb/apb_prdata[9]$_SDFF_PP0_/SE,scan_en,-16.40,38.20,54.60,12.65,9.50,32.45,0.23,38.20
u_core/g_pipe[0].u_pipe/u_a_gate/u_cell/ENA,core_st_req_valid,-16.17,-19.44,-3.27,-3.55,-12.61,12.89,1.09,-19.44
u_apb/apb_prdata[6]$_SDFF_PP0_/SE,scan_en,-16.04,37.96,54.00,12.23,9.50,32.27,0.23,37.96
u_apb/apb_prdata[19]$_SDFF_PP0_/SE,scan_en,-16.03,38.08,54.11,12.32,9.50,32.29,0.23,38.08
u_core/u_queue/g_entry[1].u_payload_gate/u_cell/ENA,core_ld0_req_valid,-15.96,-47.92,-31.96,-10.14,-28.26,6.44,0.32,-47.92
u_apb/apb_prdata[14]$_SDFF_PP0_/SE,scan_en,-15.72,38.44,54.16,12.37,9.50,32.29,0.23,38.44
u_core/u_request/l2_req_data[243]$_DFF_P_/SE,scan_en,-15.70,-15.49,0.21,-12.26,16.51,-4.05,-59.48,-15.49
u_apb/apb_prdata[8]$_SDFF_PP0_/SE,scan_en,-15.61,38.69,54.29,12.37,9.50,32.42,0.23,38.69
u_core/u_queue/entry_cause[10][0]$_DFFE_PP_/D,core_ld_flush,-15.36,-18.45,-3.09,-4.91,-1.08,2.90,1.59,-18.45
u_core/g_pipe[0].u_pipe/w_id[0]$_DFF_P_/SE,scan_en,-15.33,17.78,33.11,1.88,30.96,0.27,0.06,17.78
u_apb/apb_prdata[10]$_SDFF_PP0_/SE,scan_en,-14.69,39.13,53.81,12.02,9.50,32.29,0.22,39.13
u_core/g_pipe[1].u_pipe/insert_line[11]$_DFF_P_/SE,scan_en,-14.68,9.64,24.32,0.11,22.13,2.08,0.00,9.64
u_apb/apb_prdata[12]$_SDFF_PP0_/SE,scan_en,-14.66,39.19,53.86,11.93,9.50,32.43,0.22,39.19
u_core/u_request/l2_req_data[61]$_DFF_P_/SE,scan_en,-14.29,28.04,42.34,9.68,32.67,-0.01,0.23,28.04
u_core/u_request/l2_req_data[245]$_DFF_P_/SE,scan_en,-14.29,-14.49,-0.19,-12.44,16.51,-4.27,63.82,-14.49
u_core/u_request/l2_req_mask[7]$_DFF_P_/SE,scan_en,-14.19,28.56,42.75,10.04,32.67,0.04,0.23,28.56
u_core/u_request/l2_req_data[254]$_DFF_P_/SE,scan_en,-14.16,-10.74,3.42,-9.74,16.51,-3.35,-2.85,-10.74
u_core/u_request/l2_req_data[244]$_DFF_P_/SE,scan_en,-14.16,-10.82,3.34,-9.81,16.51,-3.36,-2.93,-10.82
u_apb/u_status_channel/destination_data[27]$_SDFF_PN0_/SE,scan_en,-14.04,40.61,54.65,11.28,11.01,32.35,0.21,40.61
u_core/u_request/l2_req_data[242]$_DFF_P_/SE,scan_en,-13.83,-14.49,-0.66,-12.85,16.51,-4.32,19.49,-14.49
u_apb/control_threshold[7]$_SDFF_PN0_/SE,scan_en,-13.73,40.65,54.38,12.28,9.50,32.60,0.23,40.65
u_apb/control_threshold[1]$_SDFF_PN0_/SE,scan_en,-13.72,40.68,54.40,12.29,9.50,32.60,0.23,40.68
u_apb/control_threshold[6]$_SDFF_PN0_/SE,scan_en,-13.70,41.47,55.17,13.03,9.50,32.64,0.24,41.47
u_core/g_bank[0].g_way[0].u_data/u_macro/wd_in[7],u_core/u_gather/lookup[12][1]$_SDFFCE_PN0P_/QN,-13.37,-18.31,-4.95,-39.09,52.33,-18.19,7.90,-18.31
u_core/u_request/l2_req_data[57]$_DFF_P_/SE,scan_en,-12.69,29.60,42.29,9.61,32.67,0.02,0.23,29.60
u_core/u_request/l2_req_data[248]$_DFF_P_/SE,scan_en,-12.41,-14.33,-1.92,-13.95,16.51,-4.48,7.27,-14.33
u_apb/u_status_channel/destination_data[8]$_SDFF_PN0_/SE,scan_en,-12.35,37.38,49.73,11.56,8.23,29.95,0.23,37.38
u_apb/parity_error_count[3]$_SDFF_PN0_/SE,scan_en,-12.27,37.18,49.44,11.40,8.18,29.86,0.23,37.18
u_apb/u_status_channel/destination_data[30]$_SDFF_PN0_/SE,scan_en,-12.25,41.39,53.64,10.47,11.01,32.16,0.20,41.39
u_apb/parity_error_count[2]$_SDFF_PN0_/SE,scan_en,-12.15,37.18,49.33,11.31,8.18,29.84,0.23,37.18
u_core/g_bank[0].g_way[1].u_data/u_macro/wd_in[23],u_core/u_gather/lookup[12][1]$_SDFFCE_PN0P_/QN,-12.12,-82.69,-70.57,-28.69,-23.24,-18.64,0.41,-82.69
u_apb/u_config_channel/held_data[5]$_DFF_P_/SE,scan_en,-12.06,37.90,49.97,11.72,8.18,30.07,0.23,37.90
u_apb/control_threshold[2]$_SDFF_PN0_/SE,scan_en,-12.06,41.68,53.74,11.67,9.50,32.57,0.22,41.68
u_apb/parity_error_count[1]$_SDFF_PN0_/SE,scan_en,-12.04,37.57,49.61,11.52,8.18,29.91,0.23,37.57
u_apb/control_threshold[0]$_SDFF_PN0_/SE,scan_en,-11.98,41.60,53.58,11.56,9.50,32.52,0.22,41.60
u_core/g_pipe[0].u_pipe/w_size[1]$_DFF_P_/SE,scan_en,-11.97,21.35,33.32,2.09,30.96,0.27,0.06,21.35
u_apb/u_status_channel/destination_data[10]$_SDFF_PN0_/SE,scan_en,-11.97,37.35,49.32,11.55,8.23,29.54,0.23,37.35
u_apb/control_threshold[4]$_SDFF_PN0_/SE,scan_en,-11.94,41.61,53.54,11.53,9.50,32.51,0.22,41.61
u_apb/refill_error_count[1]$_SDFF_PN0_/SE,scan_en,-11.94,37.70,49.64,11.54,8.18,29.91,0.23,37.70
u_apb/parity_error_count[0]$_SDFF_PN0_/SE,scan_en,-11.87,38.06,49.93,11.58,8.18,30.17,0.23,38.06
u_apb/u_status_channel/destination_data[11]$_SDFF_PN0_/SE,scan_en,-11.84,37.52,49.36,11.57,8.23,29.56,0.23,37.52
u_apb/refill_error_count[2]$_SDFF_PN0_/SE,scan_en,-11.82,37.88,49.70,11.60,8.18,29.92,0.23,37.88
u_core/g_pipe[0].u_pipe/w_size[0]$_DFF_P_/SE,scan_en,-11.82,22.29,34.11,2.82,30.96,0.34,0.08,22.29
u_apb/u_status_channel/destination_data[14]$_SDFF_PN0_/SE,scan_en,-11.81,37.78,49.58,11.42,8.23,29.93,0.23,37.78
u_core/u_request/l2_req_data[239]$_DFF_P_/SE,scan_en,-11.79,-13.59,-1.80,-13.88,16.51,-4.43,7.72,-13.59
u_apb/u_status_channel/destination_data[13]$_SDFF_PN0_/SE,scan_en,-11.78,37.98,49.77,11.60,8.23,29.94,0.23,37.98
u_apb/u_config_channel/held_data[1]$_DFF_P_/SE,scan_en,-11.75,38.86,50.61,12.15,8.18,30.28,0.24,38.86
u_apb/u_status_channel/destination_data[12]$_SDFF_PN0_/SE,scan_en,-11.74,37.38,49.12,11.37,8.23,29.52,0.23,37.38
u_apb/u_status_channel/destination_data[16]$_SDFF_PN0_/SE,scan_en,-11.69,38.16,49.85,11.68,8.23,29.94,0.23,38.16
u_apb/u_status_channel/destination_data[15]$_SDFF_PN0_/SE,scan_en,-11.68,38.16,49.85,11.67,8.23,29.94,0.23,38.16
u_apb/u_config_channel/held_data[4]$_DFF_P_/SE,scan_en,-11.54,37.97,49.52,10.93,8.40,30.19,0.22,37.97
u_apb/u_status_channel/destination_data[17]$_SDFF_PN0_/SE,scan_en,-11.49,37.45,48.95,11.22,8.23,29.50,0.23,37.45
u_apb/u_config_channel/held_data[6]$_DFF_P_/SE,scan_en,-11.45,37.98,49.43,10.86,8.40,30.17,0.22,37.98
u_apb/u_config_channel/held_data[3]$_DFF_P_/SE,scan_en,-11.41,38.36,49.76,11.17,8.40,30.19,0.22,38.36
u_apb/u_config_channel/held_data[8]$_DFF_P_/SE,scan_en,-11.36,37.67,49.03,10.50,8.40,30.13,0.21,37.67
u_core/u_request/u_request_gate/u_cell/SE,scan_en,-11.19,11.44,22.63,-2.72,12.07,13.28,-0.12,11.44
