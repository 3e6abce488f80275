# Damaged copies of the placed lsu

set damage $::env(LSU_DAMAGE)
set source_path $::env(LSU_PLACED_ODB)
set target_path $::env(LSU_DAMAGED_ODB)

read_db $source_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "damage_placed: $damage, from $source_path"

# Flip the first data macro of bank 0, so its pins face away from the channel
if {$damage eq "flip_macro"} {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string first {g_bank[0].g_way[0]} [string map {\\ ""} [$inst getName]]] >= 0} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "damage_placed: no data macro of bank 0, way 0"
  }
  set before [$macro getOrient]
  set after [expr {$before eq "MY" ? "R0" : "MY"}]
  set box [$macro getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $macro setPlacementStatus PLACED
  $macro setOrient $after

  # Hold the outline where it was, since a turn moves it about the origin
  lassign [$macro getLocation] origin_x origin_y
  set box [$macro getBBox]
  $macro setLocation [expr {$origin_x + $x - [$box xMin]}] [expr {$origin_y + $y - [$box yMin]}]
  puts "damage_placed: [$macro getName] turned from $before to $after"

# Move one standard cell 1 um west of the sensor, inside its keep-out
} elseif {$damage eq "keepout_cell"} {
  set sensor [$block findInst u_sensor]
  set box [$sensor getBBox]
  set cell ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      set cell $inst
      break
    }
  }
  set x [expr {[$box xMin] - $dbu - [[$cell getMaster] getWidth]}]
  set y [expr {[$box yMin] + 2 * $dbu}]
  $cell setLocation $x $y
  puts "damage_placed: [$cell getName] moved to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"

# Route one signal net with a vertical M7 wire on a free track, and on a reserved one as well
} elseif {$damage in {free_track reserved_track}} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set die [$block getDieArea]
  set y0 [expr {[$die yMin] + 10 * $dbu}]
  set y1 [expr {[$die yMin] + 20 * $dbu}]
  set positions [list [lindex $tracks 301]]
  if {$damage eq "reserved_track"} {
    lappend positions [lindex $tracks 300]
  }
  set net [[$block findInst u_sensor] findITerm enable]
  set net [$net getNet]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach x $positions {
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x $y0
    $encoder addPoint $x $y1
  }
  $encoder end
  puts "damage_placed: [$net getName] given M7 wires at x [lmap x $positions { expr {double($x) / $dbu} }] um"

# Swap every RVT logic cell that has an SLVT twin for that twin
} elseif {$damage eq "slvt_swap"} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} {
      set twin [$db findMaster $twin_name]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  puts "damage_placed: $swapped RVT cells swapped for SLVT"

# Remove one spare cell
} elseif {$damage eq "spare_missing"} {
  set inst [$block findInst spare_g05_nand2_1]
  if {$inst eq "NULL"} {
    error "damage_placed: no spare_g05_nand2_1"
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  puts "damage_placed: spare_g05_nand2_1 removed"

# Wire one spare's output to another spare's input
} elseif {$damage eq "spare_output"} {
  set driver [$block findInst spare_g05_inv_0]
  set load [$block findInst spare_g06_inv_0]
  if {$driver eq "NULL" || $load eq "NULL"} {
    error "damage_placed: no spare_g05_inv_0 or spare_g06_inv_0"
  }
  $driver setDoNotTouch 0
  $load setDoNotTouch 0
  set net [odb::dbNet_create $block spare_probe]
  [$load findITerm A] disconnect
  [$load findITerm A] connect $net
  [$driver findITerm Y] connect $net
  puts "damage_placed: spare_g05_inv_0/Y drives spare_g06_inv_0/A"

} else {
  error "damage_placed: unknown damage '$damage'"
}

write_db $target_path
puts "damage_placed: wrote $target_path"
