# Scan enable slew report

set_thread_count 4

# Load the slow corner, the final block and its extraction
foreach liberty [concat $::env(WC_NLDM_LIB_FILES) [lsearch -all -inline -not -glob $::env(ADDITIONAL_LIBS) *droop_temp_sensor*] \
    [list $::env(SENSOR_VIEWS)/droop_temp_sensor_ss.lib]] {
  read_liberty $liberty
}
read_db $::env(SCAN_ODB)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)

# Walk the tree from the scan_en port
# Every buffer below the port is listed with its load count and the worst slew at its loads. A leaf drives no
# buffer of the tree.
set block [ord::get_db_block]
set report [open $::env(SCAN_REPORT) w]
puts $report "# scan_en tree at SS, [file tail $::env(SCAN_ODB)] with [file tail $::env(SCAN_SPEF)], $::env(LSU_MODE) mode"
puts $report [format "%-28s %-24s %6s %6s %9s" buffer cell depth loads slew_ps]
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set leaves 0
set pins 0
set worst 0.0
set worst_pin ""
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net depth
  set loads 0
  set buffers 0
  set slew 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      incr buffers
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      continue
    }
    incr pins
    if {$pin_slew > $worst} {
      set worst $pin_slew
      set worst_pin [get_full_name $pin]
    }
  }
  set name [expr {$driver eq "" ? "scan_en (port)" : [$driver getName]}]
  set cell [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
  puts $report [format "%-28s %-24s %6d %6d %9.1f%s" $name $cell $depth $loads $slew [expr {$buffers == 0 ? "  leaf" : ""}]]
  if {$buffers == 0} {
    incr leaves
  }
}
puts $report "# $pins pins on $leaves leaves, worst slew [format %.1f $worst] ps at $worst_pin, limit 320 ps"
close $report
puts "scan_en_report: $pins pins on $leaves leaves, worst slew [format %.1f $worst] ps"
