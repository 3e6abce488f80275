group,nets,routed_um,grt_um,c_estimate_ff,c_extracted_ff,c_ratio,r_estimate_ohm,r_extracted_ohm,r_ratio,routed_vias,grt_vias
all,67310,757019,738726,140469.8,140986.7,1.004,35023615,30926942,0.883,821494,668648
class clock,1247,30257,29958,5798.0,5209.5,0.898,1479028,1225982,0.829,30891,35652
class hold cell,48,431,432,79.1,73.0,0.922,18336,15842,0.864,407,331
class long,5169,438220,429425,76414.4,80870.4,1.058,13893297,13468397,0.969,272478,230641
class macro input,9,21,18,4.1,2.8,0.687,1320,942,0.714,27,36
class short,60837,288090,278893,58174.1,54831.0,0.943,19631634,16215778,0.826,517691,401988
layer M2,28561,91869,87820,19996.2,17205.7,0.860,8077666,6390534,0.791,215954,153812
layer M3,26718,211609,203872,39748.4,39014.1,0.982,13940894,12088375,0.867,352482,292947
layer M4,7273,151171,146408,28156.8,30049.7,1.067,6002751,5749593,0.958,148145,113489
layer M5,2184,126371,125539,22082.3,22162.6,1.004,3313317,3173748,0.958,46060,46122
layer M6,2159,140451,139641,24908.3,26644.2,1.070,3011180,2874890,0.955,49838,52340
layer M7,415,35548,35445,5577.8,5910.4,1.060,677808,649801,0.959,9015,9938
vias 0-4,34132,32533,34463,9609.9,5581.3,0.581,5102578,3025399,0.593,118936,100558
vias 15+,12689,568100,550288,101425.2,106982.9,1.055,22576342,21668315,0.960,539364,441096
vias 5-14,20489,156386,153975,29434.7,28422.6,0.966,7344695,6233228,0.849,163194,126994
worst paths,122,4114,4032,845.1,735.8,0.871,243582,193304,0.794,5439,5606
