# ipm spare list

set prefix $::env(SPARE_PREFIX)
set database $::env(SPARES_DATABASE)
set reference [expr {[info exists ::env(SPARES_REFERENCE)] ? $::env(SPARES_REFERENCE) : ""}]
set list [expr {[info exists ::env(SPARES_LIST)] ? $::env(SPARES_LIST) : ""}]
set faults 0
proc fault {message} {
  puts "Error: $message"
  incr ::faults
}

# read the spares of a database
# Each spare maps to its cell, location, orientation and placement status.
proc spares_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $::prefix* [$inst getName]]} continue
    dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $found
}
foreach file [concat $database $reference] {
  if {![file readable $file]} {
    puts "Error: $file does not exist"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spares [spares_of $block]
puts "Spares: [dict size $spares] cells named $prefix* in $database"
if {![dict size $spares]} {
  puts "Error: $database holds no spare cells"
  exit 1
}

# check every cluster against the settings
# Each cluster holds one cell of every kind, of the kind's own cell, and nothing may have left
# its place. The clock gate of the spare flops, its enable flop and their tie cells stand apart
# from the clusters.
set kinds {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind cell
  dict set kinds $kind $cell
}
set clusters {}
set kind_of {}
dict for {name entry} $spares {
  lassign $entry cell location orient status
  if {$status ni {FIRM LOCKED FIXED}} {
    fault "$name is $status, not fixed in place"
  }
  if {[regexp "^[string map {. \\.} $prefix]clock_(\\w+)$" $name -> kind]} {
    dict set kind_of $name [expr {[string match tie_* $kind] ? $kind : "clock"}]
    set control_cells {gate sg13g2_slgcp_1 enable sg13g2_sdfrbpq_1 tie_low sg13g2_tielo tie_high sg13g2_tiehi}
    if {![dict exists $control_cells $kind]} {
      fault "$name is no part of the spare clock"
      continue
    }
    set expected [dict get $control_cells $kind]
    if {$cell ne $expected} {
      fault "$name is $cell, not $expected"
    }
    continue
  }
  if {![regexp "^[string map {. \\.} $prefix](\\d+)_(\\w+)$" $name -> cluster kind]} {
    fault "$name does not read as ${prefix}<cluster>_<kind>"
    continue
  }
  dict set clusters $cluster 1
  dict set kind_of $name $kind
  if {[string match tie_* $kind]} {
    if {$cell ni {sg13g2_tielo sg13g2_tiehi}} {
      fault "$name is $cell, not a tie cell"
    }
  } elseif {![dict exists $kinds $kind]} {
    fault "$name is of no kind in SPARE_CELLS"
  } elseif {[dict get $kinds $kind] ne $cell} {
    fault "$name is $cell, not [dict get $kinds $kind]"
  }
}
foreach kind {gate enable tie_low tie_high} {
  if {![dict exists $kind_of ${prefix}clock_$kind]} {
    fault "the spare clock has no ${prefix}clock_$kind"
  }
}
foreach cluster [dict keys $clusters] {
  dict for {kind cell} $kinds {
    if {![dict exists $spares $prefix${cluster}_$kind]} {
      fault "cluster $cluster has no $kind"
    }
  }
}

# compare with the placed database
proc describe {entry} {
  lassign $entry cell location orient
  return [format "%s at %.2f %.2f um %s" $cell {*}[lmap value $location {expr {$value / double($::dbu)}}] $orient]
}
if {$reference ne ""} {
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $reference
  set before [spares_of [[$placed getChip] getBlock]]
  dict for {name entry} $before {
    if {![dict exists $spares $name]} {
      fault "$name is gone since $reference"
    } elseif {[lrange [dict get $spares $name] 0 2] ne [lrange $entry 0 2]} {
      fault "$name was [describe $entry] in $reference and is [describe [dict get $spares $name]] now"
    }
  }
  foreach name [dict keys $spares] {
    if {![dict exists $before $name]} {
      fault "$name was added after $reference"
    }
  }
  puts "Spares: compared with the [dict size $before] spare cells of $reference"
}
if {$faults} {
  puts "Error: $faults faults in the spare cells"
  exit 1
}

# tell free spares from used ones
# A spare is free while every signal input it has comes from a tie cell and its outputs drive
# nothing.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
    if {![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      return 0
    }
  }
  return 1
}

# write the list
if {$list ne ""} {
  set rows {}
  set used 0
  foreach name [lsort -dictionary [dict keys $spares]] {
    lassign [dict get $spares $name] cell location orient
    if {[dict get $kind_of $name] eq "clock"} {
      set state clock
    } elseif {[string match tie_* [dict get $kind_of $name]]} {
      set state tie
    } elseif {[is_free [$block findInst $name]]} {
      set state free
    } else {
      set state used
      incr used
    }
    lappend rows [format "%s,%s,%.2f,%.2f,%s,%s" $name $cell [expr {[lindex $location 0] / double($dbu)}] \
      [expr {[lindex $location 1] / double($dbu)}] $orient $state]
  }
  set target [open $list w]
  puts $target "# Generated by make views from the final layout (flow/scripts/spares_list.tcl). Do not edit."
  puts $target "name,cell,x_um,y_um,orientation,state"
  puts $target [join $rows \n]
  close $target
  puts "Spares: wrote $list with [dict size $clusters] clusters, $used spares in use"
}
