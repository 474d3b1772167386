# ipm final database

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
load_design $::env(FLOW_RESULTS)/5_eco_2.odb
set ::clock_tree_built 1
suppress_message STA 1062
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $::env(FLOW_RESULTS)/6_final

# fill the rows
# Only the plain fill cells are used, because the kit's decap cells break M1.b beside some cells.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
if {[report_macro_diodes final]} {
  puts "Error: SRAM pins without a diode"
  exit 1
}

# check the routing before writing
set antennas [check_antennas -report_file $::env(FLOW_RESULTS)/reports/6_final_antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "Error: [$net getName] has no wires"
    incr unrouted
  }
}
if {$unrouted} {
  exit 1
}

# write the database, DEF and netlist
# They are written before extraction, which drops the router's patches from the database.
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $::env(FILL_CELLS) $final.v
puts "Final: wrote [file tail $final].odb, .def and .v"

# stream the GDS
# The DEF is merged with the kit's cell layouts, and the port labels are copied to the
# datatype that the kit's decks read.
set stream [file join [file dirname [info script]] stream_gds.py]
if {[catch {exec klayout -zz -r $stream -rd def_file=$final.def -rd gds_file=$final.gds 2>@1} message]} {
  puts $message
  puts "Error: streaming the GDS failed"
  file delete -force $final.gds
  exit 1
}
puts $message

# report with extracted parasitics
extract_corners $::env(FLOW_RESULTS)/parasitics/6_final
set figures [stage_report 6_final [dict create antenna_violations $antennas]]
if {[dict get $figures sram_clock_lead_ns] < 0} {
  puts "Error: an SRAM clock arrives [format %.3f [expr {-[dict get $figures sram_clock_lead_ns]}]] ns after its capture flops"
  exit 1
}
