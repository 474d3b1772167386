# ipm routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
load_design $::env(FLOW_RESULTS)/4_cts.odb
set ::clock_tree_built 1
suppress_message STA 1062
read_checked_sdc $::env(SDC_FILE)
check_constraints
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
set_propagated_clock [all_clocks]
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# read the overflow from a global route log
proc overflow_of {log} {
  set table [string range $log [string last "Final congestion report" $log] end]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $table -> horizontal vertical overflow]} {
    puts "Error: no congestion report from the global route"
    exit 1
  }
  puts "Route: global overflow $overflow (horizontal $horizontal, vertical $vertical)"
  return $overflow
}

# route the nets that legalization moved
# A repair that buffers an SRAM pin apart from its diode leaves the pin bare, so the diodes are
# made up before each legalization.
proc route_incrementally {} {
  global_route -start_incremental
  protect_macro_pins
  tee -variable log {global_route -end_incremental -verbose}
  return [overflow_of $log]
}

# open up the channel layers
# With Metal3 held at half its tracks the SRAM channel mouths still overflow after 100 congestion
# iterations. 0.3 on Metal3 and 0.1 on Metal4 and Metal5 route them without overflow in under a
# minute, and Metal2 keeps half its tracks for pin access.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUST_UPPER)

# protect the SRAMs' pins
protect_macro_pins
check_placement -verbose
report_macro_diodes placement

# route globally
# Congestion is allowed so that an overflow is reported with its map rather than stopping the
# router, and the stage stops on it below.
tee -variable log [list global_route -allow_congestion -verbose -congestion_iterations 100 \
  -congestion_report_file $reports/5_1_congestion.rpt]
set overflow [overflow_of $log]
estimate_parasitics -global_routing
stage_report 5_1_global_route_before_repair [dict create overflow $overflow]

# repair with global-route parasitics
repair_electrical
route_incrementally
estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
route_incrementally

# protect long nets from antenna damage
# The diodes load their nets and the jumpers lengthen them, so the design is repaired again
# behind them.
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin 10
route_incrementally
estimate_parasitics -global_routing
repair_electrical
route_incrementally
estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
set overflow [route_incrementally]
set antennas [check_antennas -report_file $reports/5_1_antenna.rpt]
if {[report_macro_diodes "global route"]} {
  puts "Error: SRAM pins without a diode after legalization"
  exit 1
}
estimate_parasitics -global_routing
write_db $::env(FLOW_RESULTS)/5_1_global_route.odb
stage_report 5_1_global_route [dict create overflow $overflow antenna_violations $antennas]

# judge the global route
# Detailed routing takes most of the run, so it starts only from a route without overflow and
# with timing close to met.
if {$overflow > 0} {
  puts "Error: the global route overflows by $overflow, see $reports/5_1_congestion.rpt"
  exit 1
}
check_slack "global route" $::env(ROUTE_SETUP_FLOOR) $::env(ROUTE_HOLD_FLOOR)

# route in detail
# The router stops after a fixed number of iterations, and any marker left then stops the stage,
# since a route that has not converged by then does not converge later.
set_thread_count $::env(ROUTE_THREADS)
set route_arguments [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $reports/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# repair antennas left by the wires
set rounds 0
while {[check_antennas -report_file $reports/5_route_antenna.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  detailed_route {*}$route_arguments
  incr rounds
}
set_thread_count $::env(OPENROAD_THREADS)

# count what is left
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "Route: $markers router markers and $antennas antenna violations after $rounds antenna rounds"
write_db $::env(FLOW_RESULTS)/5_route.odb

# report with extracted parasitics
extract_corners $::env(FLOW_RESULTS)/parasitics/5_route
stage_report 5_route [dict create overflow $overflow router_markers $markers antenna_violations $antennas]
if {$markers > 0} {
  puts "Error: $markers router markers remain, see $reports/5_route_drc.rpt"
  exit 1
}
