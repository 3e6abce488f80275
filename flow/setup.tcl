# Flow constraints

# Leave scan_en free in the flow
# The functional SDC holds scan_en at 0. Held, it is skipped by port buffering and fanout repair, which leaves one
# port driving every scan enable pin, and the shift paths get no hold repair. Free, the flow buffers it and times
# both modes' paths at the core clock; sign-off still reads the SDC with its case analysis.
unset_case_analysis [get_ports scan_en]
puts "setup.tcl: scan_en left free for the flow"

# Time no path from scan_en in the flow
# Sign-off holds scan_en constant in both modes, so no path starts at it there. Free in the flow, its paths to the
# scan enables were 93 of the 100 worst setup paths at global route (run route-3), so repair worked on them, and hold
# repair put hold buffers into the enable tree (a BUFx2 drove eight enables), which only slowed its edges.
set_false_path -from [get_ports scan_en]

# Cap the fanout of every data net at 32
# A drain write-data select drove 65 mux inputs along a bank column, about 45 um of wire. Global-route repair read
# under 224 ps of slew at its far loads, and routed they reached 329 ps against the 320 ps limit (run route-6).
# Repair now splits such nets into buffered groups, which also keeps their estimate close to the routed wire. The
# leaves of the scan_en tree take 32 pins as well.
set_max_fanout 32 [current_design]
