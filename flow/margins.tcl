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
