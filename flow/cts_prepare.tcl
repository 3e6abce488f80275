# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire resistance (51 ohm/um) is that of the lowest layers. The tree runs on M4 and above,
# where M5 has 19 ohm/um, so the stock figure would make the builder buffer far too often.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock net
# The builder would put the SRAMs and the sensor on a tree of their own, clocked well ahead of the registers that
# talk to them. cts_finish.tcl hangs each pin on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts_prepare.tcl: [llength $::macro_clock_pins] macro clock pins taken off the clock net"

# Take the spare flops' clock pins off the clock net
# A spare flop's data input is tied, so its clock arrival times nothing, yet the builder stretched a branch to the
# spare groups at the west edge and clocked the APB registers beside them 40 ps later (trial tree of commit 35ec2a5).
# cts_finish.tcl hangs each on the nearest leaf net of the built tree.
set ::spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  lappend ::spare_clock_pins $iterm
  $iterm disconnect
}
puts "cts_prepare.tcl: [llength $::spare_clock_pins] spare flop clock pins taken off the clock net"

# Give the clock gates the registers' threshold voltage
# Synthesis maps every clock gate to the RVT gate, while the registers and the tree buffers are LVT. The worst setup
# path of run signoff-5 ends at an RVT gate's enable, whose setup time at SS was 78.5 ps there; the kit's SS Liberty
# gives the LVT gate 15 to 17 ps less at the same slews. The gates take their LVT twin, which has the same footprint
# and pins, before the tree is built, so that the builder balances their clock-to-output as it will be.
set swapped 0
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
if {$lvt_gate eq "NULL"} {
  error "cts_prepare.tcl: ICGx1_ASAP7_75t_L is not in the libraries"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  if {![$inst swapMaster $lvt_gate]} {
    error "cts_prepare.tcl: swapMaster refused [$inst getName]"
  }
  incr swapped
}
if {$swapped == 0} {
  error "cts_prepare.tcl: no RVT clock gate found"
}
puts "cts_prepare.tcl: $swapped clock gates swapped to ICGx1_ASAP7_75t_L"
