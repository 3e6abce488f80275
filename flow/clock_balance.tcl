# Clock tree balancing

# ORFS sources this file inside a procedure, so the values that the procedures below read are made global
global balance_delay_cells balance_faster balance_slower balance_count balance_pins balance_target balance_refeed_from

# Balance the leaf groups of the clk tree
# The builder balances the clock gates' trees against the free tree only coarsely: on the placement of commit
# 31df447 the leaf groups' mean arrivals at SS ran from 385 to 530 ps around a mean of 448 ps. Each leaf driver (the
# buffer or clock gate that drives register clock pins) is taken in turn, latest or earliest first, and the one edit
# that brings its group's mean arrival closest to the target is kept, if it brings it closer:
#   late group:  the driver's faster twin, a split buffer fed one level further up, or, for a group over 40 ps late,
#                a new BUFx12 beside the driver two levels up that feeds the group's driver over the long wire;
#                never past a clock gate
#   early group: a delay buffer ahead of the driver (BUFx2 to BUFx6f), or the driver's slower twin
# The target is the mean arrival of all clk registers before the edits. Each new buffer starts at its driver's place
# and the detailed placement after timing repair moves it into a row. The edits stay away from the macros' own
# clock buffers, so the SRAMs and the sensor keep the clocking of cts_finish.tcl, and the spare flops, whose
# arrival times nothing, are not counted.
set balance_tolerance 15.0
set balance_passes 2
set balance_refeed_from 40.0
set balance_slew_limit 70.0
set balance_delay_cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set balance_faster {R L L SL}
set balance_slower {SL L L R}

# Name the clock pins of the clk registers by their leaf driver
proc balance_leaf_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [get_full_name $pin]
  }
  return $groups
}

proc balance_mean {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

proc balance_worst_slew {pin_names} {
  set worst 0.0
  foreach name $pin_names {
    set worst [expr {max($worst, [get_property [sta::find_pin $name] slew_max_rise])}]
  }
  return $worst
}

# Estimate the wires of the given nets again after an edit
proc balance_estimate {nets} {
  foreach net $nets {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc balance_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Give a name that no instance or net of the block has yet
proc balance_name {kind} {
  set block [ord::get_db_block]
  while {[$block findInst balance_${kind}_$::balance_count] ne "NULL" ||
         [$block findNet clknet_balance_${kind}_$::balance_count] ne "NULL"} {
    incr ::balance_count
  }
  set name balance_${kind}_$::balance_count
  incr ::balance_count
  return $name
}

# Apply an edit to a leaf driver and give back what undoes it
proc balance_apply {inst edit} {
  lassign $edit kind value
  set input [balance_input $inst]
  set input_net [$input getNet]
  switch $kind {
    twin {
      set old [[$inst getMaster] getName]
      replace_cell [sta::find_instance [$inst getName]] [lindex [get_lib_cells */$value] 0]
      balance_estimate [list $input_net [[balance_output $inst] getNet]]
      return [list twin $old]
    }
    delay - lift {
      # Put a new buffer ahead of the driver: a delay cell beside it, or a BUFx12 fed from further up
      if {$kind eq "delay"} {
        set master $value
        set upstream $input_net
        set where [$inst getLocation]
      } else {
        set master BUFx12_ASAP7_75t_L
        lassign $value upstream where
      }
      set name [balance_name $kind]
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $input connect $net
      lassign $where x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      global_connect
      balance_estimate [lsort -unique [list $input_net $net $upstream]]
      return [list remove [list $name $input_net]]
    }
    remove {
      lassign $value name old_net
      set block [ord::get_db_block]
      set buffer [$block findInst $name]
      set upstream [[$buffer findITerm A] getNet]
      set net [[$buffer findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $input connect $old_net
      balance_estimate [lsort -unique [list $upstream $old_net]]
      return {}
    }
    refeed {
      $input disconnect
      $input connect $value
      balance_estimate [list $input_net $value]
      return [list refeed $input_net]
    }
  }
}

proc balance_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Name the register clock pins below a net of the tree
proc balance_subtree {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::balance_pins $name]} {
          lappend pins $name
        }
      }
    }
  }
  return $pins
}

# Sum the distances of the given clock pins from the target
proc balance_cost {pin_names} {
  set cost 0.0
  foreach name $pin_names {
    set cost [expr {$cost + abs([get_property [sta::find_pin $name] arrival_max_rise] - $::balance_target)}]
  }
  return $cost
}

# List the edits that could move a group towards the target
proc balance_edits {inst deviation} {
  set late [expr {$deviation > 0}]
  set master [[$inst getMaster] getName]
  set edits {}
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
    set table [expr {$late ? $::balance_faster : $::balance_slower}]
    if {[dict exists $table $flavour]} {
      set twin ${stem}[dict get $table $flavour]
      if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
        lappend edits [list twin $twin]
      }
    }
  }
  if {$late && $deviation > $::balance_refeed_from && [string match clksplit_* [$inst getName]]} {
    # Feed a split buffer from its parent's input net, unless the parent is a clock gate or the port
    set parent_net [[balance_input $inst] getNet]
    set parent [clock_driver $parent_net]
    if {$parent ne "" &&
        [regexp {^(BUF|CLKBUF)} [[[$parent getInst] getMaster] getName]]} {
      set upstream [[[$parent getInst] findITerm A] getNet]
      if {$upstream ne "NULL"} {
        lappend edits [list refeed $upstream]
      }
    }
  }
  if {$late && $deviation > $::balance_refeed_from} {
    # Drive the group from a new buffer beside the driver two levels up
    # The latest groups sit at the west edge, up to 90 um from the leaf-level net that feeds them, and that wire slowed
    # every other group on the net as well (port registers 72.8 ps after their mean on route-8's tree). A buffer of
    # their own up the tree takes the wire off the shared net.
    set net [[balance_input $inst] getNet]
    set top ""
    for {set level 0} {$level < 2} {incr level} {
      set driver [clock_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set top [$driver getInst]
      set net [[$top findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {$level == 2 && $net ne "NULL"} {
      lappend edits [list lift [list $net [$top getLocation]]]
    }
  }
  if {!$late} {
    foreach cell $::balance_delay_cells {
      lappend edits [list delay $cell]
    }
  }
  return $edits
}


# Measure the groups
set ::balance_count 0
set groups [balance_leaf_groups]
set ::balance_pins [dict create]
foreach pin [concat {*}[dict values $groups]] {
  dict set ::balance_pins $pin 1
}
set ::balance_target [balance_mean [dict keys $::balance_pins]]
proc balance_summary {label groups} {
  set means {}
  foreach name [dict keys $groups] {
    lappend means [balance_mean [dict get $groups $name]]
  }
  set arrivals [lmap pin [dict keys $::balance_pins] {get_property [sta::find_pin $pin] arrival_max_rise}]
  puts [format "clock_balance.tcl: %s, %d registers from %.1f to %.1f ps (mean %.1f), group means from %.1f to %.1f ps" \
    $label [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
}
balance_summary [format "before balancing, target %.1f ps" $::balance_target] $groups

# Edit the groups, farthest from the target first
# A buffer fed from further up is judged on every register below its new net, so that it cannot slow its new
# neighbours more than it gains. The other edits change no load by more than a pin, and are judged on their group.
set block [ord::get_db_block]
set edit_count 0
for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  set order {}
  foreach name [lsort [dict keys $groups]] {
    set deviation [expr {[balance_mean [dict get $groups $name]] - $::balance_target}]
    if {abs($deviation) > $balance_tolerance} {
      lappend order [list $name [expr {abs($deviation)}]]
    }
  }
  set pass_edits 0
  foreach entry [lsort -real -decreasing -index 1 $order] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set pins [dict get $groups $name]
    set before [expr {[balance_mean $pins] - $::balance_target}]
    if {abs($before) <= $balance_tolerance} {
      continue
    }
    set slew_before [balance_worst_slew $pins]
    set best ""
    set best_gain 0.5
    foreach edit [balance_edits $inst $before] {
      lassign $edit kind value
      set judged $pins
      if {$kind eq "refeed"} {
        set judged [balance_subtree $value]
      } elseif {$kind eq "lift"} {
        set judged [balance_subtree [lindex $value 0]]
      }
      set cost_before [balance_cost $judged]
      set undo [balance_apply $inst $edit]
      set gain [expr {$cost_before - [balance_cost $judged]}]
      set after [expr {[balance_mean $pins] - $::balance_target}]
      set slew_after [balance_worst_slew $pins]
      balance_apply $inst $undo
      if {$gain > $best_gain && $slew_after <= max($slew_before, $balance_slew_limit)} {
        set best $edit
        set best_gain $gain
        set best_after $after
      }
    }
    if {$best eq ""} {
      continue
    }
    balance_apply $inst $best
    incr pass_edits
    lassign $best kind value
    if {$kind eq "refeed"} {
      set value "fed from [$value getName]"
    } elseif {$kind eq "lift"} {
      set value "from [[lindex $value 0] getName]"
    }
    puts [format "clock_balance.tcl: %s (%d registers) %+.1f to %+.1f ps, %s %s" $name [llength $pins] $before \
      $best_after $kind $value]
  }
  incr edit_count $pass_edits
  if {$pass_edits == 0} {
    break
  }
}
balance_summary "after $edit_count edits" $groups
