# Clock arrival on a tree-stage database

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
set_thread_count $::env(NUM_CORES)
set stage $::env(TREE_STAGE)
load_design $stage.odb $stage.sdc

# Time the clocks as the stage's repair did
# The tree stage estimates from placement with clock wires on M5, and global route from its guides. The constraints
# are read again once the clocks are propagated, as the flow does, because the port budgets follow the mean arrival.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC_FILE)
source $::env(FLOW_DIR)/setup.tcl

# Sort the clk clock pins into registers and macros
set registers {}
set macros {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

# Find the registers that a port reaches or that reach a port
set port_names [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  dict set port_names [get_full_name [sta::Pin_instance [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint] {
  dict set port_names [get_full_name [sta::Pin_instance [get_property $path startpoint]]] 1
}
set ports {}
foreach pin $registers {
  if {[dict exists $port_names [get_full_name [$pin instance]]]} {
    lappend ports $pin
  }
}

# Report each group at the slow and the fast corner
# With both corners loaded the late arrival is the slow corner's and the early arrival the fast corner's, each with
# the constraints' 5% derate.
proc tree_row {label pins property} {
  set times [lmap pin $pins {get_property $pin $property}]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  puts [format "tree_report: %-22s %5d %8.1f %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $minimum $maximum \
    $mean [expr {$maximum - $minimum}] [expr {max($maximum - $mean, $mean - $minimum)}]]
}
puts "tree_report: $stage, clk rising edge, ps"
puts [format "tree_report: %-22s %5s %8s %8s %8s %8s %8s" group pins min max mean spread "off mean"]
foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
  tree_row "registers $corner" $registers $property
  tree_row "port registers $corner" $ports $property
  tree_row "macro clock pins $corner" $macros $property
}
