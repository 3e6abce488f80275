# Timing views at one corner

set corner $::env(VIEWS_CORNER)
set mode $::env(LSU_MODE)
set_thread_count $::env(VIEWS_THREADS)

# Load the corner's libraries alone, the routed block and its parasitics
# The platform names the cell libraries of each corner. The SRAM views are typical only and serve every corner; the
# sensor has a view for each.
set cell_libs $::env([dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner])
set macro_libs [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *droop_temp_sensor*]
set libs [concat $cell_libs $macro_libs [list $::env(SENSOR_VIEWS)/droop_temp_sensor_$corner.lib]]

# Read the clock gates' libraries through copies that keep both CLK to GCLK arcs in shift mode
source [file join [file dirname [info script]] gclk_arc_copy.tcl]
foreach liberty $libs {
  read_liberty [gclk_arc_copy $liberty $::env(VIEWS_LIBERTY_COPIES)]
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
puts "views_timing: $corner corner, $mode mode, [llength $libs] libraries, parasitics from $::env(VIEWS_SPEF)"

# Read the constraints on the built tree
# The parasitics come first, because the port budgets take the registers' mean clock arrival from them.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
if {[info exists ::env(VIEWS_MODEL)]} {
  write_timing_model -library_name lsu_$corner -cell_name lsu $::env(VIEWS_MODEL)
  puts "views_timing: wrote $::env(VIEWS_MODEL)"
}

# Write the resolved constraints
if {[info exists ::env(VIEWS_SDC_OUT)]} {
  write_sdc $::env(VIEWS_SDC_OUT)
  puts "views_timing: wrote $::env(VIEWS_SDC_OUT)"
}

# Write the integration reports
if {[info exists ::env(VIEWS_REPORTS)]} {
  source [file join [file dirname [info script]] views_reports.tcl]
}
