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
