# ipm metal-only change

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
load_design $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
suppress_message STA 1062
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $::env(FLOW_RESULTS)/6_final
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# record the base cells
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edit connections only
# A change file calls these two procedures. Each net they touch loses its wires and is routed
# again, and nothing else is rerouted unless the router must move it.
set ::touched {}
proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
  $iterm disconnect
  puts "ECO: disconnected $instance/$pin"
}
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set iterm [eco_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_disconnect $instance $pin
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO: created net $net_name"
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  puts "ECO: connected $instance/$pin to $net_name"
}
proc eco_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    puts "Error: no instance $instance"
    exit 1
  }
  # release a spare's dont_touch, which blocks every change of its connections
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "Error: $instance has no pin $pin"
    exit 1
  }
  return $iterm
}

# start the incremental route and apply the change
source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental
source $::env(ECO_CHANGE)
if {[dict size $::touched] == 0} {
  puts "Error: $::env(ECO_CHANGE) changes no connection"
  exit 1
}

# hold every cell to its base master, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name] ||
      [dict get $base $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "Error: $name is new, moved or resized, which a metal-only change can't do"
    incr changed
  }
}
if {$changed || [dict size $base] != [llength [$block getInsts]]} {
  exit 1
}

# clear the touched nets and route them
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: wires of [dict size $::touched] nets cleared"
global_route -end_incremental -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $reports/eco_drc.rpt -verbose 1
set_thread_count $::env(OPENROAD_THREADS)
global_connect

# check the routing before writing
# Diodes would change the base layers, so an antenna violation fails the change.
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "Error: [$net getName] has no wires"
    incr unrouted
  }
}
puts "ECO: $markers router markers, $antennas antenna violations, $unrouted nets unrouted"
if {$markers || $antennas || $unrouted} {
  exit 1
}

# write the database, DEF, netlist and GDS
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
set stream [file join [file dirname [info script]] stream_gds.py]
if {[catch {exec klayout -zz -r $stream -rd def_file=$final.def -rd gds_file=$final.gds 2>@1} message]} {
  puts $message
  puts "Error: streaming the GDS failed"
  file delete -force $final.gds
  exit 1
}
puts "ECO: wrote [file tail $final].odb, .def, .v and .gds"

# report with extracted parasitics
extract_corners $::env(FLOW_RESULTS)/parasitics/6_final
stage_report eco [dict create router_markers $markers antenna_violations $antennas \
  nets_rerouted [dict size $::touched]]
