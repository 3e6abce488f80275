nets,layer,c_ratio,r_ratio
signal,M2,1.069,0.978
signal,M3,1.014,1.013
signal,M4,0.979,1.058
signal,M5,1.008,0.995
signal,M6,0.998,0.983
signal,M7,0.997,0.992
signal,all,0.977,0.930
clock,M2,0.937,0.885
clock,M3,1.107,0.850
clock,M4,0.665,0.872
clock,M5,0.947,0.917
clock,M6,1.133,1.022
clock,M7,1.730,1.042
clock,all,0.876,0.864
