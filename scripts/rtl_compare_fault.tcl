# Netlist with one inverted flop input

# Read the simulation netlist
set source $::env(RTL_COMPARE_NETLIST)
set target $::env(RTL_COMPARE_FAULTY)
set flop $::env(RTL_COMPARE_FAULT)
set file [open $source r]
set netlist [read $file]
close $file

# Find the flop by its register name, with or without the synthesis suffix
set start -1
foreach suffix [list "\$" " "] {
  set start [string first "\\$flop$suffix" $netlist]
  if {$start >= 0} {
    break
  }
}
if {$start < 0} {
  puts "rtl-compare-probe: FAIL, no flop $flop in $source"
  exit 1
}
set start [expr {[string last "\n" $netlist $start] + 1}]
set end [string first ";" $netlist $start]
set statement [string range $netlist $start $end]

# Take the net at its D pin
if {![regexp {\.D\(([^()]+)\)} $statement pin net]} {
  puts "rtl-compare-probe: FAIL, flop $flop has no D pin"
  exit 1
}
set net [string trim $net]

# Feed the flop through an inverter
set faulty_statement [string map [list $pin ".D(rtl_compare_fault)"] $statement]
set inverter " wire rtl_compare_fault;\n INVx1_ASAP7_75t_R rtl_compare_fault_inverter (.A($net ), .Y(rtl_compare_fault));\n"
set netlist [string replace $netlist $start $end "$inverter$faulty_statement"]

# Write the copy
set file [open $target w]
puts -nonewline $file $netlist
close $file
puts "rtl-compare-probe: $target has the D input of $flop inverted (net $net)"
