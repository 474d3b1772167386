# ipm spare clusters

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]

# read the cluster contents
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "Error: the spare $kind names $name, which the kit does not have"
    exit 1
  }
  lappend contents $kind $master
}
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]

# lay out one cluster in two rows
# Flops take the lower row and gates the upper one. Every input is tied, RESET_B high and the
# rest low, through tie cells at the end of its row, each serving at most eight pins for the
# Liberty fanout limit.
set layout {}
set row_width {0 0}
set tie_count {low 0 high 0}
foreach row {0 1} {
  set ties {low {} high {}}
  foreach {kind master} $contents {
    if {([$master findMTerm CLK] ne "NULL") != ($row == 0)} continue
    lappend layout [list $kind $master $row [lindex $row_width $row]]
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} continue
      set level [expr {[$mterm getName] eq "RESET_B" ? "high" : "low"}]
      dict lappend ties $level [list $kind [$mterm getName]]
    }
  }
  foreach level {low high} {
    set master [expr {$level eq "low" ? $tie_low : $tie_high}]
    set pins [dict get $ties $level]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set kind tie_${level}_[dict get $tie_count $level]
      dict incr tie_count $level
      lappend layout [list $kind $master $row [lindex $row_width $row] [lrange $pins $first [expr {$first + 7}]]]
      lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
    }
  }
}
set width [tcl::mathfunc::max {*}$row_width]
set height [expr {2 * $row_height}]

# collect the rows
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# keep the clusters out of the channels and the inner corner
# Any space between two facing SRAMs narrower than the pitch is a channel, and the soft
# blockages over the channel mouths count too. The read buses of both strips meet at the gather
# in the inner corner, so a box around the corner of the L stays free for their wires.
set keepouts {}
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach first $macro_boxes {
  foreach second $macro_boxes {
    if {$first eq $second} continue
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMax] <= [$second yMin] && [$second yMin] - [$first yMax] < $pitch} {
      lappend keepouts [list [expr {max([$first xMin], [$second xMin])}] [$first yMax] \
        [expr {min([$first xMax], [$second xMax])}] [$second yMin]]
    }
    if {[$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] &&
        [$first xMax] <= [$second xMin] && [$second xMin] - [$first xMax] < $pitch} {
      lappend keepouts [list [$first xMax] [expr {max([$first yMin], [$second yMin])}] \
        [$second xMin] [expr {min([$first yMax], [$second yMax])}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [core_notch] notch_x notch_y
set corner [expr {round($::env(SPARE_CORNER_KEEPOUT) * $dbu)}]
lappend keepouts [list [expr {$notch_x - $corner}] [expr {$notch_y - $corner}] \
  [expr {$notch_x + $corner}] [expr {$notch_y + $corner}]]

# note the cells already fixed in place
# These are the read capture flops, seeded under their SRAM pins.
set fixed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# test whether a box of whole rows fits with its lower left corner at x y
proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}
proc fits {x y width rows} {
  for {set row 0} {$row < $rows} {incr row} {
    set row_y [expr {$y + $row * $::row_height}]
    if {![dict exists $::rows_at $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $::rows_at $row_y] {
      lassign $segment start end
      if {$start <= $x && $x + $width <= $end} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  set box [list $x $y [expr {$x + $width}] [expr {$y + $rows * $::row_height}]]
  return [expr {![overlaps $box $::keepouts] && ![overlaps $box $::fixed] && ![overlaps $box $::clusters]}]
}
proc row_orient {x y} {
  foreach segment [dict get $::rows_at $y] {
    lassign $segment start end orient
    if {$start <= $x && $x < $end} {
      return $orient
    }
  }
}

# spread the clusters over both arms
# Each arm is split evenly into squares no wider than the pitch, and a cluster is centred in
# each. One that lands on an SRAM, a channel or the corner box moves to the nearest place within
# a quarter of the pitch, or is left out.
set arms [list [list [$core xMin] [$core yMin] $notch_x [$core yMax]] [list $notch_x [$core yMin] [$core xMax] $notch_y]]
set reach [expr {$pitch / 4}]
set moves {}
for {set dy [expr {-($reach / $row_height) * $row_height}]} {$dy <= $reach} {incr dy $row_height} {
  for {set dx [expr {-($reach / $site_width) * $site_width}]} {$dx <= $reach} {incr dx $site_width} {
    lappend moves [list [expr {$dx * $dx + $dy * $dy}] $dx $dy]
  }
}
set moves [lsort -integer -index 0 $moves]
set clusters {}
set left_out 0
foreach arm $arms {
  lassign $arm x1 y1 x2 y2
  set columns [expr {int(ceil(($x2 - $x1) / double($pitch)))}]
  set lines [expr {int(ceil(($y2 - $y1) / double($pitch)))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set centre_x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
      set centre_y [expr {$y1 + ($line + 0.5) * ($y2 - $y1) / $lines}]
      set x [expr {[$core xMin] + round(($centre_x - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + round(($centre_y - $row_height - [$core yMin]) / (2.0 * $row_height)) * 2 * $row_height}]
      set placed 0
      foreach move $moves {
        lassign $move distance dx dy
        if {[fits [expr {$x + $dx}] [expr {$y + $dy}] $width 2]} {
          lappend clusters [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {$x + $dx + $width}] [expr {$y + $dy + $height}]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        incr left_out
      }
    }
  }
}
if {![llength $clusters]} {
  puts "Error: no spare cluster fits the floorplan"
  exit 1
}

# place the spare clock gate
# Straight on the port net, the spare flops, spread over the whole L, were balanced together with
# the unit gates, which made every register's clock 0.64 ns later at the slow corner and took
# 1,029 more hold delay cells. Behind a gate of their own near the middle of the clusters, they
# get a separate tree and the root keeps its shape.
# The gate's enable comes from a flop on the free clock whose D is tied low. A tie on the enable
# itself would be a constant to the timer, which then leaves the spare flops unclocked. Moving
# the flop's D to the high tie cell beside it turns the spare clock on in metal alone.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set enable_master {}
foreach {kind master} $contents {
  if {[$master findMTerm CLK] ne "NULL"} {
    set enable_master $master
    break
  }
}
if {$enable_master eq ""} {
  puts "Error: SPARE_CELLS holds no flop to drive the spare clock gate's enable"
  exit 1
}
set control [list tie_low $tie_low tie_high $tie_high enable $enable_master gate $gate_master]
set control_width 0
dict for {kind master} $control {
  incr control_width [$master getWidth]
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap box $clusters {lindex $box 0}]] / [llength $clusters]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap box $clusters {lindex $box 1}]] / [llength $clusters]}]
set x [expr {[$core xMin] + ($centre_x - [$core xMin]) / $site_width * $site_width}]
set y [expr {[$core yMin] + ($centre_y - [$core yMin]) / $row_height * $row_height}]
set clock_place {}
foreach move $moves {
  lassign $move distance dx dy
  if {[fits [expr {$x + $dx}] [expr {$y + $dy}] $control_width 1]} {
    set clock_place [list [expr {$x + $dx}] [expr {$y + $dy}]]
    break
  }
}
if {![llength $clock_place]} {
  puts "Error: no place for the spare clock gate near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  exit 1
}
lassign $clock_place control_x control_y
set control_cells {}
dict for {kind master} $control {
  set inst [odb::dbInst_create $block $master ${prefix}clock_$kind]
  $inst setOrient [row_orient $control_x $control_y]
  $inst setLocation $control_x $control_y
  $inst setPlacementStatus FIRM
  dict set control_cells $kind $inst
  incr control_x [$master getWidth]
}

# connect the gate and its enable flop
set clock_gate [dict get $control_cells gate]
set enable_flop [dict get $control_cells enable]
set port_clock [[$block findBTerm clk] getNet]
[$clock_gate findITerm CLK] connect $port_clock
[$enable_flop findITerm CLK] connect $port_clock
set enable_net [odb::dbNet_create $block ${prefix}clock_gate_enable]
[$enable_flop findITerm Q] connect $enable_net
[$clock_gate findITerm GATE] connect $enable_net
set low_net [odb::dbNet_create $block ${prefix}clock_low]
[[dict get $control_cells tie_low] findITerm L_LO] connect $low_net
foreach pin {D SCD SCE} {
  [$enable_flop findITerm $pin] connect $low_net
}
[$clock_gate findITerm SCE] connect $low_net
set high_net [odb::dbNet_create $block ${prefix}clock_high]
[[dict get $control_cells tie_high] findITerm L_HI] connect $high_net
[$enable_flop findITerm RESET_B] connect $high_net
set clock_net [odb::dbNet_create $block ${prefix}clock_tree]
[$clock_gate findITerm GCLK] connect $clock_net

# create, connect and fix the cells
# Clusters are numbered from the southwest, column by column. The flops never join a scan chain.
set clusters [lsort -integer -index 0 [lsort -integer -index 1 $clusters]]
set created [dict values $control_cells]
set index 0
foreach box $clusters {
  lassign $box x y
  set cluster $prefix$index
  foreach entry $layout {
    lassign $entry kind master row offset pins
    set inst [odb::dbInst_create $block $master ${cluster}_$kind]
    set row_y [expr {$y + $row * $row_height}]
    $inst setOrient [row_orient $x $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    if {[$master findMTerm CLK] ne "NULL"} {
      [$inst findITerm CLK] connect $clock_net
    }
    if {[llength $pins]} {
      set net [odb::dbNet_create $block ${cluster}_[string map {tie_ {}} $kind]]
      [$inst findITerm [expr {$master eq $tie_low ? "L_LO" : "L_HI"}]] connect $net
      foreach pin $pins {
        lassign $pin load_kind load_pin
        [[$block findInst ${cluster}_$load_kind] findITerm $load_pin] connect $net
      }
    }
    lappend created $inst
  }
  incr index
}
global_connect

# hold the gates and tie cells
# dont_touch keeps repair_tie_fanout, buffering and sizing away from them. The flops and the
# clock gate stay free, because the tree builder must reconnect their clock pins and stops on a
# dont_touch instance (ODB-0370).
set held 0
foreach inst $created {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
    incr held
  }
}

# report
set area 0.0
foreach inst $created {
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
}
set ties [expr {[dict get $tie_count low] + [dict get $tie_count high]}]
puts [format "Spares: %d clusters of %d cells and %d tie cells at a pitch of %.0f um, %d left out, %.0f um2" \
  [llength $clusters] [expr {[llength $contents] / 2}] $ties $::env(SPARE_PITCH) $left_out $area]
puts [format "Spares: flops clocked through %s at %.2f %.2f um, enabled by %s, %d gates and tie cells dont_touch" \
  [$clock_gate getName] {*}[lmap value $clock_place {expr {$value / double($dbu)}}] [$enable_flop getName] $held]
