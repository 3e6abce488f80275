# Global-route completion

# Take the repair margins off before the constraints are written
source $::env(FLOW_DIR)/margins.tcl
lsu_setup_margins 0
