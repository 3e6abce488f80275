# Placement repair

# Repair setup before legalization
# The stock flow repairs setup only after the clock tree. Repairing here shows which paths the RTL must cut, since
# what stays negative after sizing and buffering is logic depth.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Add the spare cells once placement repair is done
source $::env(FLOW_DIR)/spares.tcl

# Connect the supplies of every cell added since the power grid
global_connect
