# ipm early global route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_design $::env(FLOW_RESULTS)/2_floorplan.odb
set block [ord::get_db_block]

# keep the nets that reach an SRAM
# Constant pins are tied beside the macro and are left out.
set macro_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match *tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict set macro_nets [$net getName] 1
    }
  }
}

# remove the logic
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $macro_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# stand in for the gather logic
# Each SRAM net ends on a buffer in a 300 um square beside the inner corner of the core, where
# the gather, arbiter and filter are planned.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sink_master [[ord::get_db] findMaster sg13g2_buf_1]
set side 300
set count [dict size $macro_nets]
set columns [expr {int(ceil(sqrt($count)))}]
set step [expr {$side * $dbu / $columns}]
lassign [core_notch] corner_x corner_y
set index 0
foreach name [dict keys $macro_nets] {
  set net [$block findNet $name]
  set sink [odb::dbInst_create $block $sink_master "early_sink_$index"]
  set x [expr {$corner_x - 50 * $dbu - $side * $dbu + ($index % $columns) * $step}]
  set y [expr {$corner_y - 50 * $dbu - $side * $dbu + ($index / $columns) * $step}]
  $sink setLocation [expr {int($x)}] [expr {int($y)}]
  $sink setPlacementStatus PLACED
  [$sink findITerm A] connect $net
  incr index
}
puts "Early route: $count SRAM nets to the inner corner"

# route
source [file join [file dirname [info script]] route_setup.tcl]
tee -variable route_log {global_route -allow_congestion -verbose}
set table [string range $route_log [string first "Final congestion report" $route_log] end]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> resource demand horizontal vertical overflow]} {
  puts "Error: no congestion report from the global route"
  exit 1
}

# record the overflow
set report [open $::env(FLOW_RESULTS)/2_early_route.rpt w]
puts $report "Early global route of the floorplan: SRAMs, pins and one stand-in sink per SRAM net"
puts $report "nets $count"
puts $report "overflow $overflow"
puts $report "overflow_horizontal $horizontal"
puts $report "overflow_vertical $vertical"
puts $report ""
puts $report [string trim [lindex [split $table "\n"] 0]]
foreach line [lrange [split $table "\n"] 1 10] {
  puts $report $line
}
close $report
puts "Early route: overflow $overflow (horizontal $horizontal, vertical $vertical)"
