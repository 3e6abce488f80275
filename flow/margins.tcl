# Setup margins of the flow's repairs

# Give the estimate-sensitive endpoints more setup margin during repair
# Extraction read the paths into the SRAMs' data pins 12 to 42 ps worse than the global-route estimate, and the
# paths into clock gate enables 31 to 51 ps worse (comparison of run route-4), from router detours into the SRAM
# pins and the tree's arrival at the gates. While the tree and global-route repairs run, the clock pins of the
# macros and the clock gates carry 25 ps more setup uncertainty than the constraints' 38 ps, so that repair works
# those paths further. The margin is taken off again before each stage writes its constraints, so no later stage,
# the ECO and sign-off included, sees it.
proc lsu_margin_pins {} {
  set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set pins [get_pins -quiet -of_objects $macros -filter "name == clk || name == rclk || name == wclk"]
  lappend pins {*}[get_pins -quiet -of_objects $gates -filter "name == CLK"]
  if {[llength $pins] == 0} {
    error "margins.tcl: no macro or clock gate clock pin found"
  }
  return $pins
}

proc lsu_setup_margins {margin} {
  set pins [lsu_margin_pins]
  if {$margin > 0} {
    set_clock_uncertainty -setup [expr {38 + $margin}] $pins
    puts "margins.tcl: $margin ps more setup uncertainty on [llength $pins] macro and clock gate clock pins"
  } else {
    unset_clock_uncertainty -setup $pins
    puts "margins.tcl: setup uncertainty of [llength $pins] macro and clock gate clock pins back to the constraints'"
  }
}

# Add each macro clock pin's clock-estimate error to its global-route margin
# On the global routes the estimate gives every net the same layer RC. The clock nets are routed otherwise: the
# upper levels of the tree with double spacing, and over long feeders to the macros' own buffers. Extraction of
# route-8 found the clock nets 15% lighter than that estimate, and it clocked the data SRAMs of bank 0 30 to 44 ps
# earlier against the registers' mean than the estimate said (+110 against +154 ps at SS), which was half of the
# 76 ps by which the paths into their write-data pins missed before the ECO. The same global routes, estimated
# with each layer's RC scaled by the clock nets' own ratios of extracted to estimated R and C in route-8's layer
# fit (the clock rows), put those pins at +123 ps, and every macro clock pin within 15 ps of extraction.
#
# So before the global-route repair, the clock arrival is estimated twice: with the layer RC as set, and with the
# clock nets' ratios applied. Where a macro clock pin then comes later against the registers' mean with the plain
# values, by e ps, its setup margin becomes base + e ps, so that repair works the paths into that macro by the
# amount that its clock will come early once routed. The layer RC as set is restored, and estimated again, before
# repair. The base is 35 ps at the macros: besides the clock, route-8's 22 worst write-data endpoints lost 24 ps of
# wire on average and up to 30 ps, with up to 17 ps more in the cells that drive those wires.
set ::lsu_clock_layer_ratios {M2 {0.965 0.885} M3 {1.054 0.844} M4 {0.694 0.882} M5 {0.838 0.887} M6 {0.982 1.045}
  M7 {1.276 0.974}}

# Mean setup arrival of the clk registers at their clock pins, and each given pin's arrival
proc lsu_clock_arrivals {pins} {
  set flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"]
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects $flops -filter "name == CLK"] {
    if {[string match spare_* [get_full_name $pin]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "margins.tcl: no register clock arrival found"
  }
  set result [list [expr {$sum / $count}]]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "margins.tcl: no clock arrival at [get_full_name $pin]"
    }
    lappend result $arrival
  }
  return $result
}

proc lsu_clock_error_margins {base} {
  set macros [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
  set pins [get_pins -quiet -of_objects $macros -filter "name == clk || name == rclk || name == wclk"]
  if {[llength $pins] == 0} {
    error "margins.tcl: no macro clock pin found"
  }

  # Estimate with the clock nets' layer ratios: the layer RC file is sourced again through a set_layer_rc that
  # scales the layers named in the ratios
  rename ::set_layer_rc ::lsu_stock_set_layer_rc
  proc ::set_layer_rc {args} {
    set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
    if {[dict exists $::lsu_clock_layer_ratios $layer]} {
      lassign [dict get $::lsu_clock_layer_ratios $layer] c_ratio r_ratio
      foreach {option ratio} [list -resistance $r_ratio -capacitance $c_ratio] {
        set index [lsearch -exact $args $option]
        if {$index < 0} {
          error "margins.tcl: set_layer_rc for $layer without $option"
        }
        lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $ratio}]
      }
    }
    ::lsu_stock_set_layer_rc {*}$args
  }
  set failed [catch {source $::env(LAYER_PARASITICS_FILE)} message]
  rename ::set_layer_rc {}
  rename ::lsu_stock_set_layer_rc ::set_layer_rc
  if {$failed} {
    error "margins.tcl: scaled layer RC: $message"
  }
  estimate_parasitics -global_routing
  set scaled [lsu_clock_arrivals $pins]

  # Estimate with the layer RC as set
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
  set plain [lsu_clock_arrivals $pins]

  set scaled_mean [lindex $scaled 0]
  set plain_mean [lindex $plain 0]
  puts [format "margins.tcl: register mean clock arrival %.1f ps as estimated, %.1f ps with the clock ratios" \
    $plain_mean $scaled_mean]
  set index 1
  foreach pin $pins {
    set plain_late [expr {[lindex $plain $index] - $plain_mean}]
    set scaled_late [expr {[lindex $scaled $index] - $scaled_mean}]
    set error [expr {max(0, round($plain_late - $scaled_late))}]
    set_clock_uncertainty -setup [expr {38 + $base + $error}] $pin
    puts [format "margins.tcl: %-52s %+6.1f ps as estimated, %+6.1f with the clock ratios, margin %d ps" \
      [get_full_name $pin] $plain_late $scaled_late [expr {$base + $error}]]
    incr index
  }
}
