# ipm metal-only change on Metal2 and Metal3

set scripts [file dirname [info script]]
source $scripts/eco_edit.tcl
source $scripts/eco_wiring.tcl
set scratch $::env(FLOW_RESULTS)/scratch
file mkdir $scratch

# apply the change
# Each net that it touches keeps the pins that it had on the base layout, from which its
# rewiring is chosen below.
eco_apply

# sort the touched nets by what they gain and lose
# A net that only gains pins keeps its wire and is tapped by a branch. One that loses a pin is
# routed again when its wiring lies on Metal1 to Metal3 alone. Otherwise the change stops, since
# cutting back its old wire could reach Via3 and the layers above.
set route_nets {}
set tap_nets [dict create]
set kinds [dict create]
set blocked 0
dict for {name before} $::base_pins {
  set net [$block findNet $name]
  set after [net_pins $net]
  set gained [lmap pin $after {expr {$pin in $before ? [continue] : $pin}}]
  set lost [lmap pin $before {expr {$pin in $after ? [continue] : $pin}}]
  set wire [$net getWire]
  set layers [expr {$wire eq "NULL" ? {} : [wire_layers $wire]}]
  set high [lmap layer $layers {expr {$layer in $low_layers ? [continue] : $layer}}]
  if {![llength $gained] && ![llength $lost]} {
    set kind unchanged
  } elseif {[llength $lost] && [llength $high]} {
    puts "Error: $name loses [join $lost {, }] and has wiring on [join $high {, }]"
    incr blocked
    continue
  } elseif {$wire ne "NULL" && ![llength $lost]} {
    set kind tapped
    dict set tap_nets $name $gained
  } else {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength $after] < 2} {
      set kind cleared
    } else {
      set kind [expr {[llength $before] ? "rerouted" : "new"}]
      lappend route_nets $name
    }
  }
  dict lappend kinds $kind $name
  puts "ECO: $name $kind (gains [llength $gained], loses [llength $lost], wired on [expr {[llength $layers] ? [join $layers {, }] : {nothing}}])"
}
if {$blocked} {
  exit 1
}

# route the changed nets in a scratch session
# The patched layout and the nets to route go to the session in files, and its wiring comes
# back in its DEF.
proc scratch_route {route_nets tap_nets} {
  set scratch $::scratch
  write_def $scratch/patched.def
  set plan [open $scratch/plan.tcl w]
  puts $plan "# written by eco_low.tcl"
  puts $plan [list set route_nets $route_nets]
  puts $plan [list set tap_nets $tap_nets]
  close $plan
  set ::env(ECO_SCRATCH) $scratch
  file delete $scratch/result.tcl $scratch/routed.def
  set started [clock seconds]
  if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(ROUTE_THREADS) \
      $::scripts/eco_low_route.tcl > $scratch/route.log 2>@1} message]} {
    puts $message
    puts [exec tail -25 $scratch/route.log]
    puts "Error: the scratch route failed, see $scratch/route.log"
    exit 1
  }
  catch {puts [exec grep -E "^Scratch:" $scratch/route.log]}
  puts "ECO: scratch route took [expr {[clock seconds] - $started}] s"
  source $scratch/result.tcl
  return [list $branches $scratch_markers]
}
proc movable {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    return 0
  }
  return [expr {[llength [lmap layer [wire_layers [$net getWire]] {expr {$layer in $::low_layers ? [continue] : $layer}}]] == 0}]
}

# move the held nets that block the route
# A marker between a changed net and a held net wired on Metal1 to Metal3 alone sends the held
# net to the next round to be routed again, as the full router would move it. Any other marker,
# or one left after the third round, stops the change.
for {set round 1} {1} {incr round} {
  lassign [scratch_route $route_nets $tap_nets] branches markers
  if {![llength $markers]} break
  set blocking 0
  set neighbours {}
  foreach marker $markers {
    lassign $marker type box sources
    set held [lmap name $sources {expr {$name in $route_nets || [dict exists $tap_nets $name] ? [continue] : $name}}]
    set fixed [lmap name $held {expr {[movable $name] ? [continue] : $name}}]
    if {![llength $held] || [llength $fixed] || $round == 3} {
      puts "Error: router marker ($type) at $box between [join $sources {, }][expr {[llength $fixed] ? ", held above Metal3 or special: [join $fixed {, }]" : ""}]"
      incr blocking
      continue
    }
    foreach name $held {
      if {$name ni $neighbours} {
        lappend neighbours $name
      }
    }
  }
  if {$blocking} {
    exit 1
  }
  foreach name $neighbours {
    set net [$block findNet $name]
    puts "ECO: $name moved (wired on [join [wire_layers [$net getWire]] {, }])"
    odb::dbWire_destroy [$net getWire]
    lappend route_nets $name
    dict lappend kinds moved $name
  }
}

# splice the new wiring into the touched nets
# A rerouted or new net takes its whole wire from the scratch route, a tapped net gets its
# branch appended to the old wire. Metal1 may carry only the pads of the pins' vias.
set routing [def_routing $scratch/routed.def [concat $route_nets [dict values $branches]]]
set base_routing [def_routing $scratch/patched.def [dict keys $tap_nets]]
set spliced [dict create]
set misplaced 0
foreach name [concat $route_nets [dict keys $tap_nets]] {
  set source [expr {[dict exists $branches $name] ? [dict get $branches $name] : $name}]
  if {![dict exists $routing $source] || ![llength [dict get $routing $source]]} {
    puts "Error: the scratch route has no wiring for $source"
    exit 1
  }
  set items [dict get $routing $source]
  foreach problem [misplaced_wiring $items] {
    puts "Error: $name $problem"
    incr misplaced
  }
  if {[dict exists $branches $name]} {
    encode_routing [$block findNet $name] $items 1
    dict set spliced $name [concat [dict get $base_routing $name] $items]
  } else {
    encode_routing [$block findNet $name] $items 0
    dict set spliced $name $items
  }
}
if {$misplaced} {
  exit 1
}
puts "ECO: spliced [llength $route_nets] routed and [dict size $branches] tapped nets, on Metal1 to Metal3 alone"
global_connect

# check the touched nets for opens
set opens 0
dict for {name items} $spliced {
  lassign [net_pieces [$block findNet $name] [routing_patches $items]] loose_pins loose_wires
  if {[llength $loose_pins] || $loose_wires} {
    puts "Error: $name is open: [llength $loose_pins] pins ([join $loose_pins {, }]) and $loose_wires wire pieces apart"
    incr opens
  }
}

# check the whole layout for antennas and unrouted nets
# Diodes would add cells, so an antenna violation fails the change.
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "Error: [$net getName] has no wires"
    incr unrouted
  }
}

# check the router's rules on the base and the changed layout
# Each check runs in a fresh session, and only markers that the base lacks count.
proc router_check {database report} {
  set ::env(DRC_DATABASE) $database
  set ::env(DRC_REPORT) $report
  set log [file rootname $report].log
  if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(ROUTE_THREADS) \
      $::scripts/drc_check.tcl > $log 2>@1} message] || ![file exists $report]} {
    puts $message
    puts "Error: the router check of $database failed, see $log"
    exit 1
  }
  set markers {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      lappend markers [list $type $box $sources]
    } elseif {[string trim $line] ne ""} {
      puts "Error: $report has an unread line: $line"
      exit 1
    }
  }
  close $channel
  return $markers
}
write_db $scratch/spliced.odb
set base_markers [router_check $::env(ECO_BASE)/6_final.odb $scratch/base_drc.rpt]
set changed_markers [router_check $scratch/spliced.odb $reports/eco_drc.rpt]
set base_boxes [lmap marker $base_markers {lrange $marker 0 1}]
set markers 0
foreach marker $changed_markers {
  if {[lrange $marker 0 1] ni $base_boxes} {
    puts "Error: router marker [lindex $marker 0] at [lindex $marker 1] ([lindex $marker 2])"
    incr markers
  }
}
file delete $scratch/spliced.odb
puts "ECO: $markers new router markers ([llength $changed_markers] on the changed layout, [llength $base_markers] on the base)"
puts "ECO: $antennas antenna violations, $unrouted nets unrouted, $opens touched nets open"
if {$markers || $antennas || $unrouted || $opens} {
  exit 1
}

# write the database, DEF, netlist and GDS
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
set stream $scripts/stream_gds.py
if {[catch {exec klayout -zz -r $stream -rd def_file=$final.def -rd gds_file=$final.gds 2>@1} message]} {
  puts $message
  puts "Error: streaming the GDS failed"
  file delete -force $final.gds
  exit 1
}
puts "ECO: wrote [file tail $final].odb, .def, .v and .gds"

# report with extracted parasitics
extract_corners $::env(FLOW_RESULTS)/parasitics/6_final
set figures [dict create router_markers $markers antenna_violations $antennas]
foreach kind {new rerouted tapped cleared moved} {
  dict set figures ${kind}_nets [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
}
dict set figures nets_rerouted [expr {[dict size $spliced] + [dict get $figures cleared_nets]}]
stage_report eco $figures
