group,nets,routed_um,grt_um,c_estimate_ff,c_extracted_ff,c_ratio,r_estimate_ohm,r_extracted_ohm,r_ratio,routed_vias,grt_vias
all,68436,765030,746197,146615.0,143033.7,0.976,33729792,31244197,0.926,830850,669648
class clock,1742,33293,33030,6673.1,5711.3,0.856,1553746,1315962,0.847,33514,39097
class hold cell,32,151,148,29.6,24.9,0.844,8973,7794,0.869,205,150
class long,5081,425145,417595,76972.8,78977.6,1.026,12114105,12300855,1.015,229197,187090
class macro input,1,3,2,0.6,0.5,0.925,158,123,0.778,3,4
class short,61580,306439,295421,62939.0,58319.4,0.927,20052810,17619464,0.879,567931,443307
layer M2,28506,93421,89356,19452.3,17398.3,0.894,7644479,6506854,0.851,219899,158327
layer M3,27786,211918,204121,41130.8,39101.0,0.951,13248867,12129330,0.915,353936,289266
layer M4,7235,151811,146840,30964.6,29999.2,0.969,5987191,5795442,0.968,149711,113637
layer M5,2255,125742,124789,21815.5,22283.4,1.021,3223104,3202729,0.994,47783,46778
layer M6,2256,148774,147825,27757.8,28650.5,1.032,3002946,2989264,0.995,50522,51854
layer M7,398,33364,33265,5493.9,5601.4,1.020,623205,620579,0.996,8999,9786
vias 0-4,34426,29631,31673,9111.6,5116.8,0.562,4835199,2966277,0.613,120684,103312
vias 15+,13394,561213,542835,103986.6,106312.6,1.022,21486612,21644642,1.007,545341,437616
vias 5-14,20616,174186,171689,33516.8,31604.4,0.943,7407981,6633279,0.895,164825,128720
worst paths,649,11195,10767,2107.4,2180.0,1.034,482343,478378,0.992,13228,10018
