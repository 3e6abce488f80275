# Global-route repair margins

# Keep 30% in hand on slew and load at global route
# Electrical repair before routing keeps 15%, which left 38 pins up to 14 ps over the 320 ps slew limit and one
# output over its load limit once the routed wires were extracted (run signoff-5). Most were hold cells (HB1xp67)
# driving four SRAM inputs over 42 um, at 247 ps on the global-route estimate and 334 ps extracted. The router's
# estimate is the last one before the wires are drawn, so its repair keeps the larger margin.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
puts "grt_prepare.tcl: repair keeps $::env(SLEW_MARGIN)% slew and $::env(CAP_MARGIN)% load margin"

# Give the router 3% more of each layer
# The floorplan leaves a quarter of every layer to the detailed router. After the repair above, the incremental
# global route ended with six gcells one track over in the load queue's corner (build of commit f6e8f3f) and the
# router itself asked for 22%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.22

# Give the estimate-sensitive endpoints their repair margin
# The macro clock pins' share that follows the clock estimate needs the global routes, so it is added when the
# stage's timing repair starts: the stock step is wrapped once.
source $::env(FLOW_DIR)/margins.tcl
lsu_setup_margins 25
if {[info commands ::lsu_stock_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::lsu_stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    lsu_clock_error_margins 35
    ::lsu_stock_repair_timing_helper {*}$args
  }
}
