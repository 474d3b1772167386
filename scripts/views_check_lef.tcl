# Abstract view check

set views $::env(VIEWS_DIR)
set faults 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::faults
}

# take the outline from the specification
# The floorplan table of the specification gives the die and the notch in um.
set plan [open $::env(IPM_ROOT)/doc/plan.rst]
set text [read $plan]
close $plan
foreach {item name} {Die die Notch notch} {
  if {![regexp "\\* - $item\\s*\\n\\s*- (\[0-9.\]+) by (\[0-9.\]+) um" $text -> width height]} {
    puts "FAIL: the specification has no $item row in its floorplan table"
    exit 1
  }
  set size($name) [list $width $height]
}
lassign $size(die) width height
lassign $size(notch) notch_width notch_height
set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
puts [format "views-check: outline from the specification, die %.2f x %.2f um, notch %.2f x %.2f um" \
  $width $height $notch_width $notch_height]

# read the kit and the abstract
if {![file readable $views/ipm.lef]} {
  puts "FAIL: $views/ipm.lef is missing"
  exit 1
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/ipm.lef
set master [[ord::get_db] findMaster ipm]
if {$master eq "NULL" || $master eq ""} {
  puts "FAIL: $views/ipm.lef holds no macro ipm"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# compare the size
if {abs([um [$master getWidth]] - $width) > 0.001 || abs([um [$master getHeight]] - $height) > 0.001} {
  fail [format "macro size %.3f x %.3f um is not the die" [um [$master getWidth]] [um [$master getHeight]]]
}

# compare the OVERLAP outline with the L
# The corners are compared as a set, since the writer may start the polygon at any corner.
proc corners {polygon} {
  set points {}
  set vector [[$polygon getPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [format "%.3f %.3f" [um [$point getX]] [um [$point getY]]]
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return [lsort $points]
}
set expected [lsort [lmap {x y} $outline {format "%.3f %.3f" $x $y}]]
set overlaps [lmap polygon [$master getPolygonObstructions] {
  expr {[[$polygon getTechLayer] getName] eq "OVERLAP" ? $polygon : [continue]}
}]
if {[llength $overlaps] != 1} {
  fail "the abstract has [llength $overlaps] OVERLAP polygons, not one"
} elseif {[corners [lindex $overlaps 0]] ne $expected} {
  fail "the OVERLAP outline [join [corners [lindex $overlaps 0]] {, }] is not the L [join $expected {, }]"
} else {
  puts "views-check: OVERLAP outline is the L with six corners"
}

# check that a box lies inside the L
proc inside {box} {
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  set margin 0.0005
  if {$x0 < -$margin || $y0 < -$margin || $x1 > $::width + $margin || $y1 > $::height + $margin} {
    return 0
  }
  return [expr {!($x1 > $::notch_x + $margin && $y1 > $::notch_y + $margin)}]
}

# check the obstructions
# Every layer from Metal1 to TopMetal1 must cover the whole L, and nothing may lie over the notch
# or on TopVia2 and TopMetal2, which the chip routes over the block.
set l_area [expr {$width * $height - $notch_width * $notch_height}]
set faults_before $faults
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer in {TopVia2 TopMetal2}} {
    fail [format "obstruction on %s at (%.2f %.2f %.2f %.2f)" $layer \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    continue
  }
  if {![inside $box]} {
    fail [format "obstruction on %s at (%.2f %.2f %.2f %.2f) lies outside the L" $layer \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set area($layer) [expr {([info exists area($layer)] ? $area($layer) : 0.0) + [um [$box getDX]] * [um [$box getDY]]}]
}
set covered {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set full 0
  foreach polygon [$master getPolygonObstructions] {
    if {[[$polygon getTechLayer] getName] eq $layer && [corners $polygon] eq $expected} {
      set full 1
    }
  }
  if {!$full && (![info exists area($layer)] || abs($area($layer) - $l_area) > 0.01)} {
    fail "the obstruction on $layer does not cover the L"
    continue
  }
  lappend covered $layer
}
puts "views-check: obstructions cover the L on [join $covered {, }]"
if {$faults == $faults_before} {
  puts "views-check: no obstruction on TopMetal2 or over the notch"
}

# check pin sides
# The BEV stream leaves the west edge, the pixel stream and clk and rst_n the notch edges, clk and
# rst_n within 50 um of the inner corner, and every other signal the south edge.
proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}
proc side {box} {
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  if {[near $x0 0]} {
    return west
  }
  if {[near $y0 0]} {
    return south
  }
  if {([near $x1 $::notch_x] && $y0 >= $::notch_y) || ([near $y1 $::notch_y] && $x0 >= $::notch_x)} {
    return notch
  }
  return inside
}
set count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }

  # check supply pins
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1" || ![inside $box]} {
        fail [format "supply pin %s has a shape on %s at (%.2f %.2f) outside TopMetal1 in the L" \
          $name $layer [um [$box xMin]] [um [$box yMin]]]
      }
    }
    continue
  }

  # check signal pins
  switch -glob $name {
    m_axis_bev_* { set expected_side west }
    s_axis_pix_* - clk - rst_n { set expected_side notch }
    default { set expected_side south }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {[set found [side $box]] ne $expected_side} {
      fail [format "pin %s at (%.2f %.2f) is on the %s side, not %s" $name [um [$box xMin]] [um [$box yMin]] \
        $found $expected_side]
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fail "pin $name is on $layer"
    }
    if {$name in {clk rst_n} && abs([um [$box xMax]] - $notch_x) + abs([um [$box yMin]] - $notch_y) > 50} {
      fail [format "pin %s at (%.2f %.2f) lies over 50 um from the inner corner" $name [um [$box xMin]] [um [$box yMin]]]
    }
  }
  incr count
}
puts "views-check: $count signal pins checked against their sides"

# compare with the released abstract
# A new release must drop in for the last one, so the size, the outline and every pin shape
# must match the reference rows exactly.
source [file join [file dirname [info script]] views_abstract.tcl]
set reference_path $::env(VIEWS_REFERENCE)
set source [open $reference_path]
set lines [split [string trimright [read $source] \n] \n]
close $source
set release [lindex [regexp -inline {of release (\S+), commit} [lindex $lines 0]] 1]
if {$release eq ""} {
  puts "FAIL: $reference_path does not begin with its generator line"
  exit 1
}
set built [abstract_rows $master]
foreach kind {size outline} {
  set expected [lsearch -inline -index 0 [lrange $lines 1 end] $kind]
  set found [join [lsearch -inline -index 0 $built $kind] " "]
  if {$expected eq ""} {
    puts "FAIL: $reference_path has no $kind row"
    exit 1
  }
  if {$found ne $expected} {
    fail "$kind is \"[lrange $found 1 end]\", release $release has \"[lrange $expected 1 end]\""
  }
}
set released {}
foreach line [lrange $lines 1 end] {
  switch -regexp -- $line {
    {^(size|outline) } {}
    {^pin \S+ \S+ \S+( [0-9.]+){4}$} { dict lappend released [lindex $line 1] [lrange $line 2 end] }
    default {
      puts "FAIL: $reference_path has an unknown row: $line"
      exit 1
    }
  }
}
set shapes {}
foreach row [lsearch -all -inline -index 0 $built pin] {
  dict lappend shapes [lindex $row 1] [lrange $row 2 end]
}
set faults_before $faults
dict for {name expected} $released {
  if {![dict exists $shapes $name]} {
    fail "pin $name of release $release is missing"
  } elseif {[lsort [dict get $shapes $name]] ne [lsort $expected]} {
    set moved [lmap shape [lsort [dict get $shapes $name]] {expr {$shape in $expected ? [continue] : $shape}}]
    set was [lmap shape [lsort $expected] {expr {$shape in [dict get $shapes $name] ? [continue] : $shape}}]
    fail "pin $name has [join $moved {, }] where release $release has [join $was {, }]"
  }
}
dict for {name found} $shapes {
  if {![dict exists $released $name]} {
    fail "pin $name is not in release $release"
  }
}
if {$faults == $faults_before} {
  puts "views-check: outline and [dict size $shapes] pins ([llength [concat {*}[dict values $shapes]]] shapes) match\
    release $release"
}

if {$faults} {
  puts "views-check: $faults misses in $views/ipm.lef"
  exit 1
}
puts "views-check: $views/ipm.lef passes"
