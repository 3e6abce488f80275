group,nets,routed_um,grt_um,c_estimate_ff,c_extracted_ff,c_ratio,r_estimate_ohm,r_extracted_ohm,r_ratio,routed_vias,grt_vias
all,68219,763754,745497,146571.0,142569.6,0.973,33745166,31286150,0.927,832637,673994
class clock,1270,30727,30404,6138.5,5379.5,0.876,1429433,1234617,0.864,31475,36189
class hold cell,169,2174,2150,384.3,405.6,1.055,81936,76090,0.929,1632,1309
class long,5049,438404,429543,79638.9,81158.6,1.019,13275883,13523598,1.019,273990,227201
class macro input,73,166,164,39.8,22.9,0.576,11828,8492,0.718,245,328
class short,61658,292282,283237,60369.5,55602.9,0.921,18946086,16443352,0.868,525295,408967
layer M2,29121,88729,84994,18647.9,16564.1,0.888,7407284,6252048,0.844,212700,152374
layer M3,27162,215819,207891,41849.5,39929.4,0.954,13385418,12308411,0.920,359494,294148
layer M4,7145,155577,150565,31665.3,30849.1,0.974,6092673,5926876,0.973,152585,116177
layer M5,2261,125867,125049,21967.7,22390.3,1.019,3260371,3224977,0.989,48406,47994
layer M6,2129,143738,143057,26826.0,27149.4,1.012,2959505,2937035,0.992,50363,53466
layer M7,401,34023,33942,5614.6,5687.3,1.013,639915,636803,0.995,9089,9835
vias 0-4,34914,30835,32868,9350.7,5239.9,0.560,4905163,3024690,0.617,121809,102916
vias 15+,12819,574002,556063,106554.4,108702.7,1.020,21742785,21923694,1.008,548148,445181
vias 5-14,20486,158917,156567,30665.9,28627.0,0.934,7097218,6337766,0.893,162680,125897
worst paths,688,9809,9511,1832.5,1846.3,1.008,438220,425556,0.971,11532,9318
