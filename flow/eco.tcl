# Last-violation ECO on the routed database: threshold-voltage swaps, chosen in this session
#
# Reads the filled, routed block, times it on its extracted wires at the slow and the fast corner against the
# committed constraints, and chooses cells on the failing setup paths to swap to their SLVT twins. A twin has the
# same footprint and the same pin shapes, so the routing stays as it is and needs no rerouting; only the implant
# layers of the GDS change. A cell is swapped only where the hold slack through it leaves room for the faster cell,
# and the SLVT share stays under its ceiling. A net whose far loads exceed 310 ps of slew gets a faster driver and
# slower loads. Cells on hold paths left under 10 ps at the fast corner then go to a slower twin where the setup
# slack allows. The swaps are written to 5_4_eco_swaps.txt; flow/eco_apply.tcl applies
# them in a session of its own, because extract_parasitics drops the router's patches from the database: written
# from this session, run route-3's database broke minimum area and corner spacing on every metal layer.
#
# A repair with new cells was tried first on a small routed block (the platform's gcd): repair_timing on the routed
# database crashed in the global router's callbacks (SIGSEGV in addDirtyNet and getPinGridPositions) unless global
# routing was made again, and the detailed router then left 2,447 violations on the rerouted nets. Swaps need
# neither, and the global router is not started here: with its routes open, timing after a swap read -1,396 ps in
# the session where the saved database read -68.7 ps.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
file delete -force $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set_thread_count $::env(NUM_CORES)
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/setup.tcl
set block [ord::get_db_block]

# Limits of the swap
# A cell is swapped to SLVT only where the hold slack through it is 25 ps or more: a swap speeds a cell by 5 to
# 15 ps at the fast corner, so 10 ps of hold margin stays. The SLVT ceiling of the specification is 32% of the cells;
# the swaps stop at 30%.
set hold_floor 25
set slvt_ceiling 0.30
set rounds 12
set paths_per_round 2000

# Time the block on its extracted wires
# The platform has one extraction rule set, so the slow and the fast corner read the same parasitics.
# The timer drops the parasitics of the nets on a replaced cell, which made the figures after a round of swaps read
# 41 ps better in setup and 63 ps worse in hold than the saved database gave when loaded again. The wires do not
# change, so the parasitics are read again after every round.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
proc eco_parasitics {} {
  if {[info exists ::env(CORNERS)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
    }
  } else {
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  }
}
eco_parasitics

# Read the committed constraints again on the routed wires
# The port budgets count from the registers' mean clock arrival, which moved with the routed clock wires; the
# constraints saved at the tree left core_ld_flush 20 ps short at sign-off (run signoff-2). scan_en is then freed
# again, so that both modes' paths are timed at the core clock.
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC_FILE)
source $::env(FLOW_DIR)/setup.tcl

proc eco_report {when} {
  puts "eco.tcl: $when"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}
eco_report "before the swaps, on the routed wires"

# Count the logic cells and their SLVT share as the project's SLVT share check does
source $::env(FLOW_DIR)/vt_counts.tcl

# Name the output pins of a path's cells, in path order
proc path_output_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [sta::sta_to_db_pin $pin] ne "NULL"} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Swap round by round
set counts [lsu_vt_counts $block]
set slvt [dict get $counts SL]
set cells [expr {[dict get $counts R] + [dict get $counts L] + $slvt}]
puts [format "eco.tcl: %d cells, %d SLVT (%.1f%%) before the swaps" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set swapped 0
set swapped_cells [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    puts "eco.tcl: round $round, no failing setup path left"
    break
  }
  # Collect the output pins on the failing paths first: a swap retimes the block and frees the path objects
  set seen [dict create]
  foreach path $paths {
    foreach pin_name [path_output_pins $path] {
      dict set seen $pin_name 1
    }

    # Offer the clock gate at a path's end too
    # Its SLVT twin needs 8 ps less setup at its enable. The twin also passes the clock a few ps sooner to the gate's
    # registers, which the hold round below sees.
    set endpoint [get_property $path endpoint]
    if {[string match ICG* [get_property [sta::Pin_instance $endpoint] ref_name]]} {
      dict set seen [get_full_name $endpoint] 1
    }
  }
  set candidates [dict keys $seen]

  # Read the hold slack through every candidate before any swap of the round, then swap
  # The swap goes through the timer's replace_cell, which changes the master in the database too and keeps the
  # timing graph whole; swapMaster on the database alone left the timer's figures wrong on this hierarchical netlist.
  set chosen {}
  foreach pin_name $candidates {
    set pin [sta::find_pin $pin_name]
    set inst [sta::Pin_instance $pin]
    set name [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      continue
    }
    if {[string match *clk* [string tolower [get_full_name $inst]]]} {
      continue
    }
    set twin [lindex [get_lib_cells -quiet */${stem}SL] 0]
    if {$twin eq ""} {
      continue
    }
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold < $hold_floor} {
      continue
    }
    lappend chosen [list [get_full_name $inst] $twin]
  }
  set this_round 0
  set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt a]
  foreach choice $chosen {
    if {($slvt + 1.0) / $cells > $slvt_ceiling} {
      break
    }
    lassign $choice inst_name twin
    dict set swapped_cells $inst_name 1
    set inst [sta::find_instance $inst_name]
    puts $swaps "[[sta::sta_to_db_inst $inst] getName] [get_property $twin name]"
    replace_cell $inst $twin
    incr slvt
    incr this_round
  }
  close $swaps
  eco_parasitics
  incr swapped $this_round
  puts "eco.tcl: round $round, [llength $paths] failing endpoints, $this_round cells swapped to SLVT"
  report_worst_slack -max -digits 2
  if {$this_round == 0} {
    break
  }
}
puts [format "eco.tcl: %d cells swapped, %d SLVT of %d cells (%.1f%%)" $swapped $slvt $cells [expr {100.0 * $slvt / $cells}]]
eco_report "after the setup swaps, on the same routed wires"

# Swap a group of cells and time the block again
# Each swap is a cell, its twin and its master. Gives the worst setup and hold slack before and after the swaps.
proc trial_swap {swaps} {
  # Bring all of the timing up to date before the baseline is read. In route-10's ECO, worst_slack read -5068.74 ps
  # of setup and +4.99 ps of hold here, after the slew round's per-pin slack and slew queries, where the session
  # stood at +5.94 and +3.21 ps, and a swap group that left both unchanged was taken back. With a full update the
  # same session, on the same 8 threads, read +5.94 and +3.21 ps and kept the group.
  sta::find_timing -full_update
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  foreach swap $swaps {
    lassign $swap cell twin
    replace_cell $cell $twin
  }
  eco_parasitics
  return [list $setup_before [worst_slack -max] $hold_before [worst_slack -min]]
}

# Keep a trial group in the swap list, or give its cells their masters back
proc settle_swap {swaps keep} {
  if {$keep} {
    set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt a]
    foreach swap $swaps {
      lassign $swap cell twin
      puts $handle "[[sta::sta_to_db_inst $cell] getName] [get_property $twin name]"
      dict set ::swapped_cells [get_full_name $cell] 1
    }
    close $handle
    return kept
  }
  foreach swap $swaps {
    lassign $swap cell twin master
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  eco_parasitics
  return "taken back"
}

# Clock a failing clock gate a little later
# A path from a core port to a load-queue gate's enable kept -1.2 ps at SS once every cell on it was SLVT (run
# route-5). Where a failing path ends at a gate's enable, the buffer that drives the gate's clock pin goes to its
# slower twin (LVT to RVT, SLVT to LVT), which clocks every sink of that buffer a few ps later. The swap stays only
# if the worst setup slack improves and the worst hold slack stays at 10 ps or, if it was lower, does not fall.
set slower_clock {SL L L R}
set hold_target_clock 10
set clock_swaps 0
set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0]
set gate_clocks {}
foreach path $paths {
  set endpoint [get_property $path endpoint]
  if {[string match ICG* [get_property [sta::Pin_instance $endpoint] ref_name]]} {
    set clock_pin [sta::find_pin "[get_full_name [sta::Pin_instance $endpoint]]/CLK"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend gate_clocks [get_full_name [sta::Pin_instance $driver]]
    }
  }
}
foreach buffer_name [lsort -unique $gate_clocks] {
  set buffer [sta::find_instance $buffer_name]
  set master [get_property $buffer ref_name]
  if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
    continue
  }
  set twin [lindex [get_lib_cells -quiet */${stem}[dict get $slower_clock $flavour]] 0]
  if {$twin eq ""} {
    continue
  }
  set swap [list [list $buffer $twin $master]]
  lassign [trial_swap $swap] setup_before setup_after hold_before hold_after
  set keep [expr {$setup_after > $setup_before && $hold_after >= min($hold_before, $hold_target_clock)}]
  set verdict [settle_swap $swap $keep]
  incr clock_swaps $keep
  puts [format "eco.tcl: clock buffer %s to %s, setup %.2f to %.2f ps, hold %.2f to %.2f ps, %s" $buffer_name \
    [get_property $twin name] $setup_before $setup_after $hold_before $hold_after $verdict]
}
puts "eco.tcl: $clock_swaps clock buffers of failing clock gates swapped to a slower twin"
eco_report "after the clock gate swaps, on the same routed wires"

# Bring the port registers' clocks within the skew limit
# Sign-off holds each clk register that a port reaches, or that reaches a port, within 62.5 ps of the mean clock
# arrival of those registers at SS. Run route-5 left the alarm output register 62.7 ps late. A register more than
# 60 ps from the mean gets the faster twin of the buffer that drives its clock pin if it is late, or the slower twin
# if it is early. The swap stays only if that register's distance from the mean falls, no port register ends
# farther from the mean than the farthest did before, setup does not get worse and hold stays at 10 ps or does not
# fall.
set skew_target 60.0
set faster_clock {R L L SL}
set port_names [dict create]
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 20000 \
    -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 20000 -endpoint_path_count 20 \
    -unique_paths_to_endpoint] {
  lappend port_pins [get_full_name [get_property $path startpoint]]
}
foreach pin_name $port_pins {
  set pin [sta::find_pin $pin_name]
  if {$pin ne "" && $pin ne "NULL"} {
    dict set port_names [get_full_name [sta::Pin_instance $pin]] 1
  }
}
set port_clock_pins {}
foreach clock_pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[dict exists $port_names [get_full_name [sta::Pin_instance $clock_pin]]]} {
    lappend port_clock_pins [get_full_name $clock_pin]
  }
}
proc port_skew {clock_pin_names} {
  set arrivals {}
  foreach name $clock_pin_names {
    lappend arrivals [get_property [sta::find_pin $name] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set result {}
  foreach name $clock_pin_names arrival $arrivals {
    lappend result [list $name [expr {$arrival - $mean}]]
  }
  return [list $mean $result]
}
lassign [port_skew $port_clock_pins] mean deviations
puts [format "eco.tcl: %d port registers on clk, mean clock arrival %.1f ps" [llength $port_clock_pins] $mean]
set skew_swaps 0
foreach entry $deviations {
  lassign $entry pin_name deviation
  if {abs($deviation) <= $skew_target} {
    continue
  }
  set clock_pin [sta::find_pin $pin_name]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  if {$deviation > 0} {
    set table $faster_clock
  } else {
    set table $slower_clock
  }

  # Take the nearest buffer up the register's clock path that has a twin in the wanted direction
  # The tree's balancing gives many late leaf buffers their SLVT twin already, so the buffer that feeds such a leaf
  # is tried next, up to three levels, and never past a clock gate.
  set buffer ""
  set twin ""
  for {set level 0} {$level < 3 && [llength $driver] == 1} {incr level} {
    set candidate [sta::Pin_instance $driver]
    set master [get_property $candidate ref_name]
    if {![regexp {^(BUF.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
      break
    }
    if {[dict exists $table $flavour] && [dict get $table $flavour] ne $flavour} {
      set twin [lindex [get_lib_cells -quiet */${stem}[dict get $table $flavour]] 0]
      if {$twin ne ""} {
        set buffer $candidate
        break
      }
    }
    set input [sta::find_pin "[get_full_name $candidate]/A"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  }
  if {$buffer eq ""} {
    continue
  }
  set buffer_name [get_full_name $buffer]
  set master [get_property $buffer ref_name]
  set swap [list [list $buffer $twin $master]]
  lassign [port_skew $port_clock_pins] mean_before deviations_before
  lassign [trial_swap $swap] setup_before setup_after hold_before hold_after
  lassign [port_skew $port_clock_pins] mean_after deviations_after
  set deviation_after [lindex [lsearch -exact -inline -index 0 $deviations_after $pin_name] 1]
  set worst_before [tcl::mathfunc::max {*}[lmap entry $deviations_before {expr {abs([lindex $entry 1])}}]]
  set worst_after [tcl::mathfunc::max {*}[lmap entry $deviations_after {expr {abs([lindex $entry 1])}}]]
  set keep [expr {abs($deviation_after) < abs($deviation) && $worst_after <= $worst_before
    && $setup_after >= min($setup_before, 0.0) && $hold_after >= min($hold_before, $hold_target_clock)}]
  set verdict [settle_swap $swap $keep]
  incr skew_swaps $keep
  puts [format "eco.tcl: %s %.1f ps from the mean; its clock buffer %s to %s gives %.1f ps, setup %.2f, hold %.2f ps, %s" \
    $pin_name $deviation $buffer_name [get_property $twin name] $deviation_after $setup_after $hold_after $verdict]
}
puts "eco.tcl: $skew_swaps clock buffers of port registers swapped"

# Bring the far loads of long nets within the slew limit
# Detailed routing can lengthen a net past what global-route repair saw: run route-6 left the far loads of a
# 65-load drain select net at 329 ps against 320 ps at SS, where route-5 had 308 ps. The ECO adds no buffers, so
# every net with a load over 310 ps gets its driver's faster twin, and its loads with 100 ps of setup slack their
# slower twins, whose inputs load the net less. The swaps of a net stay only if its worst load slew falls, setup
# does not get worse and hold stays at 10 ps or does not fall. The tighter limit holds only in this session.
set slew_target 310
set load_setup_floor 100
set_max_transition $slew_target [current_design]
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco.tcl: cannot read the slew report line '$line'"
    }
  }
  return [lsort -unique $pins]
}
proc net_loads {driver_name} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [sta::find_pin $driver_name]] -filter "direction == input"] {
    if {[sta::sta_to_db_pin $pin] ne "NULL"} {
      lappend loads $pin
    }
  }
  return $loads
}
proc worst_load_slew {driver_name} {
  set worst 0.0
  foreach pin [net_loads $driver_name] {
    foreach edge {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $edge])}]
    }
  }
  return $worst
}
set slew_drivers [dict create]
foreach pin_name [slew_violators] {
  set net [get_nets -of_objects [sta::find_pin $pin_name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1 && [sta::sta_to_db_pin $driver] ne "NULL"} {
    dict set slew_drivers [get_full_name $driver] 1
  }
}
set slew_swaps 0
foreach driver_name [dict keys $slew_drivers] {
  set driver_cell [sta::Pin_instance [sta::find_pin $driver_name]]
  if {[string match *clk* [string tolower [get_full_name $driver_cell]]]} {
    continue
  }
  set choices {}
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [get_property $driver_cell ref_name] -> stem flavour]} {
    set twin [lindex [get_lib_cells -quiet */${stem}[dict get $faster_clock $flavour]] 0]
    if {$twin ne ""} {
      lappend choices [list $driver_cell $twin [get_property $driver_cell ref_name]]
    }
  }
  foreach load [net_loads $driver_name] {
    set cell [sta::Pin_instance $load]
    set setup [get_property $load slack_max]
    if {$setup eq "" || $setup < $load_setup_floor || [dict exists $swapped_cells [get_full_name $cell]]} {
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $cell ref_name] -> stem flavour]} {
      set twin [lindex [get_lib_cells -quiet */${stem}[dict get $slower_clock $flavour]] 0]
      if {$twin ne ""} {
        lappend choices [list $cell $twin [get_property $cell ref_name]]
      }
    }
  }
  if {![llength $choices]} {
    continue
  }
  set slew_before [worst_load_slew $driver_name]
  lassign [trial_swap $choices] setup_before setup_after hold_before hold_after
  set slew_after [worst_load_slew $driver_name]
  set keep [expr {$slew_after < $slew_before && $setup_after >= min($setup_before, 0.0)
    && $hold_after >= min($hold_before, $hold_target_clock)}]
  set verdict [settle_swap $choices $keep]
  incr slew_swaps [expr {$keep * [llength $choices]}]
  puts [format "eco.tcl: net of %s, %d cells swapped, worst load slew %.1f to %.1f ps, setup %.2f to %.2f ps,\
    hold %.2f to %.2f ps, %s" $driver_name [llength $choices] $slew_before $slew_after $setup_before $setup_after \
    $hold_before $hold_after $verdict]
}
puts "eco.tcl: [dict size $slew_drivers] nets with a load over $slew_target ps, $slew_swaps cells swapped for slew"

# Swap cells on short hold paths to their slower twins
# Hold repair at global route pads a path only where 20 ps of setup slack stays, so extraction can leave a few hold
# paths at the fast corner under their margin. On each path under 10 ps, the cell with the most setup slack at the
# slow corner goes one threshold voltage up (SLVT to LVT, LVT to RVT), where 25 ps of setup slack stays for the
# slower cell. No cell swapped for setup comes back.
set hold_target 10
set setup_floor 25
set slower {SL L L R}
set hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count $paths_per_round -endpoint_path_count 1 \
    -slack_max $hold_target]
  if {[llength $paths] == 0} {
    puts "eco.tcl: hold round $round, no path under $hold_target ps left"
    break
  }
  # Collect each path's output pins first: reading a setup slack retimes the block and frees the path objects
  set path_pins [lmap path $paths {path_output_pins $path}]
  set chosen [dict create]
  foreach pins $path_pins {
    set best ""
    set best_setup 0
    foreach pin_name $pins {
      set pin [sta::find_pin $pin_name]
      set inst [sta::Pin_instance $pin]
      set inst_name [get_full_name $inst]
      if {[dict exists $swapped_cells $inst_name] || [dict exists $chosen $inst_name]
          || [string match *clk* [string tolower $inst_name]]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [get_property $inst ref_name] -> stem flavour]} {
        continue
      }
      set twin [lindex [get_lib_cells -quiet */${stem}[dict get $slower $flavour]] 0]
      set setup [get_property $pin slack_max]
      if {$twin eq "" || $setup eq "" || $setup < $setup_floor} {
        continue
      }
      if {$best eq "" || $setup > $best_setup} {
        set best [list $inst_name $twin]
        set best_setup $setup
      }
    }
    if {$best ne ""} {
      dict set chosen {*}$best
    }
  }
  set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt a]
  dict for {inst_name twin} $chosen {
    set inst [sta::find_instance $inst_name]
    puts $swaps "[[sta::sta_to_db_inst $inst] getName] [get_property $twin name]"
    replace_cell $inst $twin
    dict set swapped_cells $inst_name 1
  }
  close $swaps
  eco_parasitics
  incr hold_swaps [dict size $chosen]
  puts "eco.tcl: hold round $round, [llength $paths] paths under $hold_target ps, [dict size $chosen] cells swapped to a slower twin"
  report_worst_slack -min -digits 2
  if {[dict size $chosen] == 0} {
    break
  }
}
puts "eco.tcl: $hold_swaps cells swapped for hold"
eco_report "after the hold swaps, on the same routed wires"

if {![file exists $::env(RESULTS_DIR)/5_4_eco_swaps.txt]} {
  close [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
}
puts "eco.tcl: wrote $::env(RESULTS_DIR)/5_4_eco_swaps.txt"
