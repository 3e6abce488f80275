# LSU clock tree, routing and final settings for the ORFS flow

# Clock tree
# Timing repair runs in cts_finish.tcl, after the constraints are read again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sink clustering is left off. With it, leaf clusters of uneven load left the ungated flops 95 ps apart at the slow
# corner, and without it every sink sits six buffers deep and the spread fell to 72 ps (scratch trees on one
# placement, before repair).
export CTS_ARGS = -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
export LSU_SDC_FILE := $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_finish.tcl

# Final report and GDS
# The kit's SRAM abstracts and the sensor's black box have no layout of their own.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*|droop_temp_sensor
