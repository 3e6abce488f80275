# Layer RC fitted to extraction
# Written by scripts/estimate_vs_extraction.py wire-rc from the fit of run route-3

# Start from the platform's values
source $::env(PLATFORM_DIR)/setRC.tcl

# Layer values
# M2 extracted to estimated, C 0.917 and R 0.862
set_layer_rc -layer M2 -resistance 3.98512E-02 -capacitance 1.69225E-01
# M3 extracted to estimated, C 1.109 and R 0.949
set_layer_rc -layer M3 -resistance 3.44725E-02 -capacitance 1.70736E-01
# M4 extracted to estimated, C 1.168 and R 1.106
set_layer_rc -layer M4 -resistance 2.24610E-02 -capacitance 2.21259E-01
# M5 extracted to estimated, C 0.948 and R 0.960
set_layer_rc -layer M5 -resistance 1.85285E-02 -capacitance 1.62670E-01
# M6 extracted to estimated, C 1.064 and R 0.940
set_layer_rc -layer M6 -resistance 1.11502E-02 -capacitance 1.87419E-01
# M7 extracted to estimated, C 1.052 and R 0.958
set_layer_rc -layer M7 -resistance 1.20048E-02 -capacitance 1.54676E-01

# Placement values
# Signal nets extracted to estimated over the block, C 1.008 and R 0.885
set_wire_rc -signal -resistance 2.85989E-02 -capacitance 1.74710E-01
# Clock nets extracted to estimated over the block, C 0.898 and R 0.829
set_wire_rc -clock -resistance 4.26082E-02 -capacitance 1.29805E-01
