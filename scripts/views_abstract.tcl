# Abstract rows of a macro

# format a length in um at the database resolution
proc abstract_um {value} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format %.[string length [expr {$dbu - 1}]]f [expr {$value / double($dbu)}]]
}

# list the size, outline and pin shapes of a macro
# Rows are "size W H", "outline" with the OVERLAP corners in sorted order, and one
# "pin NAME LAYER SIDE X0 Y0 X1 Y1" a shape, all in um at the database resolution. The side is
# the edge of the outline that the shape touches: an edge on the bounding box takes its compass
# name, the others are the notch, and a shape that touches none is inside.
proc abstract_rows {master} {
  # find the outline
  set overlaps {}
  foreach polygon [$master getPolygonObstructions] {
    if {[[$polygon getTechLayer] getName] eq "OVERLAP"} {
      lappend overlaps $polygon
    }
  }
  if {[llength $overlaps] != 1} {
    error "[$master getName] has [llength $overlaps] OVERLAP polygons, not one"
  }
  set points {}
  set vector [[[lindex $overlaps 0] getPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set rows [list [list size [abstract_um $width] [abstract_um $height]]]
  set corners [lsort [lmap point $points {format "%s %s" [abstract_um [lindex $point 0]] [abstract_um [lindex $point 1]]}]]
  lappend rows [concat outline {*}$corners]

  # name the edges
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [list [lindex $points 0]]] {
    lassign $a x0 y0
    lassign $b x1 y1
    if {$x0 == $x1} {
      set name [expr {$x0 == 0 ? "west" : $x0 == $width ? "east" : "notch"}]
      lappend edges [list $name x $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    } else {
      set name [expr {$y0 == 0 ? "south" : $y0 == $height ? "north" : "notch"}]
      lappend edges [list $name y $y0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    }
  }

  # list the pin shapes
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set side inside
        foreach edge $edges {
          lassign $edge name axis at low high
          if {$axis eq "x" && ($x0 == $at || $x1 == $at) && $y0 >= $low && $y1 <= $high} {
            set side $name
            break
          }
          if {$axis eq "y" && ($y0 == $at || $y1 == $at) && $x0 >= $low && $x1 <= $high} {
            set side $name
            break
          }
        }
        lappend pins [list pin [$mterm getName] [[$box getTechLayer] getName] $side \
          [abstract_um $x0] [abstract_um $y0] [abstract_um $x1] [abstract_um $y1]]
      }
    }
  }
  return [concat $rows [lsort -dictionary $pins]]
}
