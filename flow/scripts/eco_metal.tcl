# ipm metal-only change

source [file join [file dirname [info script]] eco_edit.tcl]

# start the incremental route and apply the change
# Each net that the change touches loses its wires and is routed again, and nothing else is
# rerouted unless the router must move it.
source [file join [file dirname [info script]] route_setup.tcl]
global_route -start_incremental
eco_apply

# clear the touched nets and route them
foreach name [dict keys $::base_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: wires of [dict size $::base_pins] nets cleared"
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
  nets_rerouted [dict size $::base_pins]]
