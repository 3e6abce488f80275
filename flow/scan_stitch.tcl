# Scan chain stitching

# ORFS sources this file inside a procedure, so the values that the procedures below read are made global
global block db port_buffer

set block [ord::get_db_block]
set db [ord::get_db]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Find the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find what drives a net, through buffers and inverters: an input port name, a flop instance, or nothing
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock gate behind a flop's clock pin, through buffers and inverters; empty for an ungated flop
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order flops in a serpentine of an even number of strips, so the chain starts and ends at the west edge
# Within a strip, flops behind one clock gate follow each other in windows of 30 um. Each branch of the tree has its
# own latency, so a scan hop between two branches needs hold buffers for the difference, and a chain ordered by
# place alone changed branch at two hops in three.
proc serpentine {flops strip_height} {
  set window [ord::microns_to_dbu 30.0]
  set placed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend placed [list $flop $x $y [clock_gate $flop] [expr {$x / $window}]]
  }
  set placed [lsort -integer -index 2 $placed]
  set low [lindex $placed 0 2]
  set high [lindex $placed end 2]
  set strips [expr {max(1, round(($high - $low) / (2.0 * $strip_height)))} * 2]
  set size [expr {int(ceil([llength $placed] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    set members [lsort -integer $direction -index 1 $members]
    set members [lsort -index 3 $members]
    set members [lsort -integer $direction -index 4 $members]
    foreach member $members {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

# Place a new port buffer at the port
proc buffer_at_port {name port} {
  global block port_buffer
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move the reset synchronizers of clk among the registers
# Their first stages follow the reset ports to the west edge, far from every leaf of the clk tree, and the first
# stage of u_apb_reset_core was clocked 69 ps after the registers' mean at SS, over the 62.5 ps that a port register
# may be off it (run signoff-3). Both stages of each are placed beside the clk register nearest the centre of all
# clk registers, where the tree has leaves, and detailed placement legalizes them.
set clk_registers {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [clock_port [[$inst findITerm CLK] getNet]] ne "clk"} {
    continue
  }
  if {[regexp {^u_\w*reset\w*/(first_stage|reset_out_n)} [$inst getName]]} {
    lappend synchronizers $inst
  } else {
    lappend clk_registers [list $inst {*}[centre $inst]]
  }
}
set sum_x 0
set sum_y 0
foreach register $clk_registers {
  set sum_x [expr {$sum_x + [lindex $register 1]}]
  set sum_y [expr {$sum_y + [lindex $register 2]}]
}
set mass_x [expr {$sum_x / [llength $clk_registers]}]
set mass_y [expr {$sum_y / [llength $clk_registers]}]
set nearest [lindex [lsort -integer -index 3 [lmap register $clk_registers {
  lassign $register inst x y
  list $inst $x $y [expr {abs($x - $mass_x) + abs($y - $mass_y)}]
}]] 0]
foreach inst $synchronizers {
  $inst setLocation {*}[[lindex $nearest 0] getLocation]
  puts "scan_stitch.tcl: [$inst getName] placed beside [[lindex $nearest 0] getName]"
}

# Sort the scan flops by clock
set chains_of [dict create clk {} pclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $port]} {
    error "scan_stitch.tcl: cannot trace the clock of [$inst getName] to clk or pclk"
  }
  dict lappend chains_of $port $inst
}

# Mark synchronizer first stages
# The synchronizer wrappers name their first register first_stage. A flop whose D comes straight from a reset port
# or from the other clock's flops counts too, in case a crossing escaped the wrappers.
foreach port {clk pclk} {
  foreach inst [dict get $chains_of $port] {
    if {[string match */first_stage* [$inst getName]]} {
      dict set first_stages $inst 1
      continue
    }
    set source [data_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n presetn}} {
      dict set first_stages $inst 1
    } elseif {[lindex $source 0] eq "flop"} {
      set other [clock_port [[[lindex $source 1] findITerm CLK] getNet]]
      if {$other ne $port} {
        dict set first_stages $inst 1
      }
    }
  }
}

# Split the core clock's flops into eight bands from south to north, one chain each, and put the APB flops in one
set chains {}
set clk_flops {}
foreach inst [dict get $chains_of clk] {
  lappend clk_flops [list $inst [lindex [centre $inst] 1]]
}
set clk_flops [lsort -integer -index 1 $clk_flops]
set band_size [expr {int(ceil([llength $clk_flops] / 8.0))}]
set strip_height [ord::microns_to_dbu 2.7]
for {set chain 0} {$chain < 8} {incr chain} {
  set band {}
  foreach member [lrange $clk_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]] {
    lappend band [lindex $member 0]
  }
  lappend chains [serpentine $band $strip_height]
}
lappend chains [serpentine [dict get $chains_of pclk] $strip_height]

# Keep synchronizer first stages off the end of every chain
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index >= 0 && [dict exists $first_stages [lindex $chain $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan_stitch.tcl: a chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $flop]]
  }
  lappend ordered $chain
}

# Stitch each chain: port buffer, SI from the previous flop's QN, last QN to a buffer that drives scan_out
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
puts $record "# Every scan flop inverts in shift (QN takes the inverse of SI), so scan_out shows scan_in inverted once per flop."
set chain 0
foreach flops $ordered {
  set clock [expr {$chain < 8 ? "clk" : "pclk"}]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # Drive the first scan input from the port through a buffer
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $in_net
  }
  set buffer [buffer_at_port "scan_in_buffer_$chain" $in_port]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous

  # Chain the flops
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Replace the tie on scan_out with a buffer from the last flop
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_bterm connect $out_net
  set buffer [buffer_at_port "scan_out_buffer_$chain" $out_port]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net

  # Remove the tie cells and buffers left without loads
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $old_net
    set old_net "NULL"
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set old_net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }

  puts $record "chain $chain $clock $in_port $out_port [llength $flops]"
  foreach flop $flops {
    puts $record [$flop getName]
  }
  puts "scan_stitch.tcl: chain $chain on $clock, [llength $flops] flops"
  incr chain
}
close $record
puts "scan_stitch.tcl: [dict size $first_stages] synchronizer first stages kept off chain ends"

# Build the scan enable tree
# Electrical repair left scan_en as a tree of whatever buffers it happened to add, with leaf nets of up to 98 scan
# enables spread over 50 um, and after routing 112 of them saw more than 320 ps of slew at SS (run signoff-3). The
# enables are grouped here by place instead: the group is halved across its longer side until it holds at most 32
# pins within 30 um, each such group gets a BUFx6f at its centre, and each level above gets a BUFx12f at the centre
# of the buffers that it drives. Detailed placement legalizes the new buffers, and the electrical repair of the
# placement stage sees the tree with scan_en free.
global scan_tree_count scan_leaf scan_branch scan_leaf_pins scan_leaf_span
set scan_tree_count 0
set scan_leaf [$db findMaster BUFx6f_ASAP7_75t_L]
set scan_branch [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_leaf_pins 32
set scan_leaf_span [ord::microns_to_dbu 30]

proc scan_tree {sinks} {
  global block scan_tree_count scan_leaf scan_branch scan_leaf_pins scan_leaf_span
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set leaf [expr {[llength $sinks] <= $scan_leaf_pins && max($width, $height) <= $scan_leaf_span}]

  # Split into halves across the longer side, twice, unless the group is a leaf
  if {$leaf} {
    set loads $sinks
  } else {
    set halves {}
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set middle [expr {[llength $sorted] / 2}]
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
      set other [expr {3 - $axis}]
      set half [lsort -integer -index $other $half]
      set quarter [expr {[llength $half] / 2}]
      if {[llength $half] > $scan_leaf_pins} {
        lappend halves [lrange $half 0 [expr {$quarter - 1}]] [lrange $half $quarter end]
      } else {
        lappend halves $half
      }
    }
    set loads {}
    foreach part $halves {
      if {[llength $part] > 0} {
        lappend loads [scan_tree $part]
      }
    }
  }

  # Drive the loads from a buffer at their centre
  set master [expr {$leaf ? $scan_leaf : $scan_branch}]
  set buffer [odb::dbInst_create $block $master scan_en_buffer_$scan_tree_count]
  set net [odb::dbNet_create $block scan_en_$scan_tree_count]
  incr scan_tree_count
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load iterm x y
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / double([llength $loads]))}]
  set y [expr {round($sum_y / double([llength $loads]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# Find the net that the port buffer drives
set scan_root [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$scan_root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set scan_root [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

# Take every load off that net and hang it on the tree
# Timing-driven global placement has already buffered scan_en, so its buffers are walked through and removed.
set enables {}
set old_buffers {}
set pending [list $scan_root]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend enables [list $iterm $x $y]
  }
}
foreach enable $enables {
  [lindex $enable 0] disconnect
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set root [scan_tree $enables]
[lindex $root 0] connect $scan_root
puts "scan_stitch.tcl: scan_en reaches [llength $enables] pins through $scan_tree_count buffers, in place of [llength $old_buffers]"
