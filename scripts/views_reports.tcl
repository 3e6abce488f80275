# Integration reports at one corner and mode

set reports $::env(VIEWS_REPORTS)
file mkdir $reports
set run $::env(VIEWS_RUN)

# Append lines of text to a report
proc note {path args} {
  set handle [open $path a]
  foreach line $args {
    puts $handle $line
  }
  close $handle
}

# Name the macros on a set of timing paths
proc macros_on {ends} {
  global macro_masters
  set found {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set instance [[get_property $point pin] instance]
      set master [[$instance cell] name]
      if {$master in $macro_masters} {
        dict set found [get_full_name $instance] $master
      }
    }
  }
  return $found
}

# Report the worst setup and hold path, with a line naming the macro views it rests on
proc worst_paths {path label args} {
  foreach check {max min} {
    set ends [find_timing_paths {*}$args -path_delay $check]
    if {![llength $ends]} {
      note $path "No constrained $label path for [dict get {max setup min hold} $check]."
      continue
    }
    dict for {instance master} [macros_on $ends] {
      note $path "Estimate: this path passes $instance ($master), timed on its abstract view."
    }
    report_checks {*}$args -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
  }
}

# Find the macros of the block
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set estimate_line "Estimate: the SRAM macros are timed on the kit's typical-only abstract views at every corner, and the\
sensor on its black-box views written from its stated figures. Every path through one of them is an estimate."

# Start the timing report
set timing_report $reports/timing_${mode}_$corner.rpt
file delete $timing_report
note $timing_report "Timing of lsu, $mode mode, $corner corner" \
  "Run $run, database $::env(VIEWS_ODB), parasitics $::env(VIEWS_SPEF), constraints $::env(VIEWS_SDC)" \
  "Times in ps." $estimate_line ""

# Summarize setup and hold
note $timing_report "== Summary" [format "%-6s %10s %10s %18s" check WNS TNS "failing endpoints"]
foreach {check name} {max setup min hold} {
  note $timing_report [format "%-6s %10.1f %10.1f %18d" $name [sta::worst_slack -$check] \
    [sta::total_negative_slack -$check] [sta::endpoint_violation_count $check]]
}
note $timing_report ""
puts "views_reports: $corner $mode summary written"

# Report the worst paths of each interface
set interfaces [list \
  "core ports" [get_ports core_*] \
  "L2 and invalidate ports" [get_ports l2_*] \
  "APB ports" [get_ports apb_*] \
  "alarm" [get_ports sensor_alarm]]
foreach {name ports} $interfaces {
  note $timing_report "== Worst paths: $name"
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    worst_paths $timing_report "input" -from $inputs
  }
  if {[llength $outputs]} {
    worst_paths $timing_report "output" -to $outputs
  }
  note $timing_report ""
  puts "views_reports: $corner $mode worst paths of the $name written"
}
puts "views_reports: wrote $timing_report"

# The clock and sensor reports are written in func mode only
if {$mode ne "func"} {
  return
}

# Sort register clock pins by clock, macros apart
# The arrival is taken midway between the early and late arrival of the rising edge, which removes the derates, as
# the port budgets of the constraints do.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set register_arrivals {}
set macro_arrivals {}
foreach clock_name {clk pclk} {
  dict set register_arrivals $clock_name {}
  dict set macro_arrivals $clock_name {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[[[$pin instance] cell] name] in $macro_masters} {
      dict lappend macro_arrivals $clock_name $name [arrival $pin]
    } else {
      dict lappend register_arrivals $clock_name $name [arrival $pin]
    }
  }
}

# Write a line of arrival figures
proc arrival_row {label arrivals} {
  set times [dict values $arrivals]
  if {![llength $times]} {
    return [format "%-34s %6d" $label 0]
  }
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
  return [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $minimum $maximum $mean \
    [expr {$maximum - $minimum}]]
}

# Start the clock report
set clock_report $reports/clock_$corner.rpt
file delete $clock_report
note $clock_report "Clock arrival in lsu, $corner corner, func mode" \
  "Run $run, database $::env(VIEWS_ODB), parasitics $::env(VIEWS_SPEF)" \
  "Times in ps from the clock port to the clock pin, rising edge, midway between the early and late arrival." \
  "Estimate: the tree also drives the macros' clock pins, whose loads come from their abstract views." ""
set header [format "%-34s %6s %8s %8s %8s %8s" group pins min max mean spread]

# Report the insertion delay of each clock
note $clock_report "== Insertion delay" $header
foreach clock_name {clk pclk} {
  note $clock_report [arrival_row "$clock_name registers" [dict get $register_arrivals $clock_name]]
  if {[llength [dict get $macro_arrivals $clock_name]]} {
    note $clock_report [arrival_row "$clock_name macro clock pins" [dict get $macro_arrivals $clock_name]]
  }
}
note $clock_report ""

# Find the registers that a port reaches or that reach a port
# One worst path per register is enough to name it, so the path count only has to cover every port register.
set port_groups [list \
  "core ports" [get_ports core_*] \
  "L2 and invalidate ports" [get_ports l2_*] \
  "APB ports" [get_ports apb_*] \
  "alarm" [get_ports sensor_alarm] \
  "scan ports" [get_ports scan_*]]
set port_registers {}
foreach {name ports} $port_groups {
  foreach clock_name {clk pclk} {
    dict set port_registers $name $clock_name {}
  }
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set ends {}
  if {[llength $inputs]} {
    set ends [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set pin [get_property $end endpoint]
    set clock_name [get_name [get_property $end endpoint_clock]]
    set register [get_full_name [$pin instance]]
    if {[dict exists $register_arrivals $clock_name $register]} {
      dict set port_registers $name $clock_name $register [dict get $register_arrivals $clock_name $register]
    }
  }
  set ends {}
  if {[llength $outputs]} {
    set ends [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set pin [get_property $end startpoint]
    set clock_name [get_name [get_property $end startpoint_clock]]
    set register [get_full_name [$pin instance]]
    if {[dict exists $register_arrivals $clock_name $register]} {
      dict set port_registers $name $clock_name $register [dict get $register_arrivals $clock_name $register]
    }
  }
}

# Report the spread of arrivals at the port registers
note $clock_report "== Port registers" $header
foreach clock_name {clk pclk} {
  set all {}
  foreach {name ports} $port_groups {
    set arrivals [dict get $port_registers $name $clock_name]
    if {[dict size $arrivals]} {
      note $clock_report [arrival_row "$clock_name, $name" $arrivals]
    }
    if {$name ne "scan ports"} {
      set all [dict merge $all $arrivals]
    }
  }
  note $clock_report [arrival_row "$clock_name, functional port registers" $all]
}
note $clock_report ""
puts "views_reports: wrote $clock_report"

# The sensor's interface is reported at the slow and fast corners
if {$corner ni {ss ff}} {
  return
}
set sensor_report $reports/sensor_$corner.rpt
file delete $sensor_report
note $sensor_report "Sensor interface of lsu, $corner corner, func mode" \
  "Run $run, database $::env(VIEWS_ODB), parasitics $::env(VIEWS_SPEF)" \
  "Times in ps." \
  "Estimate: every figure here rests on the sensor's black-box views, written from its stated figures." ""

# Report every path into the enable and threshold pins
set sensor_inputs [get_pins {u_sensor/enable u_sensor/threshold*}]
note $sensor_report "== Sensor inputs"
foreach check {max min} {
  report_checks -to $sensor_inputs -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -format end \
    -digits 1 >> $sensor_report
}
foreach check {max min} {
  report_checks -to $sensor_inputs -path_delay $check -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $sensor_report
}
note $sensor_report ""

# Report every path out of the droop, temperature and alarm pins
set sensor_outputs [get_pins {u_sensor/droop_code* u_sensor/temperature* u_sensor/alarm}]
note $sensor_report "== Sensor outputs"
foreach check {max min} {
  report_checks -from $sensor_outputs -path_delay $check -group_path_count 1000 -endpoint_path_count 1 \
    -format summary -digits 1 >> $sensor_report
}
foreach check {max min} {
  report_checks -from $sensor_outputs -path_delay $check -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $sensor_report
}
note $sensor_report ""

# Follow the alarm through its register stages to the port
# Each stage is the register whose D pin the previous one reaches. Its scan neighbour is reached through SI and is
# left out.
note $sensor_report "== Alarm stages"
set from [get_pins u_sensor/alarm]
set stages {}
for {set stage 1} {$stage <= 3} {incr stage} {
  set data_pin ""
  foreach end [find_timing_paths -from $from -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $pin lib_pin_name] eq "D"} {
      set data_pin $pin
      break
    }
  }
  if {$data_pin eq ""} {
    error "views_reports: no register D pin after stage [expr {$stage - 1}]"
  }
  set register [$data_pin instance]
  lappend stages [get_full_name $register]
  note $sensor_report "Stage $stage: [get_full_name $register]"
  foreach check {max min} {
    report_checks -from $from -to $data_pin -path_delay $check -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $sensor_report
  }
  set from $register
}
note $sensor_report "Stage 3 to the port"
foreach check {max min} {
  report_checks -from $from -to [get_ports sensor_alarm] -path_delay $check -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $sensor_report
}
note $sensor_report "Alarm stages from u_sensor/alarm to sensor_alarm: [join $stages {, }]" ""
puts "views_reports: wrote $sensor_report"
