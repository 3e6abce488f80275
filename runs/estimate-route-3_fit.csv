nets,layer,c_ratio,r_ratio
signal,M2,0.917,0.862
signal,M3,1.109,0.949
signal,M4,1.168,1.106
signal,M5,0.948,0.960
signal,M6,1.064,0.940
signal,M7,1.052,0.958
signal,all,1.008,0.885
clock,M2,0.870,0.804
clock,M3,1.117,0.796
clock,M4,0.800,0.908
clock,M5,0.886,0.914
clock,M6,0.870,0.957
clock,M7,2.082,1.094
clock,all,0.898,0.829
