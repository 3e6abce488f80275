nets,layer,c_ratio,r_ratio
signal,M2,1.044,0.963
signal,M3,1.024,1.003
signal,M4,0.974,1.061
signal,M5,1.025,1.001
signal,M6,1.035,0.999
signal,M7,0.979,0.989
signal,all,0.983,0.930
clock,M2,0.965,0.885
clock,M3,1.054,0.844
clock,M4,0.694,0.882
clock,M5,0.838,0.887
clock,M6,0.982,1.045
clock,M7,1.276,0.974
clock,all,0.859,0.847
