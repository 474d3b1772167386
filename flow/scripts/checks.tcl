# ipm stage checks and helpers

# list scan flops
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# find the notch corner of the die
# It is the die outline's one inner vertex, or the corner of the hard blockage over the notch.
proc die_notch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
      return [list [$point getX] [$point getY]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin]]
    }
  }
  puts "Error: the outline has no notch"
  exit 1
}

# find the notch corner of the core, which the core margins move in
proc core_notch {} {
  set block [ord::get_db_block]
  lassign [die_notch] x y
  return [list [expr {$x - ([[$block getDieArea] xMax] - [[$block getCoreArea] xMax])}] \
    [expr {$y - ([[$block getDieArea] yMax] - [[$block getCoreArea] yMax])}]]
}

# park the scan inputs of unstitched flops
# Until the chains are stitched after global placement, every scan flop takes scan_en and
# loads its own output in shift, so that no scan pin floats or goes untimed.
proc hold_scan_flops {} {
  set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
  foreach inst [scan_flops] {
    [$inst findITerm SCE] connect $scan_enable
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
      [$inst findITerm SCD] connect $output
    }
  }
}

# stop on an illegal macro
# Each SRAM must be placed and fixed, R0 or MX, on the manufacturing grid, inside the L-shaped
# core and clear of every other macro.
proc check_macros {args} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  lassign [core_notch] notch_x notch_y
  set boxes {}
  set faults 0
  foreach name [concat {*}$args] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni $::env(MACRO_ORIENTATIONS)} {
      puts "Error: $name is $orient"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "Error: $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "Error: $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
      puts "Error: $name reaches outside the L-shaped core"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "Error: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    exit 1
  }
  puts "Macros: [llength [concat {*}$args]] placed legally"
}

# stop on a pin off the outline
# Every port needs a placed pin whose box touches an outer edge of the die or a notch edge.
proc check_pins {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [die_notch] notch_x notch_y
  set faults 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$bpin getPlacementStatus] ne "NONE" && ([$box xMin] == [$die xMin] || [$box yMin] == [$die yMin] ||
          ([$box xMax] == [$die xMax] && [$box yMax] <= $notch_y) || ([$box yMax] == [$die yMax] && [$box xMax] <= $notch_x) ||
          ([$box xMax] == $notch_x && [$box yMin] >= $notch_y) || ([$box yMax] == $notch_y && [$box xMin] >= $notch_x))} {
        set placed 1
      }
    }
    if {!$placed} {
      puts "Error: port [$bterm getName] has no pin on the outline"
      incr faults
    }
  }
  if {$faults} {
    exit 1
  }
  puts "Pins: every port placed on the outline"
}

# stop on an unconnected supply
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "Error: $net grid: $message"
      incr faults
    }
  }
  if {$faults} {
    exit 1
  }
  puts "Supplies: every supply pin connected, both grids whole"
}

# block the notch of a rectangular die
# Rows are cut back to the inner edge of the core, a hard blockage over the notch keeps cells
# out, and an obstruction on every metal keeps the grid and the router out.
proc block_notch {notch_x notch_y core_notch_x} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x1 [expr {round($notch_x * $dbu)}]
  set y1 [expr {round($notch_y * $dbu)}]
  set row_end [expr {round($core_notch_x * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y1 || [$row_box xMax] <= $row_end} continue
    set site [$row getSite]
    set origin [$row getOrigin]
    set count [expr {($row_end - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
    }
  }
  odb::dbBlockage_create $block $x1 $y1 [$die xMax] [$die yMax]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer $x1 $y1 [$die xMax] [$die yMax]
    }
  }
  puts "Notch: blocked on every layer"
}
