# ipm wiring of metal-only changes

# layers that a change may rewire
set ::low_layers {Metal1 Via1 Metal2 Via2 Metal3}

# reuse one path iterator
set ::wire_paths [odb::dbWirePathItr]
set ::wire_path [odb::dbWirePath]
set ::wire_path_shape [odb::dbWirePathShape]

# list the segments and vias of a wire
# Each segment is {rect layer x1 y1 x2 y2} and each via {via via x y}, with the via's origin.
# The iterator leaves out the router's patches, which only the DEF text gives (def_patches).
proc wire_shapes {wire} {
  set shapes {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$::wire_path_shape cget -point]
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# name the layers of a via, cut included
proc via_layers {via} {
  set layers {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  return $layers
}

# name every layer that a wire uses
# Path layers count too, so that a path holding only a patch is seen.
proc wire_layers {wire} {
  set layers {}
  $::wire_paths begin $wire
  while {[$::wire_paths getNextPath $::wire_path]} {
    lappend layers [[$::wire_path cget -layer] getName]
    while {[$::wire_paths getNextShape $::wire_path_shape]} {
      set shape [$::wire_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend layers {*}[via_layers $via]
      } else {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

# read the routing of some nets from a DEF
# Returns a dict from each net found to its routing as a list of items: {path type layer},
# {point x y} or {point x y extension}, {via name} and {rect dx1 dy1 dx2 dy2}.
proc def_routing {def_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routing [dict create]
  set channel [open $def_file]
  set in_nets 0
  set current ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $wanted $name]} {
      set current $name
      set text ""
    }
    if {$current ne ""} {
      append text " " $line
      if {[regexp {;\s*$} $line]} {
        dict set routing $current [routing_items $text]
        set current ""
      }
    }
  }
  close $channel
  return $routing
}

# turn a net's DEF text into routing items
# Only the wiring after ROUTED, FIXED, COVER or NOSHIELD is kept. Constructs that OpenROAD does
# not write for this kit (tapers, styles, masks, turned vias) stop the reading.
proc routing_items {text} {
  set tokens [regexp -all -inline {\S+} [regsub {;\s*$} $text " ;"]]
  set items {}
  set inside 0
  set x ""
  set y ""
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token eq ";"} {
      break
    }
    if {$token eq "+"} {
      incr i
      set type [lindex $tokens $i]
      set inside [expr {$type in {ROUTED FIXED COVER NOSHIELD}}]
      if {$inside} {
        incr i
        lappend items [list path $type [lindex $tokens $i]]
      }
      continue
    }
    if {!$inside} {
      continue
    }
    switch -- $token {
      NEW {
        incr i
        lappend items [list path $type [lindex $tokens $i]]
      }
      ( {
        set end [lsearch -start $i $tokens )]
        set values [lrange $tokens $i+1 $end-1]
        if {[llength $values] ni {2 3}} {
          error "unsupported point ( $values ) in routing"
        }
        lassign $values point_x point_y extension
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        lappend items [concat [list point $x $y] $extension]
        set i $end
      }
      RECT {
        lappend items [list rect {*}[lrange $tokens $i+2 $i+5]]
        incr i 6
      }
      TAPER - TAPERRULE - STYLE - VIRTUAL - MASK {
        error "unsupported $token in routing"
      }
      default {
        if {[lindex $tokens $i+1] in {N S E W FN FS FE FW}} {
          error "unsupported turned via $token in routing"
        }
        lappend items [list via $token]
      }
    }
  }
  return $items
}

# find a via by name, in the technology first
proc find_via {name} {
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  if {$via eq "NULL"} {
    error "no via $name in the database"
  }
  return $via
}

# write routing items into a net's wire
# With append set, the items become new paths of the net's present wire.
proc encode_routing {net items append} {
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  if {$append} {
    $encoder append [$net getWire]
  } else {
    $encoder begin [odb::dbWire_create $net]
  }
  foreach item $items {
    lassign $item kind first second third fourth
    switch $kind {
      path {
        $encoder newPath [$tech findLayer $second] $first
      }
      point {
        # three numbers select the overload with an extension, since no Tcl value passes as uint32_t
        $encoder addPoint $first $second {*}$third
      }
      via {
        set via [find_via $first]
        if {[string match *dbTechVia* $via]} {
          $encoder addTechVia $via
        } else {
          $encoder addVia $via
        }
      }
      rect {
        $encoder addRect $first $second $third $fourth
      }
    }
  }
  $encoder end
}

# place the patches of routing items
# Returns {layer x1 y1 x2 y2} for each patch, at the point before it on the layer of its path.
proc routing_patches {items} {
  set patches {}
  set layer ""
  foreach item $items {
    lassign $item kind first second third fourth
    switch $kind {
      path {
        set layer $second
      }
      point {
        set x $first
        set y $second
      }
      via {
        set via [find_via $first]
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
      rect {
        lappend patches [list $layer [expr {$x + $first}] [expr {$y + $second}] [expr {$x + $third}] [expr {$y + $fourth}]]
      }
    }
  }
  return $patches
}

# read every net's patches from a DEF
# OpenROAD writes each patch on a line of its own with its point, which a quick match reads. A
# line that names RECT and does not match stops the reading, since a patch left out of the held
# wiring would let the router cross it.
proc def_patches {def_file} {
  set patches [dict create]
  set channel [open $def_file]
  set in_nets 0
  set name ""
  set pattern {^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$}
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> name
    if {[string first RECT $line] < 0} {
      continue
    }
    if {![regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
      error "unexpected patch in $def_file: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  close $channel
  return $patches
}

# find wiring off Metal1 to Metal3
# Metal1 may carry only the pads of vias, which reach the pins.
proc misplaced_wiring {items} {
  set problems {}
  set layer ""
  foreach item $items {
    lassign $item kind first second
    switch $kind {
      path {
        set layer $second
        set points 0
        if {$layer ni {Metal1 Metal2 Metal3}} {
          lappend problems "is routed on $layer"
        }
      }
      point {
        incr points
        if {$layer eq "Metal1" && $points > 1} {
          lappend problems "has a Metal1 wire"
        }
      }
      rect {
        if {$layer eq "Metal1"} {
          lappend problems "has a Metal1 patch"
        }
      }
      via {
        set via [find_via $first]
        foreach cut [via_layers $via] {
          if {$cut ni $::low_layers} {
            lappend problems "has via $first on $cut"
          }
        }
        set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
        set points 1
      }
    }
  }
  return $problems
}

# find the pieces of a net
# Wire segments, vias, patches and pins are joined where their shapes on one layer touch.
# Returns the pins and the wire pieces that do not reach the first pin.
proc net_pieces {net patches} {
  set nodes {}
  set names {}
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind first second third fourth fifth
    if {$kind eq "via"} {
      set boxes {}
      foreach box [$first getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $second}] [expr {[$box yMin] + $third}] \
          [expr {[$box xMax] + $second}] [expr {[$box yMax] + $third}]]
      }
      lappend nodes $boxes
    } else {
      lappend nodes [list [list [$first getName] $second $third $fourth $fifth]]
    }
    lappend names ""
  }
  foreach patch $patches {
    lappend nodes [list $patch]
    lappend names ""
  }
  foreach iterm [$net getITerms] {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        set corners {}
        foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          set point [odb::new_Point $x $y]
          $transform apply $point
          lappend corners [$point getX] [$point getY]
          odb::delete_Point $point
        }
        lassign $corners x1 y1 x2 y2
        lappend boxes [list [[$box getTechLayer] getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
          [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
    }
    lappend nodes $boxes
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend nodes $boxes
    lappend names PIN/[$bterm getName]
  }

  # join touching nodes
  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {![boxes_touch [lindex $nodes $i] [lindex $nodes $j]]} continue
      set root_i [group_root group $i]
      set root_j [group_root group $j]
      set group($root_j) $root_i
    }
  }

  # report what misses the first pin's group
  set first [lsearch -not -exact $names ""]
  set root [group_root group $first]
  set loose_pins {}
  set loose_wires 0
  for {set i 0} {$i < $count} {incr i} {
    if {[group_root group $i] == $root} continue
    if {[lindex $names $i] eq ""} {
      incr loose_wires
    } else {
      lappend loose_pins [lindex $names $i]
    }
  }
  return [list $loose_pins $loose_wires]
}
proc group_root {name node} {
  upvar $name group
  while {$group($node) != $node} {
    set node $group($node)
  }
  return $node
}
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}
