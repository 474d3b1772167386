# diodes at the SRAMs' pins
#
# A gate is protected while a layer is etched only by a diode or driver that the metal up to that
# layer joins it to, and the router joins a net's pieces on whichever layers it likes. Each SRAM
# input gate already hangs on the macro's own wire (up to 70 of the kit's ratio of 200 on Metal2,
# ANTENNAMAXAREACAR in its LEF), and each SRAM output driver reaches its pin only through the
# macro's metal, so a gate that it drives is unprotected until the route reaches the pin.
# check_antennas reads the SRAMs' abstracts and judges neither as the GDS has them; make
# antenna-strict reads the GDS.
#
# So every SRAM input, and every gate that an SRAM output drives, keeps a diffusion on its net
# within MACRO_DIODE_REACH um: a cell that drives the net (the tie cell of a tied input, say) or
# an antenna diode, which is added in the free site nearest the pin.

# centre of a pin in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a diffusion on the net within reach of a point: the pin of a diode or of a cell that drives the
# net, such as the tie cell of a tied SRAM input; NULL if none
proc diffusion_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master getName] ne $::env(ANTENNA_CELL) && ![$iterm isOutputSignal])} continue
    lassign [pin_centre $iterm] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return $iterm
    }
  }
  return NULL
}

# the pins that need a diode: each SRAM input, and each gate input on an SRAM output
# Each entry is the pin and its net.
proc macro_diode_sites {} {
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set io [[$iterm getMTerm] getIoType]
      if {$io eq "INPUT"} {
        lappend sites [list $iterm $net]
      } elseif {$io eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {[$sink isInputSignal] && ![$master isBlock] && [$master getName] ne $::env(ANTENNA_CELL)} {
            lappend sites [list $sink $net]
          }
        }
      }
    }
  }
  return $sites
}

# the free stretches of the rows
# For each row height, ::diode_rows holds the row segments and ::diode_starts and ::diode_ends the
# sorted extents of the cells placed in it (database units).
proc map_rows {} {
  set block [ord::get_db_block]
  array unset ::diode_rows
  array unset ::diode_starts
  array unset ::diode_ends
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::diode_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] [$box yMax]]
  }
  array set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach y [array names ::diode_rows] {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        lappend cells($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  array unset ::diode_new_starts
  array unset ::diode_new_ends
  foreach y [array names ::diode_rows] {
    set ::diode_new_starts($y) {}
    set ::diode_new_ends($y) {}
    set ::diode_starts($y) {}
    set ::diode_ends($y) {}
    if {![info exists cells($y)]} continue
    foreach extent [lsort -integer -index 0 $cells($y)] {
      lappend ::diode_starts($y) [lindex $extent 0]
      lappend ::diode_ends($y) [lindex $extent 1]
    }
  }
}

# the site nearest a point in one free stretch of a row, as {cost x}, or {} where none fits
proc site_in_gap {low high segments x y row_y row_top width} {
  set best {}
  foreach segment $segments {
    lassign $segment segment_low segment_high step
    set from [expr {max($low, $segment_low)}]
    set to [expr {min($high, $segment_high) - $width}]
    set from [expr {$segment_low + $step * int(ceil(($from - $segment_low) / double($step)))}]
    set to [expr {$segment_low + $step * int(floor(($to - $segment_low) / double($step)))}]
    if {$from > $to} continue
    set want [expr {$segment_low + $step * round(($x - $width / 2.0 - $segment_low) / double($step))}]
    set site [expr {max($from, min($to, $want))}]
    set cost [expr {abs($site + $width / 2.0 - $x) + abs(($row_y + $row_top) / 2.0 - $y)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $site]
    }
  }
  return $best
}

# the free site nearest a pin within reach, as {x y orient}, taken from the map; {} where none is
# With only_diodes set, the site need only be free of the diodes added so far.
proc take_site {x y width reach {only_diodes 0}} {
  set map [expr {$only_diodes ? "::diode_new" : "::diode"}]
  set best {}
  foreach row_y [array names ::diode_rows] {
    set segments [lmap row $::diode_rows($row_y) {lrange $row 0 2}]
    set row_top [lindex $::diode_rows($row_y) 0 4]
    if {abs(($row_y + $row_top) / 2.0 - $y) > $reach} continue
    set starts [set ${map}_starts($row_y)]
    set ends [set ${map}_ends($row_y)]
    set count [llength $starts]
    # free stretch g lies between cell g and cell g + 1; walk out both ways from the point
    set first [lsearch -integer -sorted -bisect $starts $x]
    foreach direction {-1 1} {
      set gap [expr {$direction < 0 ? $first : $first + 1}]
      while {$gap >= -1 && $gap < $count} {
        set low [expr {$gap < 0 ? -1e12 : [lindex $ends $gap]}]
        set high [expr {$gap + 1 < $count ? [lindex $starts [expr {$gap + 1}]] : 1e12}]
        if {($direction < 0 && $high < $x - $reach) || ($direction > 0 && $low > $x + $reach)} break
        set found [site_in_gap $low $high $segments $x $y $row_y $row_top $width]
        if {$found ne {} && [lindex $found 0] <= $reach && ($best eq {} || [lindex $found 0] < [lindex $best 0])} {
          set best [list {*}$found $row_y]
        }
        incr gap $direction
      }
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best cost site row_y
  set orient R0
  foreach row $::diode_rows($row_y) {
    if {$site >= [lindex $row 0] && $site < [lindex $row 1]} {
      set orient [lindex $row 3]
      break
    }
  }
  map_take ::diode $row_y $site [expr {$site + $width}]
  map_take ::diode_new $row_y $site [expr {$site + $width}]
  return [list $site $row_y $orient]
}

# mark a stretch of a row taken in one map
proc map_take {map row_y low high} {
  upvar #0 ${map}_starts map_starts ${map}_ends map_ends
  set index [lsearch -integer -sorted -bisect $map_starts($row_y) $low]
  set map_starts($row_y) [linsert $map_starts($row_y) [expr {$index + 1}] $low]
  set map_ends($row_y) [linsert $map_ends($row_y) [expr {$index + 1}] $high]
}

# add the missing diodes, each in the free site nearest its pin
# Where no site in reach is free, the diode takes the nearest site free of other diodes and of the
# drivers that protect a pin. The diodes and those drivers are held FIRM, so that the caller's
# legalization (detailed_placement, or the incremental route's own) moves other cells out of their
# way and none out of reach; release_macro_diodes frees them afterwards. Returns the number added.
proc add_macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(MACRO_DIODE_REACH) * $dbu)}]
  set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set width [$master getWidth]
  set diode_pin [lindex [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
  }] 0]
  set needed {}
  set protectors {}
  foreach site [macro_diode_sites] {
    lassign $site iterm net
    lassign [pin_centre $iterm] x y
    set pin [diffusion_near $net $x $y $reach]
    if {$pin eq "NULL"} {
      lappend needed [list $iterm $net $x $y]
    } else {
      dict set protectors [[$pin getInst] getName] [$pin getInst]
    }
  }
  # hold the diodes and drivers that protect a pin already, so that legalization cannot take
  # them out of reach
  foreach inst [dict values $protectors] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::macro_diode_held $inst
    }
  }
  if {![llength $needed]} {
    return 0
  }
  map_rows
  foreach inst [dict values $protectors] {
    set box [$inst getBBox]
    if {[info exists ::diode_new_starts([$box yMin])]} {
      map_take ::diode_new [$box yMin] [$box xMin] [$box xMax]
    }
  }
  set crowded 0
  foreach entry $needed {
    lassign $entry iterm net x y
    set place [take_site $x $y $width $reach]
    if {$place eq {}} {
      set place [take_site $x $y $width $reach 1]
      incr crowded
    }
    if {$place eq {}} {
      puts "Error: no site for a diode within $::env(MACRO_DIODE_REACH) um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    set name "macro_diode_$::macro_diode_count"
    while {[$block findInst $name] ne "NULL"} {
      incr ::macro_diode_count
      set name "macro_diode_$::macro_diode_count"
    }
    incr ::macro_diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setOrient [lindex $place 2]
    $diode setLocation [lindex $place 0] [lindex $place 1]
    $diode setPlacementStatus FIRM
    [$diode findITerm $diode_pin] connect $net
  }
  global_connect
  puts "Diodes: [llength $needed] added, $crowded of them held where cells must make room"
  return [llength $needed]
}

# let the legalizer move the diodes and the held drivers again
proc release_macro_diodes {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match macro_diode_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::macro_diode_held {
    $inst setPlacementStatus PLACED
  }
  set ::macro_diode_held {}
}
set ::macro_diode_held {}
set ::macro_diode_count 0

# count the pins with and without a diode in reach, and the farthest diode
proc report_macro_diodes {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(MACRO_DIODE_REACH) * $dbu)}]
  set inputs 0
  set gates 0
  set missing {}
  set diodes 0
  set drivers 0
  set farthest 0
  foreach site [macro_diode_sites] {
    lassign $site iterm net
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr inputs
    } else {
      incr gates
    }
    lassign [pin_centre $iterm] x y
    set pin [diffusion_near $net $x $y $reach]
    if {$pin eq "NULL"} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {[[[$pin getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
      incr diodes
    } else {
      incr drivers
    }
    lassign [pin_centre $pin] dx dy
    set farthest [expr {max($farthest, abs($dx - $x) + abs($dy - $y))}]
  }
  puts [format "Diodes: %s: %d SRAM inputs and %d gates on SRAM outputs; within %g um %d have a diode and %d their driver, %d neither; farthest %.2f um" \
    $label $inputs $gates $::env(MACRO_DIODE_REACH) $diodes $drivers [llength $missing] [expr {$farthest / double($dbu)}]]
  foreach pin [lrange $missing 0 19] {
    puts "Diodes: no diode in reach of $pin"
  }
  return [llength $missing]
}

# legalize, with every SRAM pin keeping a diode or driver in reach
# The cells that a repair added are legalized first, since a driver is held where it stands, and
# a cell held before legalization keeps the orientation it was dropped with, whose rails can then
# miss the grid. Diodes are then added and the design legalized until no pin is left without, at
# most four rounds.
proc protect_macro_pins {} {
  detailed_placement
  for {set round 1} {$round <= 4} {incr round} {
    set added [add_macro_diodes]
    if {$added} {
      detailed_placement
    }
    release_macro_diodes
    if {!$added} {
      break
    }
  }
  check_row_orientations
}

# stop on a cell whose orientation does not match its row's, or that stands off the rows
proc check_row_orientations {} {
  set block [ord::get_db_block]
  array set orients {}
  foreach row [$block getRows] {
    set orients([[$row getBBox] yMin]) [$row getOrient]
  }
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set y [lindex [$inst getLocation] 1]
    set allowed [expr {![info exists orients($y)] ? {} : $orients($y) eq "R0" ? {R0 MY} : {MX R180}}]
    if {[$inst getOrient] ni $allowed} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  if {[llength $wrong]} {
    puts "Error: [llength $wrong] cells off their rows' orientation, for example [join [lrange $wrong 0 4] {, }]"
    exit 1
  }
}
