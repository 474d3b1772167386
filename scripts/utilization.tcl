# L-shaped core utilization

# pick the database and the tolerance
# The floorplan rounds the die to whole rows, which moves utilization by up to a quarter of a point.
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$root/build/ipm/2_floorplan.odb"}]
set tolerance [expr {[info exists ::env(CHECK_TOLERANCE)] ? $::env(CHECK_TOLERANCE) : 0.5}]

# read the target from the flow settings
set target ""
set spare_prefix ""
set settings [open $root/flow/config.mk]
foreach line [split [read $settings] "\n"] {
  regexp {^export CORE_UTILIZATION\s*=\s*(\S+)} $line -> target
  regexp {^export SPARE_PREFIX\s*=\s*(\S+)} $line -> spare_prefix
}
close $settings
if {$target eq "" || $spare_prefix eq ""} {
  puts "FAIL: no CORE_UTILIZATION or SPARE_PREFIX in flow/config.mk"
  exit 1
}

# measure the core
# The core is the die inset by its margins, less the notch, whose inner edges are inset by the
# same margins. The notch corner is the die outline's one inner vertex, or in the rectangle
# fallback the corner of the hard blockage over the notch.
puts "Utilization: reading $database"
if {![file exists $database]} {
  puts "FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set corner {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set corner [list [$point getX] [$point getY]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$corner eq "" && ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set corner [list [$box xMin] [$box yMin]]
  }
}
if {$corner eq ""} {
  puts "FAIL: the outline has no notch"
  exit 1
}
set notch_x [expr {[lindex $corner 0] - ([$die xMax] - [$core xMax])}]
set notch_y [expr {[lindex $corner 1] - ([$die yMax] - [$core yMax])}]
set core_area [expr {([$core dx] * double([$core dy]) - ([$core xMax] - $notch_x) * double([$core yMax] - $notch_y)) / $dbu / $dbu}]

# add up cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *fill* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization: cells %.0f um2, macros %.0f um2, L core %.0f um2" $cell_area $macro_area $core_area]
puts [format "Utilization: %.2f%% against %s%% +- %s" $utilization $target $tolerance]

# report the spares beside it
# The spare clusters are added at placement, after the floorplan that this figure describes, so
# they are counted in SPARES_DATABASE when it is given, else in the newer of the final and the
# placed database beside the floorplan. OWN_STAGE=final asks for the final one.
set folder [file dirname $database]
if {[info exists ::env(SPARES_DATABASE)]} {
  set spares_database $::env(SPARES_DATABASE)
} elseif {[info exists ::env(OWN_STAGE)] && $::env(OWN_STAGE) eq "final"} {
  set spares_database $folder/6_final.odb
} else {
  set spares_database ""
  foreach stage {3_place 6_final} {
    if {[file exists $folder/$stage.odb] &&
        ($spares_database eq "" || [file mtime $folder/$stage.odb] > [file mtime $spares_database])} {
      set spares_database $folder/$stage.odb
    }
  }
}
if {$spares_database eq ""} {
  puts "Utilization: no placed database in $folder, so the spares are not counted"
} elseif {![file exists $spares_database]} {
  puts "FAIL: $spares_database does not exist"
  exit 1
} else {
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $spares_database
  set spare_count {cells 0 ties 0 clock 0}
  set spare_area 0.0
  foreach inst [[[$placed getChip] getBlock] getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      dict incr spare_count ties
    } elseif {[string match ${spare_prefix}clock_* [$inst getName]]} {
      dict incr spare_count clock
    } else {
      dict incr spare_count cells
    }
    set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "Utilization: spares %d cells, %d tie cells and %d clock gate cells, %.0f um2 (%.2f%% of the L core) in %s" \
    {*}[dict values $spare_count] $spare_area [expr {100 * $spare_area / $core_area}] $spares_database]
}
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL: utilization is off its target"
  exit 1
}
puts "PASS: utilization"
