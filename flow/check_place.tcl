# Placed database checks for CI

set failures {}
proc fail {message} {
  global failures
  puts "check_place: FAIL $message"
  lappend failures $message
}

# Load the placed database at the slow corner with the committed constraints of one mode
set mode $::env(LSU_MODE)
puts "check_place: mode $mode, reading $::env(RESULTS_DIR)/3_place.odb"
source [file join [file dirname [info script]] .. scripts gclk_arc_copy.tcl]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty [gclk_arc_copy $lib $::env(OBJECTS_DIR)/liberty_$mode]
}
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the SDC and catch every object it names that is not there
# OpenSTA only warns when a get_* query matches nothing, so the warnings are collected and counted.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$read_error} {
  fail "the SDC does not read: $message"
}
set unmatched 0
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found} $line]} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  fail "$unmatched constraints match nothing"
} else {
  puts "check_place: every constraint matches"
}

# Every endpoint constrained
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
# An endpoint that only a set_max_delay reaches (the reset synchronizers' first stages) is listed as
# unconstrained, yet the bound times it. Such an endpoint passes when it has a finite setup slack.
set listed 0
set bounded 0
set kind ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count kind]} {
    incr listed $count
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || ![string match "unconstrained endpoint*" $kind]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne "" && [get_property $pin slack_max] ne "INF"} {
    puts "check_place: $name is timed by a path delay bound alone"
    incr bounded
  }
}
set unconstrained [expr {$listed - $bounded}]
if {$unconstrained > 0} {
  fail "check_setup reports $unconstrained unconstrained or unclocked items"
} else {
  puts "check_place: check_setup is clean"
}

# Macros inside the core, on the manufacturing grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 24} {
  fail "found [llength $macros] macros, expected 24"
} else {
  puts "check_place: 24 macros checked"
}

# Standard cells legal
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
} else {
  puts "check_place: standard cell placement is legal"
}

# Supplies connected: every supply pin on a supply net, and each net's grid reaching every instance
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr loose] <= 5} {
        puts "check_place: [$inst getName] [[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    puts "check_place: $net reaches every instance"
  }
}

# Slack at the slow corner, for the record
report_worst_slack -max
report_tns

if {[llength $failures] > 0} {
  puts "check_place: [llength $failures] checks failed in mode $mode"
  exit 1
}
puts "check_place: all checks passed in mode $mode"
close [open $::env(RESULTS_DIR)/check_place_$mode.ok w]
