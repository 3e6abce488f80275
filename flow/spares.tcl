# Spare cells

# Group plan
# The mix follows the synthesized netlist, where buffers, inverters, AO21, NAND2 and the XNOR2 of the tag and address
# compares are the commonest cells after the flops. AO22 serves as AO21 with B1 and B2 joined, and as a mux with an
# inverter. The flop is a plain DFFHQNx1, so it stays off the scan chains.
#
# Every spare is LVT. A metal-only fix cannot change a cell's threshold voltage, and LVT is the flow's primary one and
# that of the flops: faster than RVT on a tight path, and outside the SLVT share.
#
# With 32 groups, measured on the placed block, half of the cells lie within 15 um of a group, 95% within 27 um and
# every one within 43 um (Manhattan, centre to centre). 24 groups left the farthest cell 53 um away, and 40 groups
# brought it only to 40 um. The 352 cells are 0.6% of the placed instances.
set spare_prefix spare_
set spare_group_count 32
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 1
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  dff DFFHQNx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L

# Stop here when a check or a report reads the plan alone
if {[info exists ::spare_plan_only]} {
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Refuse a second run on the same block
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    error "spares.tcl: the block already holds spare cells, such as [$inst getName]"
  }
}

# Find the masters and the width of one group
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spares.tcl: no master $spare_tie"
}
set group_width [$tie_master getWidth]
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares.tcl: no master $master_name"
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}

# Sample the standard-cell rows
# The tap step cuts the rows 1.5 um around every macro and keepout.tcl cuts them 3 um around the sensor, so a row
# holds no point of a halo or keep-out. A sample is taken every 2.16 um along every eighth row where the row has room
# for a whole group centred on it. Rows are taken by position, never in database order.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set row_height [lindex $rows 0 5]
set step [expr {8 * $row_height}]
set half [expr {$group_width / 2 + $row_height}]
set samples {}
foreach row $rows {
  lassign $row y x0 x1 orientation site_width
  if {($y - [$core yMin]) % $step != 0} {
    continue
  }
  set first [expr {[$core xMin] + (($x0 + $half - [$core xMin] + $step - 1) / $step) * $step}]
  for {set x $first} {$x + $half <= $x1} {incr x $step} {
    lappend samples [list $x $y $x0 $orientation $site_width]
  }
}
if {[llength $samples] < 8 * $spare_group_count} {
  error "spares.tcl: only [llength $samples] sample points in the rows"
}
puts [format "spares.tcl: %d sample points, one per %.2f um2 of rows" [llength $samples] \
  [expr {(double($step) / [$block getDbUnitsPerMicron]) ** 2}]]

# Give the sample nearest the mean of some samples
proc spare_middle {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance Inf
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Seed the groups far apart
# The first seed is the sample farthest from the core's centre and each further seed the sample farthest from every
# seed before it, so the narrow channels between the data macros get seeds as well as the open bands.
proc spare_seeds {samples count centre_x centre_y} {
  set reach [lmap sample $samples {
    expr {abs([lindex $sample 0] - $centre_x) + abs([lindex $sample 1] - $centre_y)}
  }]
  set seeds {}
  while {[llength $seeds] < $count} {
    set far 0
    set index 0
    foreach distance $reach {
      if {$distance > [lindex $reach $far]} {
        set far $index
      }
      incr index
    }
    set seed [lindex $samples $far]
    lappend seeds $seed
    lassign $seed seed_x seed_y
    set reach [lmap sample $samples distance $reach {
      expr {min($distance, abs([lindex $sample 0] - $seed_x) + abs([lindex $sample 1] - $seed_y))}
    }]
  }
  return $seeds
}

# Move every centre to the middle of the samples nearest it, until none moves
# Seeds alone crowd the core's edges. A few rounds of this settle each group near the middle of the area it serves.
proc spare_settle {samples centres} {
  for {set round 1} {$round <= 50} {incr round} {
    set parts [lrepeat [llength $centres] {}]
    foreach sample $samples {
      lassign $sample x y
      set nearest 0
      set nearest_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {($x - $centre_x) ** 2 + ($y - $centre_y) ** 2}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
        incr index
      }
      lset parts $nearest end+1 $sample
    }
    set moved [lmap part $parts centre $centres {
      expr {[llength $part] ? [spare_middle $part] : $centre}
    }]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  puts "spares.tcl: group centres settled in $round rounds"
  return $centres
}

set seeds [spare_seeds $samples $spare_group_count \
  [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set centres [spare_settle $samples $seeds]

# Number the groups from south to north, then west to east
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]

# Find the core clock's net
# A spare flop's clock pin goes on clk and only its data input is tied. With a tied clock pin the flop is an unclocked
# register to check_setup, whatever case analysis or disabled arcs say, and both the placed-database check and sign-off
# require check_setup to be clean. On clk the tree builder balances the flop like any register, so a fix needs only D
# and QN.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares.tcl: no net on the clk port"
}
set clock_net [$clock_port getNet]

# Build each group in one row, tie cell first
# Inputs go to the group's tie net and outputs stay open. Detailed placement legalizes the cells.
set made 0
set group 0
set kept {}
foreach centre $centres {
  lassign $centre x y x0 orientation site_width
  set name [format "%sg%02d" $spare_prefix $group]
  set left [expr {$x0 + (($x - $group_width / 2 - $x0) / $site_width) * $site_width}]

  set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  [$tie findITerm L] connect $tie_net
  $tie setOrient $orientation
  $tie setLocation $left $y
  $tie setPlacementStatus PLACED
  lappend kept $tie
  set left [expr {$left + [$tie_master getWidth]}]
  incr made

  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      $inst setOrient $orientation
      $inst setLocation $left $y
      $inst setPlacementStatus PLACED
      if {$kind ne "dff"} {
        lappend kept $inst
      }
      set left [expr {$left + [$master getWidth]}]
      incr made
    }
  }
  incr group
}

# Connect the supplies, then mark every spare but the flops do-not-touch
# global_connect passes over a do-not-touch instance without a word, so the supplies go first. Do-not-touch keeps
# repair and resizing off the spares. The flops stay free, because the tree builder moves their clock pins onto its
# leaf nets, which a do-not-touch instance refuses (ODB-0370).
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts [format "spares.tcl: %d groups, %d cells, %.2f um wide each, %d do-not-touch" $group $made \
  [ord::dbu_to_microns $group_width] [llength $kept]]
