group,nets,routed_um,grt_um,c_estimate_ff,c_extracted_ff,c_ratio,r_estimate_ohm,r_extracted_ohm,r_ratio,routed_vias,grt_vias
all,69310,766466,747687,146950.0,143636.7,0.977,33931727,31415901,0.926,838796,676086
class clock,1729,32383,32131,6509.6,5589.9,0.859,1531043,1296884,0.847,33480,39162
class hold cell,124,1365,1358,247.4,246.2,0.995,54761,49987,0.913,1132,1019
class long,5025,419569,412018,75931.0,78192.6,1.030,11974470,12187791,1.018,229431,186267
class macro input,22,59,55,13.3,8.8,0.660,3748,2803,0.748,74,95
class short,62410,313090,302125,64248.6,59599.2,0.928,20367705,17878436,0.878,574679,449543
layer M2,28602,92737,88844,19333.7,17239.4,0.892,7594755,6445450,0.849,217715,156650
layer M3,28189,214992,207179,41737.2,39760.4,0.953,13449441,12294384,0.914,358610,293803
layer M4,7542,153304,148207,31232.2,30322.2,0.971,6093561,5912861,0.970,154386,116506
layer M5,2274,123968,123084,21510.1,22143.1,1.029,3176033,3152288,0.993,47351,46599
layer M6,2299,149573,148593,27908.0,28888.6,1.035,3025472,3022512,0.999,52041,53079
layer M7,404,31892,31780,5228.7,5283.1,1.010,592464,588406,0.993,8693,9449
vias 0-4,34784,30343,32422,9270.3,5227.6,0.564,4906938,3013887,0.614,122104,104850
vias 15+,13559,561483,543087,104087.2,106647.6,1.025,21534391,21700592,1.008,549015,440116
vias 5-14,20967,174640,172178,33592.5,31761.6,0.945,7490399,6701421,0.895,167677,131120
worst paths,723,11061,10733,2076.7,2112.2,1.017,464694,451583,0.972,11999,9499
