# Clock-gate library copy

# Copy a library without the condition on its clock gates' GCLK fall arc
# The timer takes the unconditioned rise arc beside it as a default, used only while no condition holds, so with
# scan_en at 1 in shift mode it dropped the rise arc and left every register behind a clock gate untimed. A library
# whose clock gates do not each have exactly one such condition stops the run.
proc gclk_arc_copy {liberty folder} {
  set handle [open $liberty rb]
  set text [read $handle]
  close $handle
  if {[string match *.gz $liberty]} {
    set text [zlib gunzip $text]
  }
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  if {$gates == 0} {
    return $liberty
  }
  set kept {}
  set previous ""
  set dropped 0
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq {when : "(ENA) + (!ENA * SE)";} && $previous eq {timing_type : combinational_fall;}} {
      incr dropped
      set previous $trimmed
      continue
    }
    lappend kept $line
    if {$trimmed ne ""} {
      set previous $trimmed
    }
  }
  if {$dropped != $gates} {
    error "gclk_arc_copy: $liberty has $gates clock gates and $dropped conditional GCLK arcs; expected one each"
  }
  file mkdir $folder
  regsub {\.gz$} [file tail $liberty] "" name
  set copy [file join $folder $name]
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "gclk_arc_copy: $copy, $dropped clock gates with both CLK to GCLK arcs kept"
  return $copy
}
