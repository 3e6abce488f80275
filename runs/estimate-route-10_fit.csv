nets,layer,c_ratio,r_ratio
signal,M2,1.058,0.966
signal,M3,1.012,1.004
signal,M4,0.974,1.049
signal,M5,1.010,1.005
signal,M6,1.035,0.997
signal,M7,0.994,0.989
signal,all,0.981,0.930
clock,M2,0.974,0.889
clock,M3,1.033,0.844
clock,M4,0.721,0.873
clock,M5,0.840,0.893
clock,M6,0.872,1.044
clock,M7,1.262,0.936
clock,all,0.856,0.847
