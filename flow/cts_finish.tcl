# Clock tree completion

set block [ord::get_db_block]

# Walk the clock tree
# clock_driver gives a net's driving pin. clock_branch follows a buffer's input up through buffers alone and gives
# the name of the port or the cell where that chain starts, with the number of buffers on the way.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_branch {inst} {
  set depth 0
  set current $inst
  while {[regexp {^(BUF|CLKBUF)} [[$current getMaster] getName]]} {
    incr depth
    set upstream [[$current findITerm A] getNet]
    if {[llength [$upstream getBTerms]] > 0} {
      return [list [[lindex [$upstream getBTerms] 0] getName] $depth]
    }
    set driver [clock_driver $upstream]
    if {$driver eq ""} {
      return [list [$upstream getName] $depth]
    }
    set current [$driver getInst]
  }
  return [list [$current getName] $depth]
}

# Find the leaf nets of the ungated register tree
# A leaf net is driven by a clock buffer whose input traces back through buffers alone to the clk port, and it
# clocks at least one flop.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [lindex [clock_branch [$driver getInst]] 0] eq "clk"} {
    lappend leaves $net
  }
}
if {[llength $leaves] == 0} {
  error "cts_finish.tcl: no leaf of the clk tree found"
}

# Give each macro a clock buffer beside the nearest leaf buffer
# An SRAM clock pin loads 25 fF, as much as forty flops, so hanging it on a leaf net slowed that leaf and its
# flops. A buffer of its own, fed from the same net as the nearest leaf buffer, clocks the macro at the flops' depth.
# The buffer starts at the macro's clock pin and detailed placement moves it into the nearest row. The macros are
# taken in the order of their names: the order of database handles changes from run to run, and with it the order
# of the new buffers in the database and the detailed route.
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set count 0
set macro_names [lsort -unique [lmap iterm $::macro_clock_pins {[$iterm getInst] getName}]]
foreach inst_name $macro_names {
  set inst [$block findInst $inst_name]
  set pins {}
  foreach iterm $::macro_clock_pins {
    if {[[$iterm getInst] getName] eq $inst_name} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lassign [$candidate getAvgXY] ok driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [$candidate getInst]
          set best_distance $distance
        }
      }
    }
  }
  set feed [[$best findITerm A] getNet]
  set name [string map {/ _ \\ {} [ {} ] {} . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
  puts [format "cts_finish.tcl: %s clocked by its own buffer, fed beside %s, %.1f um away" [$inst getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
puts "cts_finish.tcl: $count macro clock buffers added"

# Hang each spare flop on the nearest leaf net
foreach iterm $::spare_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[clock_driver $net] getAvgXY] ok driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
puts "cts_finish.tcl: [llength $::spare_clock_pins] spare flops hung on their nearest leaf net"

# Split clock nets whose registers lie far from their driver
# Without sink clustering the builder leaves some registers 20 um and more from their leaf buffer, and their clock
# pins saw up to 222 ps of slew at the typical corner (run signoff-1), against 60 ps. Each group of such registers
# gets a buffer of its own at its centre. The buffer is fed from the input net of the nearest tree buffer of the same
# branch and depth, so the registers keep their depth in the tree and their insertion delay.
#
# A net takes at most four split buffers. The drain's entry-clock gates have small trees whose registers lie along
# every SRAM column, and twelve split buffers on one net of such a tree gave their inputs 493 ps of slew at SS and
# clocked the registers 85 ps after the mean (run signoff-5). When the nearest feeding net is full, and no net with
# room lies within 15 um more, the buffer that drives it is copied at the group's centre, fed from the net one level
# up (itself chosen by the same rule), and the split buffer hangs on the copy's net: the registers keep their depth.
set split_far [ord::microns_to_dbu 20]
set split_span [ord::microns_to_dbu 15]
# The hook is sourced inside a procedure, so what split_feeder_net shares lives in the global namespace.
set ::split_per_net 4
array set ::split_loads {}
set ::feeder_count 0
set ::full_count 0

# Give a net of the same tree level as net with room for one more split buffer near x y
proc split_feeder_net {net x y} {
  global split_loads split_per_net feeder_count full_count
  set block [ord::get_db_block]
  set key [$net getName]
  if {![info exists split_loads($key)]} {
    set split_loads($key) 0
  }
  set driver [clock_driver $net]
  if {$split_loads($key) < $split_per_net} {
    incr split_loads($key)
    return $net
  }
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    # The net hangs on the gate or the port: there is no level above to feed a copy from
    incr split_loads($key)
    incr full_count
    return $net
  }
  set source [$driver getInst]
  set upstream [split_feeder_net [[$source findITerm A] getNet] $x $y]
  set copy [odb::dbInst_create $block [$source getMaster] clksplit_feed_$feeder_count]
  set copy_net [odb::dbNet_create $block clknet_split_feed_$feeder_count]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $upstream

  # Put a copy fed by a clock gate beside the buffer that it copies
  # An ICGx1 drove two copies at their groups' centres, 100 um away, at 349 ps of slew on the global-route estimate
  # (build of commit 5ffb68f). The ICGx5 master, tried instead on such gates after the tree was built, clocked the
  # pipe 0 address registers 90 ps after the gathering buffer's lookup registers (build of commit efdb7e8). Beside the
  # gate, the copy's own output drives the long wire.
  set upstream_driver [clock_driver $upstream]
  if {$upstream_driver ne "" && ![regexp {^(BUF|CLKBUF)} [[[$upstream_driver getInst] getMaster] getName]]} {
    lassign [$source getLocation] x y
  }
  [$copy findITerm Y] connect $copy_net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr feeder_count
  set split_loads([$copy_net getName]) 1
  return $copy_net
}
set clock_nets {}
array set branch_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lappend clock_nets $net
  lappend branch_buffers([clock_branch [$driver getInst]]) [$driver getInst]
}
set split_count 0
set split_sinks 0
foreach net $clock_nets {
  set driver [clock_driver $net]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(SDF|DFF|ICG|DLL|ASYNC)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $split_far} {
      lappend far [list $distance $x $y $iterm]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set branch [clock_branch [$driver getInst]]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] distance seed_x seed_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink distance x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $split_span} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {round($sum_x / double([llength $group]))}]
    set centre_y [expr {round($sum_y / double([llength $group]))}]
    set ranked {}
    foreach candidate $branch_buffers($branch) {
      lassign [[$candidate findITerm Y] getAvgXY] ok x y
      lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $candidate]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set nearest_distance [lindex $ranked 0 0]
    set feed_net [[[lindex $ranked 0 1] findITerm A] getNet]
    foreach entry $ranked {
      lassign $entry distance candidate
      if {$distance > $nearest_distance + $split_span} {
        break
      }
      set candidate_net [[$candidate findITerm A] getNet]
      if {![info exists ::split_loads([$candidate_net getName])] ||
          $::split_loads([$candidate_net getName]) < $::split_per_net} {
        set feed_net $candidate_net
        break
      }
    }
    set feed_net [split_feeder_net $feed_net $centre_x $centre_y]
    set buffer [odb::dbInst_create $block $clock_buffer clksplit_$split_count]
    set split_net [odb::dbNet_create $block clknet_split_$split_count]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $split_net
    foreach sink $group {
      [lindex $sink 3] connect $split_net
    }
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    lappend branch_buffers($branch) $buffer
    incr split_count
    incr split_sinks [llength $group]
  }
}
global_connect
puts "cts_finish.tcl: $split_count clock buffers added for $split_sinks registers over 20 um from their driver"
puts "cts_finish.tcl: $::feeder_count tree buffers copied to feed them, $::full_count split buffers on a full net at a gate"

# Time the tree as built
# The port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read
# again with the tree marked as built. scan_en is then freed again as at synthesis.
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC_FILE)
source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Balance the tree
# The aim at SS is every clk register within 15 ps of the registers' mean arrival wherever one edit of its leaf
# driver reaches it, and the registers that face a port well inside the 62.5 ps that the specification allows them
# around their own mean. The insertion delay is left where the builder put it (about 450 ps on the placement
# estimate), because only the differences count inside the block and the port budgets follow the mean. The macros'
# own buffers are left alone: their clock pins arrive 50 to 80 ps after the registers' mean, which gives the paths
# into the SRAMs' data pins, the block's critical paths, that much more time.
source $::env(FLOW_DIR)/clock_balance.tcl
read_sdc $::env(LSU_SDC_FILE)
source $::env(FLOW_DIR)/setup.tcl
estimate_parasitics -placement

# The platform bars every xp cell, the HB delay cells too. Hold repair may use HB1xp67 here, which gives more delay
# for its area than a BUFx2 and so needs fewer cells on the short paths.
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]

# Repair setup and hold on the built tree
source $::env(FLOW_DIR)/margins.tcl
lsu_setup_margins 25
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
lsu_setup_margins 0
