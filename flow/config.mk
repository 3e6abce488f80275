# LSU block settings for the ORFS flow

include $(dir $(DESIGN_CONFIG))synth.mk
include $(dir $(DESIGN_CONFIG))finish.mk

# Synthesis database
export POST_SYNTH_TCL = $(FLOW_DIR)/setup.tcl

# Floorplan
# The outline is 1.6 wide to 1 high. CORE_UTILIZATION counts macros as well as standard cells.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PRE_TAPCELL_TCL = $(FLOW_DIR)/keepout.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Wire model
# Layer RC fitted to sign-off's extraction of run route-3, in place of the platform's values (runs/estimate-route-3.rst)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place.tcl

# Repair
# Electrical repair keeps 15% in hand on slew and load: with none, 85 pins of run route-1 ended over the 320 ps slew
# limit once the routed wires were extracted.
export SLEW_MARGIN ?= 15
export CAP_MARGIN ?= 15
# Hold repair aims at 25 ps at the fast corner: run route-3 repaired to 20 ps on the global-route estimate and kept
# 0.64 ps at sign-off, and a block's hold reads 4 to 6 ps worse in flat timing at the top than alone. Setup repair
# aims at 20 ps, and hold repair leaves that much setup slack on every path it pads, so that hold cells stay off the
# paths that extraction makes critical, such as the write data of the data SRAMs.
export HOLD_SLACK_MARGIN ?= 25
export SETUP_SLACK_MARGIN ?= 20
