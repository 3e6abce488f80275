# Wire estimate against extraction

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
set_thread_count $::env(NUM_CORES)
set out_dir $::env(COMPARE_DIR)
file mkdir $out_dir

# Choose the side
# With COMPARE_SPEF set the session reads the routed database and that extraction, else the global-route database
# and the global-route estimate. LAYER_PARASITICS_FILE, when set, replaces the platform's layer RC in load_design.
if {[info exists ::env(COMPARE_SPEF)]} {
  set side extracted
  set other estimate
  load_design 5_3_fillcell.odb 5_route.sdc
} else {
  set side estimate
  set other extracted
  load_design 5_1_grt.odb 5_1_grt.sdc
}
puts "estimate_vs_extraction: $side side"
set_propagated_clock [all_clocks]

# Annotate the wires
if {$side eq "extracted"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(COMPARE_SPEF)
  }
} else {
  estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
  file rename -force $out_dir/estimate_slow.spef $out_dir/estimate.spef
  file delete $out_dir/estimate_fast.spef
}

# Read the committed constraints as the ECO does
# The port budgets count from the registers' mean clock arrival, so the constraints are read once the clocks are
# propagated on these wires. scan_en is freed again afterwards.
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC_FILE)
source $::env(FLOW_DIR)/setup.tcl

# Record the totals
set summary [open $out_dir/$side.summary w]
puts $summary "wns [sta::worst_slack -max]"
puts $summary "tns [sta::total_negative_slack -max]"
close $summary
report_worst_slack -max -digits 2
report_tns -digits 1

proc write_path {channel tag path} {
  set points [get_property $path points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set end [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex $points end] arrival]
  puts $channel [list path $tag $start $end [get_property $path slack] $arrival]
  foreach point $points {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set instance [string range $pin_name 0 [string last / $pin_name]-1]
    if {$instance eq ""} {
      set instance -
      set net_name $pin_name
    } else {
      set net_name [get_full_name [get_nets -of_objects $pin]]
    }
    puts $channel [list point $pin_name $instance [get_property $pin direction] $net_name \
      [get_property $point arrival]]
  }
}

# Write the clock arrivals
# The registers' mean arrival at their clock pins, and each macro clock pin's arrival, late at the slow corner. The
# macros' lateness against the registers' mean is what the repair margins follow (flow/margins.tcl).
set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
set sum 0.0
set count 0
foreach pin [get_pins -quiet -of_objects $flops -filter "name == CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match spare_* [get_full_name $pin]] || ![string is double -strict $arrival]} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  error "estimate_vs_extraction: no register clock arrival"
}
set channel [open $out_dir/$side.clocks w]
puts $channel [list registers $count [expr {$sum / $count}]]
set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
set macro_pins [get_pins -quiet -of_objects $macros -filter "name == clk || name == rclk || name == wclk"]
foreach pin [lsort [lmap pin $macro_pins {get_full_name $pin}]] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "estimate_vs_extraction: no clock arrival at $pin"
  }
  puts $channel [list pin $pin $arrival]
}
close $channel
puts "estimate_vs_extraction: wrote the clock arrivals of $count registers"

# Write this side's worst paths
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 100}]
set channel [open $out_dir/$side.paths w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count -endpoint_path_count 1] {
  write_path $channel worst $path
}
close $channel
puts "estimate_vs_extraction: wrote $path_count worst paths"

# Write endpoint slacks for the worst 2000 endpoints
set channel [open $out_dir/$side.endpoints w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 -endpoint_path_count 1] {
  puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $channel

# Time the other side's worst paths through the same pins
if {[file exists $out_dir/$other.paths]} {
  set source [open $out_dir/$other.paths]
  set lines [split [read $source] "\n"]
  close $source
  set channel [open $out_dir/$side.retimed w]
  set pins {}
  set count 0
  foreach line [concat $lines [list [list path end]]] {
    if {[lindex $line 0] eq "point"} {
      lappend pins [lindex $line 1]
      continue
    }
    if {[lindex $line 0] ne "path"} {
      continue
    }
    if {[llength $pins] > 1} {
      set through {}
      foreach pin [lrange $pins 1 end-1] {
        lappend through -through [get_pins -quiet $pin]
      }
      set from [expr {[llength [get_pins -quiet [lindex $pins 0]]] ? [get_pins [lindex $pins 0]] : [get_ports [lindex $pins 0]]}]
      set to [expr {[llength [get_pins -quiet [lindex $pins end]]] ? [get_pins [lindex $pins end]] : [get_ports [lindex $pins end]]}]
      set found [find_timing_paths -path_delay max -from $from {*}$through -to $to]
      if {[llength $found] == 0} {
        puts "estimate_vs_extraction: no path through [lindex $pins end]"
      } else {
        write_path $channel retimed [lindex $found 0]
        incr count
      }
    }
    set pins {}
  }
  close $channel
  puts "estimate_vs_extraction: retimed $count paths of the $other side"
}

# Write the wire lengths by layer
set database $::env(RESULTS_DIR)/[expr {$side eq "extracted" ? "5_3_fillcell.odb" : "5_1_grt.odb"}]
exec openroad -python -no_init -exit [file dirname [info script]]/estimate_vs_extraction.py \
  layers $database $out_dir/$side.layers >@ stdout 2>@ stderr
puts "estimate_vs_extraction: $side side done"
