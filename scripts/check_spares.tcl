# Spare cell set of the lsu

set odb_path $::env(LSU_ODB)

# Read the group plan of the flow
set ::spare_plan_only 1
source [file join [file dirname [file normalize [info script]]] .. flow spares.tcl]

set passed 0
set failed {}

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

if {![file exists $odb_path]} {
  puts "FAIL  spares: $odb_path does not exist"
  exit 1
}
read_db $odb_path
set block [ord::get_db_block]
puts "check_spares: reading [$block getName] from $odb_path"

# Sort the spare instances into groups
set groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${spare_prefix}* $name]} {
    continue
  }
  if {[regexp "^${spare_prefix}g(\\d+)_(\\w+)\$" $name -> group cell]} {
    dict set groups $group $cell $inst
  } else {
    lappend strays $name
  }
}
puts "check_spares: [dict size $groups] groups found"

# Check the groups and the masters against the plan
set wanted [dict create tielo $spare_tie]
foreach {kind master_name count} $spare_mix {
  for {set copy 0} {$copy < $count} {incr copy} {
    dict set wanted ${kind}_$copy $master_name
  }
}
set wrong {}
set master_counts {}
for {set index 0} {$index < $spare_group_count} {incr index} {
  set group [format %02d $index]
  if {![dict exists $groups $group]} {
    lappend wrong "group $group missing"
    continue
  }
  dict for {cell master_name} $wanted {
    if {![dict exists $groups $group $cell]} {
      lappend wrong "${spare_prefix}g${group}_$cell missing"
    } elseif {[[[dict get $groups $group $cell] getMaster] getName] ne $master_name} {
      lappend wrong "${spare_prefix}g${group}_$cell is not $master_name"
    }
  }
  dict for {cell inst} [dict get $groups $group] {
    dict incr master_counts [[$inst getMaster] getName]
    if {![dict exists $wanted $cell]} {
      lappend wrong "[$inst getName] is not in the plan"
    }
  }
}
foreach group [dict keys $groups] {
  if {[scan $group %d] >= $spare_group_count} {
    lappend wrong "group $group beyond the plan's $spare_group_count"
  }
}
foreach name $strays {
  lappend wrong "$name has the spare prefix but no group"
}
set counts [lmap master_name [lsort [dict keys $master_counts]] {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} short_name
  set text "$short_name [dict get $master_counts $master_name]"
}]
report spare_groups [expr {[llength $wrong] == 0}] \
  "[dict size $groups] groups of [dict size $wanted] cells (plan $spare_group_count): [join $counts {, }] [lrange $wrong 0 5]"

# Trace a clock pin back through buffers and inverters to its port
proc clock_port {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return "[$net getName]"
    }
    set iterm [$driver findITerm A]
  }
  return "too deep"
}

# Check every input on its group's tie net, the flops' clock pins on clk, and the tie net on nothing else
set wrong {}
set inputs 0
set clock_pins 0
dict for {group cells} $groups {
  set tie_net_name ${spare_prefix}g${group}_tie_low
  set tie_net "NULL"
  if {[dict exists $cells tielo]} {
    set tie_net [[dict get $cells tielo] findITerm L]
    set tie_net [$tie_net getNet]
  }
  if {$tie_net eq "NULL" || [$tie_net getName] ne $tie_net_name} {
    lappend wrong "the tie cell of group $group does not drive $tie_net_name"
    continue
  }
  dict for {cell inst} $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        incr clock_pins
        set port [clock_port $iterm]
        if {$port ne "clk"} {
          lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] is clocked from $port, not clk"
        }
        continue
      }
      incr inputs
      if {[$iterm getNet] ne $tie_net} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] is not on $tie_net_name"
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match ${spare_prefix}g${group}_* [[$iterm getInst] getName]]} {
      lappend wrong "$tie_net_name reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]] > 0} {
    lappend wrong "$tie_net_name reaches a port"
  }
}
report spare_inputs [expr {[llength $wrong] == 0 && $inputs > 0 && $clock_pins > 0}] \
  "$inputs spare inputs on their group's tie-low net, $clock_pins flop clock pins on the clk tree [lrange $wrong 0 5]"

# Check that no spare output feeds anything
set wrong {}
set outputs 0
dict for {group cells} $groups {
  dict for {cell inst} $cells {
    if {$cell eq "tielo"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
}
report spare_outputs [expr {[llength $wrong] == 0 && $outputs > 0}] \
  "$outputs spare outputs, every one unconnected [lrange $wrong 0 5]"

# Check that the spare flops have no scan pins
set wrong {}
set flops 0
dict for {group cells} $groups {
  dict for {cell inst} $cells {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    incr flops
    foreach pin {SI SE} {
      if {[$master findMTerm $pin] ne "NULL"} {
        lappend wrong "[$inst getName] ([$master getName]) has $pin"
      }
    }
  }
}
report spare_flops [expr {[llength $wrong] == 0 && $flops > 0}] \
  "$flops spare flops, none with a scan input or enable [lrange $wrong 0 5]"

# Check placement and do-not-touch
# Every cell but the flop must stay do-not-touch, or repair may resize or remove it.
set wrong {}
set placed 0
dict for {group cells} $groups {
  dict for {cell inst} $cells {
    incr placed
    if {![$inst isPlaced]} {
      lappend wrong "[$inst getName] unplaced"
    }
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
      lappend wrong "[$inst getName] not do-not-touch"
    }
  }
}
report spare_placed [expr {[llength $wrong] == 0 && $placed > 0}] \
  "$placed spares, every one placed and every one but the flops do-not-touch [lrange $wrong 0 5]"

puts "spare check: $passed passed, [llength $failed] failed [join $failed {, }]"
exit [expr {[llength $failed] ? 1 : 0}]
