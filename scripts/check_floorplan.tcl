# Floorplan and scan targets of the placed lsu

set placed_path build/flow/results/asap7/lsu/base/3_place.odb
if {[info exists ::env(LSU_PLACED_ODB)]} {
  set placed_path $::env(LSU_PLACED_ODB)
}
set synth_path build/flow/results/asap7/lsu/base/1_synth.odb
if {[info exists ::env(LSU_SYNTH_ODB)]} {
  set synth_path $::env(LSU_SYNTH_ODB)
}
set config_path flow/config.mk
if {[info exists ::env(LSU_FLOW_CONFIG)]} {
  set config_path $::env(LSU_FLOW_CONFIG)
}

set passed 0
set failed {}

# Print one result and count it
proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name: $detail"
  } else {
    lappend failed $name
    puts "FAIL  $name: $detail"
  }
  flush stdout
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Name an instance without the escapes that the netlist reader keeps
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Mean x of an instance's signal pins, to tell which side they face
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "[plain_name $inst] has no signal pins"
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count > $centre ? "east" : "west"}]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Follow a net through buffers and inverters to the chain's next scan input or scan output
proc chain_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master_name] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      return "cell $master_name"
    }
  }
  return "too deep"
}

# Read a setting from the flow's config.mk
proc flow_setting {text name} {
  if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S*)" $text -> value]} {
    return $value
  }
  return ""
}

set status [catch {

  # Read the inputs
  puts "reading $config_path, $synth_path and $placed_path"
  set handle [open $config_path]
  set config [read $handle]
  close $handle
  foreach path [list $synth_path $placed_path] {
    if {![file exists $path]} {
      error "$path does not exist"
    }
  }
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_path
  set synth_block [[$synth_db getChip] getBlock]
  read_db $placed_path
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [expr {[$die xMax] - [$die xMin]}]
  set die_height [expr {[$die yMax] - [$die yMin]}]
  if {$die_width <= 0 || $die_height <= 0 || [$core dx] <= 0} {
    error "$placed_path has no die or core area"
  }

  # Check the outline
  set ratio [expr {double($die_width) / $die_height}]
  report outline [expr {abs($ratio - 1.6) <= 0.02}] \
    "die [um $die_width] x [um $die_height] um, [format %.3f $ratio]:1 (target 1.6:1 within 0.02)"

  # Check the starting utilization against the synthesized area
  set synth_area 0.0
  foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set starting [expr {100.0 * $synth_area / $core_area}]
  set setting [flow_setting $config CORE_UTILIZATION]
  report utilization [expr {abs($starting - 52.0) <= 1.0 && ($setting eq "" || $setting == 52)}] \
    "synthesized cells and macros fill [format %.1f $starting]% of the core (target 52 within 1), CORE_UTILIZATION '$setting'"

  # Show the placed utilization
  set placed_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  report placed [expr {$unplaced == 0}] \
    "$unplaced instances unplaced, cells and macros fill [format %.1f [expr {100.0 * $placed_area / $core_area}]]% of the core after placement"

  # Check the sensor's place at the middle of the east edge
  # Its x may sit up to 0.192 um (three M7 tracks) inside the core's edge, where its supply stripes meet free tracks,
  # and its y up to 2.16 um off centre, the step at which the 0.27 um rows meet the 0.048 um M4 tracks of its pins.
  set sensor [$block findInst u_sensor]
  if {$sensor eq "NULL" || [[$sensor getMaster] getName] ne "droop_temp_sensor"} {
    error "no droop_temp_sensor instance u_sensor"
  }
  lassign [box_of $sensor] sensor_x0 sensor_y0 sensor_x1 sensor_y1
  set east_gap [expr {[$core xMax] - $sensor_x1}]
  set offset [expr {($sensor_y0 + $sensor_y1) / 2.0 - ([$core yMin] + [$core yMax]) / 2.0}]
  report sensor_place [expr {$east_gap >= 0 && $east_gap < 0.192 * $dbu && abs($offset) <= 2.16 * $dbu}] \
    "u_sensor at ([um $sensor_x0], [um $sensor_y0]), [um $east_gap] um inside the core's east edge (under 0.192), centre [um $offset] um from mid-height (at most 2.16)"

  # Check that no standard cell lies within 3 um of the sensor
  set margin [expr {3 * $dbu}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x1 > $sensor_x0 - $margin && $x0 < $sensor_x1 + $margin && $y1 > $sensor_y0 - $margin && $y0 < $sensor_y1 + $margin} {
      lappend intruders [plain_name $inst]
    }
  }
  report sensor_keepout [expr {[llength $intruders] == 0}] \
    "[llength $intruders] standard cells within 3 um of u_sensor [lrange $intruders 0 4]"

  # Check that the sensor's view blocks M1 to M5 over its whole area
  set master [$sensor getMaster]
  set step [expr {$dbu / 10}]
  set holes {}
  foreach layer_name {M1 M2 M3 M4 M5} {
    set covers {}
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer_name} {
        lappend covers [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer_name} {
            lappend covers [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    set open 0
    for {set x [expr {$step / 2}]} {$x < [$master getWidth]} {incr x $step} {
      for {set y [expr {$step / 2}]} {$y < [$master getHeight]} {incr y $step} {
        set inside 0
        foreach cover $covers {
          lassign $cover x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr open
        }
      }
    }
    if {$open} {
      lappend holes "$layer_name $open"
    }
  }
  report sensor_blockage [expr {[llength $holes] == 0}] \
    "points of droop_temp_sensor not covered by obstructions or pins, sampled every 0.1 um: [expr {[llength $holes] ? $holes : "none"}]"

  # Check the pin sides and layers
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    incr count
    if {[regexp {^(core_|clk$|rst_n$)} $name]} {
      set want south
    } elseif {[regexp {^l2_} $name]} {
      set want north
    } elseif {[regexp {^(apb_|pclk$|presetn$|sensor_alarm$|scan_)} $name]} {
      set want west
    } else {
      lappend misplaced "$name has no side rule"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend misplaced "$name unplaced"
      continue
    }
    foreach box $boxes {
      set layer_name [[$box getTechLayer] getName]
      if {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        set side inside
      }
      if {$side ne $want} {
        lappend misplaced "$name $side"
      } elseif {$want in {south north} && $layer_name ne "M5"} {
        lappend misplaced "$name on $layer_name"
      } elseif {$want eq "west" && $layer_name ni {M4 M6}} {
        lappend misplaced "$name on $layer_name"
      }
      if {$name in {clk rst_n}} {
        set from_middle [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
        if {$from_middle > 0.1 * $die_width} {
          lappend misplaced "$name [um $from_middle] um from the middle of the south edge"
        }
      }
    }
  }
  report pin_sides [expr {[llength $misplaced] == 0}] \
    "$count signal pins, [llength $misplaced] misplaced (core_*, clk, rst_n south on M5, near the middle for clk and rst_n; l2_* north on M5; apb_*, pclk, presetn, sensor_alarm, scan_* west on M4 or M6) [lrange $misplaced 0 5]"

  # Find the macros by master and generate labels
  set data {}
  set tags {}
  set buffers {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {$master_name eq "fakeram_256x64" && [regexp {g_bank\[(\d+)\]\.g_way\[(\d+)\]} $name -> bank way]} {
      dict set data $bank $way $inst
    } elseif {$master_name eq "fakeregfile_128x64" && [regexp {g_pipe\[(\d+)\]\.g_tag\[(\d+)\]} $name -> pipe half]} {
      dict set tags $pipe $half $inst
    } elseif {$master_name eq "fakeregfile_64x64" && [regexp {g_buffer\[(\d+)\]} $name -> copy]} {
      dict set buffers $copy $inst
    }
  }
  set data_count [llength [concat {*}[lmap bank [dict keys $data] { dict values [dict get $data $bank] }]]]
  set tag_count [llength [concat {*}[lmap pipe [dict keys $tags] { dict values [dict get $tags $pipe] }]]]
  if {$data_count != 16 || $tag_count != 4 || [dict size $buffers] != 3} {
    error "found $data_count data, $tag_count tag and [dict size $buffers] buffer macros by name, expected 16, 4 and 3"
  }

  # Check that each bank column's left macros face its channel
  set wrong {}
  set columns {}
  foreach bank [lsort [dict keys $data]] {
    set macros [dict values [dict get $data $bank]]
    set lefts [lsort -integer [lmap inst $macros { lindex [box_of $inst] 0 }]]
    set left_x [lindex $lefts 0]
    set right_x [lindex $lefts end]
    if {$left_x == $right_x} {
      lappend wrong "bank $bank is one column"
      continue
    }
    set channel {}
    foreach inst $macros {
      lassign [box_of $inst] x0 y0 x1 y1
      set want [expr {$x0 == $left_x ? "east" : "west"}]
      if {$x0 != $left_x && $x0 != $right_x} {
        lappend wrong "[plain_name $inst] off the column"
      } elseif {[pin_side $inst] ne $want} {
        lappend wrong "[plain_name $inst] [$inst getOrient] faces [pin_side $inst]"
      }
      if {$x0 == $left_x} {
        lappend channel [expr {$right_x - $x1}]
      }
    }
    lappend columns [list $bank [expr {($left_x + $right_x) / 2}] [um [lindex [lsort -integer $channel] 0]]]
  }
  report data_orientation [expr {[llength $wrong] == 0}] \
    "left macro of each bank mirrored, pins facing the channel; channels [lmap column $columns { lindex $column 2 }] um [lrange $wrong 0 3]"

  # Check that pipe 0's tag copy is mirrored and both copies face the channel
  set wrong {}
  set pipe_x {}
  foreach pipe {0 1} {
    foreach inst [dict values [dict get $tags $pipe]] {
      set want [expr {$pipe == 0 ? "east" : "west"}]
      if {[pin_side $inst] ne $want} {
        lappend wrong "[plain_name $inst] [$inst getOrient] faces [pin_side $inst]"
      }
      dict lappend pipe_x $pipe [lindex [box_of $inst] 0]
    }
  }
  if {[tcl::mathfunc::max {*}[dict get $pipe_x 0]] >= [tcl::mathfunc::min {*}[dict get $pipe_x 1]]} {
    lappend wrong "pipe 0's copy is not west of pipe 1's"
  }
  report tag_orientation [expr {[llength $wrong] == 0}] \
    "pipe 0's tag macros mirrored west of the channel, pipe 1's east of it [lrange $wrong 0 3]"

  # Check the column order B0, B1, tags, B2, B3
  set tag_centre [expr {([tcl::mathfunc::min {*}[dict get $pipe_x 0]] + [tcl::mathfunc::max {*}[dict get $pipe_x 1]]) / 2}]
  set order [lmap column [lsort -integer -index 1 [concat $columns [list [list tags $tag_centre]]]] { lindex $column 0 }]
  report column_order [expr {$order eq {0 1 tags 2 3}}] "columns west to east: $order (target 0 1 tags 2 3)"

  # Check the buffer macros' bands
  set band_bottom [tcl::mathfunc::min {*}[lmap bank [dict keys $data] { tcl::mathfunc::min {*}[lmap inst [dict values [dict get $data $bank]] { lindex [box_of $inst] 1 }] }]]
  set band_top [tcl::mathfunc::max {*}[lmap bank [dict keys $data] { tcl::mathfunc::max {*}[lmap inst [dict values [dict get $data $bank]] { lindex [box_of $inst] 3 }] }]]
  set wrong {}
  foreach copy {0 1 2} {
    lassign [box_of [dict get $buffers $copy]] x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    if {$copy < 2 && $centre > $band_bottom} {
      lappend wrong "copy $copy is not in the south band"
    }
  }
  if {$centre < $band_top} {
    lappend wrong "copy 2 is not in the north band"
  }
  report buffer_bands [expr {[llength $wrong] == 0}] "centres of the load-side buffer copies south of the data macros, of the drain copy north of them [lrange $wrong 0 3]"

  # Trace the scan chains from scan_in to scan_out
  set in_chain {}
  set lengths {}
  set wrong {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set want [expr {$chain == 8 ? "pclk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend wrong "scan_in\[$chain\] unconnected"
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    while 1 {
      set sinks [chain_sinks $net]
      if {[llength $sinks] != 1} {
        lappend wrong "chain $chain forks or stops after $length flops ([llength $sinks] sinks)"
        break
      }
      lassign [lindex $sinks 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          lappend wrong "chain $chain ends at $item"
        }
        break
      }
      if {[dict exists $in_chain [$item getId]]} {
        lappend wrong "chain $chain meets [plain_name $item] a second time"
        break
      }
      dict set in_chain [$item getId] $chain
      incr length
      dict incr domains [clock_source [$item findITerm CLK]]
      set output [$item findITerm QN]
      if {$output eq "NULL"} {
        set output [$item findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend wrong "chain $chain stops at [plain_name $item], whose output is unconnected"
        break
      }
    }
    if {[dict keys $domains] ne [list $want] && $length > 0} {
      lappend wrong "chain $chain clocked by [dict keys $domains], expected $want"
    }
    lappend lengths $length
  }

  # Check that every flop is a scan flop on a chain
  # The spare flops are plain flops with their inputs tied low, kept off the chains until a metal-only fix uses one,
  # so they are left out here. The spare check holds them to their plan.
  set ::spare_plan_only 1
  source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]
  set plain_flops 0
  set scan_flops 0
  set left_out 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
      if {[regexp {^(DFF|SDF)} $master_name]} {
        incr spare_flops
      }
      continue
    }
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      incr plain_flops
    } elseif {[regexp {^SDF} $master_name]} {
      incr scan_flops
      if {![dict exists $in_chain [$inst getId]]} {
        incr left_out
      }
    }
  }
  if {$plain_flops} {
    lappend wrong "$plain_flops flops without scan"
  }
  if {$left_out} {
    lappend wrong "$left_out scan flops on no chain"
  }
  set core_lengths [lrange $lengths 0 7]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$shortest == 0 || $longest - $shortest > max(2, $longest / 20)} {
    lappend wrong "chains 0 to 7 unbalanced"
  }
  report scan_chains [expr {[llength $wrong] == 0}] \
    "$scan_flops scan flops, chain lengths $lengths (0 to 7 on clk within 5%, 8 on pclk), $spare_flops spare flops left out [lrange $wrong 0 4]"

  # Check the routing layers of signals and supplies
  set wrong {}
  set top [flow_setting $config MAX_ROUTING_LAYER]
  set bottom [flow_setting $config MIN_ROUTING_LAYER]
  if {$top ne "M7"} {
    lappend wrong "MAX_ROUTING_LAYER '$top'"
  }
  if {$bottom ni {M1 M2}} {
    lappend wrong "MIN_ROUTING_LAYER '$bottom'"
  }
  set m7_level [[$tech findLayer M7] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $m7_level} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set strap_layers {}
  set supply_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          dict incr strap_layers [[$wire getTechLayer] getName]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr supply_pins [[$box getTechLayer] getName]
        }
      }
    }
  }
  foreach layer_name [dict keys $strap_layers] {
    if {$layer_name ni {M1 M2 M5 M8 M9}} {
      lappend wrong "supply wires on $layer_name"
    }
  }
  foreach layer_name {M8 M9} {
    if {![dict exists $strap_layers $layer_name]} {
      lappend wrong "no supply straps on $layer_name"
    }
  }
  if {![dict size $supply_pins]} {
    lappend wrong "no supply pins"
  }
  foreach layer_name [dict keys $supply_pins] {
    if {$layer_name ni {M8 M9}} {
      lappend wrong "supply pins on $layer_name"
    }
  }
  report routing_layers [expr {[llength $wrong] == 0}] \
    "signals $bottom to $top, supply wires on [lsort [dict keys $strap_layers]], supply pins on [lsort [dict keys $supply_pins]] [lrange $wrong 0 4]"

  # Check that M7 tracks 0, 3, 6 and so on are blocked over the whole die
  set m7 [$tech findLayer M7]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "no M7 track grid"
  }
  set tracks [$grid getGridX]
  set track_count [llength $tracks]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    set index [expr {max(0, [lsearch -integer -sorted -bisect $tracks [$box xMin]])}]
    while {$index < $track_count && [lindex $tracks $index] <= [$box xMax]} {
      if {[lindex $tracks $index] >= [$box xMin]} {
        dict lappend covered $index [list [$box yMin] [$box yMax]]
      }
      incr index
    }
  }
  set blocked {}
  dict for {index spans} $covered {
    set reach [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} break
      set reach [expr {max($reach, $high)}]
    }
    if {$reach >= [$die yMax]} {
      dict set blocked $index 1
    }
  }
  set missing 0
  for {set index 0} {$index < $track_count} {incr index 3} {
    if {![dict exists $blocked $index]} {
      incr missing
    }
  }
  report m7_reservation [expr {$track_count > 0 && $missing == 0}] \
    "[dict size $blocked] of $track_count M7 tracks blocked over the whole die, $missing of tracks 0, 3, 6 and so on open"

} message]

if {$status} {
  puts "FAIL  floorplan check stopped: $message"
  exit 1
}
puts "floorplan check: $passed passed, [llength $failed] failed [join $failed {, }]"
if {[llength $failed]} {
  exit 1
}
exit 0
