# ipm closing ECO

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_design $::env(FLOW_RESULTS)/$from.odb
set ::clock_tree_built 1
suppress_message STA 1062
read_checked_sdc $::env(SDC_FILE)
check_constraints
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] route_setup.tcl]
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ROUTE_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ROUTE_ADJUST_UPPER)
set_dont_use $::env(DONT_USE_CELLS)
set_max_fanout 8 [current_design]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(FLOW_RESULTS)/reports

# time the routed design
# The routing stage's own extraction is read, because extracting here would change the wires
# that the router reads back. The placement estimate comes first and is overwritten by the
# extraction for every routed net, but it makes the resizer estimate the wires of the nets that
# it creates or changes. Without it those nets were timed with no wire at all (EST-0027): on
# ipm-c6 a new hold delay cell drove 0.07 pF that the repair had not seen and cost 0.18 ns of
# setup slack.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_RESULTS)/parasitics/$from/$corner.spef
}
set before [stage_report ${to}_before]
set violations [expr {[dict get $before max_slew_violations] + [dict get $before max_capacitance_violations] +
  [dict get $before max_fanout_violations]}]

# register clock pins over the ECO's slew limit, at the slow corner
# The chip allows 0.15 ns of slew at a register's clock pin at the typical corner, which the flow
# does not time. The edge at the slow corner is about 1.6 times the typical one.
set clock_slew_limit 0.2
proc slow_clock_pins {} {
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_property $pin slew_max] > $::clock_slew_limit} {
      incr count
    }
  }
  return $count
}
set slow_pins [slow_clock_pins]
# The test holds the repair's own margins: on rel-1.2a the second round left +0.002 ns as it
# found it, where repairing to the margin gave +0.065 ns (dev-1.2f).
if {[sta::worst_slack -max] >= $::env(ECO_SETUP_MARGIN) && [sta::worst_slack -min] >= $::env(HOLD_SLACK_MARGIN) &&
    $violations == 0 && $slow_pins == 0} {
  puts "ECO: the routed design meets its margins, the electrical limits and the clock-pin slew limit, nothing to repair"
  write_db $::env(FLOW_RESULTS)/$to.odb
  file delete -force $::env(FLOW_RESULTS)/parasitics/$to
  file copy $::env(FLOW_RESULTS)/parasitics/$from $::env(FLOW_RESULTS)/parasitics/$to
  exit 0
}

# record the placement and connections
# Only what the repair changes is placed and routed again, so every cell and net is compared
# with this record afterwards.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort $pins]
}
set connected {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connected [$net getName] [net_pins $net]
}

# repair on the extracted parasitics
# The incremental global route keeps the routes of the nets that the repair does not touch.
global_route -start_incremental
repair_electrical

# strengthen the buffers that the repair added
# The repair sizes a new buffer for the estimated wire of its net, but the buffer then drives
# the routed wire. On ipm-c6 a new sg13g2_buf_1 drove 0.22 pF (1.06 ns) into a clock-gate
# enable, so every new buffer weaker than the split buffer takes its size.
set strengthened 0
set split_master [[ord::get_db] findMaster $::env(ECO_SPLIT_BUFFER)]
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster $split_master
    incr strengthened
  }
}
puts "ECO: $strengthened new buffers raised to $::env(ECO_SPLIT_BUFFER)"

# split what repair could not buffer
# With extracted parasitics the repair cannot rebuild a long net's tree (RSZ-0075) and leaves
# it over its slew or capacitance limit. Such a net gets one strong buffer a quarter of the way
# from its driver to the centre of its loads, since a weak driver cannot carry half the wire.
proc violating_drivers {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators -max_count 1000}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    # The report prints names unescaped (u_mip_bank[0].u_macro/A_DIN[34]), which get_pins would
    # read as a pattern, so the database is searched by name instead.
    set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
      puts "Error: ECO cannot find the instance of the violating pin $inst_name/$pin_name"
      exit 1
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [[$iterm getNet] getSigType] ni {CLOCK POWER GROUND}} {
      dict set drivers [$driver getName] $driver
    }
  }
  return [dict values $drivers]
}
set split 0
foreach driver [violating_drivers] {
  set net [$driver getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $loads])}]
    set y [expr {$y + $load_y / double([llength $loads])}]
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {($x + 3 * $driver_x) / 4.0 / $dbu}] [expr {($y + 3 * $driver_y) / 4.0 / $dbu}]]
  set pins [lmap iterm $loads {iterm_pin $iterm}]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pins -location $location \
    -buffer_name eco_split_$split -net_name eco_split_$split
  incr split
}
puts "ECO: $split nets over their slew or capacitance limit split by a buffer"
# Setup is repaired by sizing alone. On the routed layout the incremental global route stopped on
# buffering (RSZ-0074 in the second round of rel-1.1) and on pin swaps (GRT-0703 in the first
# round of dev-1.2b, also with buffering skipped), so both are left to the stages before detailed
# routing.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose

# delay the capture clock of endpoints that sizing left short
# Sizing cannot win back a path whose launching register is clocked later than the capturing one:
# u_projection.u_scale.row_scale[62] on dev-1.5d missed by 9 ps with its launch 0.5 ns later. A
# buffer ahead of the flop's clock pin moves its capture later, which only a flop with hold
# slack at its input and setup slack behind its output can take.
set skew_buffer sg13g2_buf_1
set skew_room 0.3
set skewed 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -slack_max 0] {
  set flop [file dirname [get_full_name [get_property $path_end endpoint]]]
  set data [get_pins $flop/D]
  set output [get_pins $flop/Q]
  set clock [get_pins $flop/CLK]
  if {![llength $data] || ![llength $output] || ![llength $clock]} continue
  set before [get_property $data slack_max]
  if {[get_property $data slack_min] < $skew_room || [get_property $output slack_max] < $skew_room} {
    puts "ECO: $flop keeps its clock, with [get_property $data slack_min] ns of hold at D and\
      [get_property $output slack_max] ns of setup behind Q"
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells $flop]] getLocation] x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $skew_buffer -load_pins $clock -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_skew_$skewed -net_name eco_skew_$skewed
  set after [get_property $data slack_max]
  puts [format "ECO: %s clocked through eco_skew_%d, setup at D %.3f -> %.3f ns, hold at D %.3f ns, setup behind Q %.3f ns" \
    $flop $skewed $before $after [get_property $data slack_min] [get_property $output slack_max]]
  if {$after <= $before || [get_property $data slack_min] < $::env(HOLD_SLACK_MARGIN) ||
      [get_property $output slack_max] < $::env(SETUP_SLACK_MARGIN)} {
    puts "Error: the delayed clock of $flop did not gain setup within the margins"
    exit 1
  }
  incr skewed
}
puts "ECO: $skewed capture clocks delayed"

# strengthen the clock buffers of slow register clock pins
# A weak leaf buffer that the tree builder left far from its flops is raised to sg13g2_buf_8.
set strengthened {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ||
      [get_property $pin slew_max] <= $clock_slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} &&
        [get_full_name $cell] ni $strengthened} {
      replace_cell $cell sg13g2_buf_8
      lappend strengthened [get_full_name $cell]
    }
  }
}
foreach name $strengthened {
  puts "ECO: clock buffer $name raised to sg13g2_buf_8"
}
puts "ECO: [llength $strengthened] clock buffers strengthened, [slow_clock_pins] register clock pins left over $clock_slew_limit ns"

# split the clock nets whose register pins stay slow behind a strong buffer
# A buffer far from its flops can leave their clock pins slow even as sg13g2_buf_8, once its net
# is routed again. A second sg13g2_buf_8 at the flops' centre then drives their clock pins, which
# clocks them one buffer later, so each flop must keep the skew step's room behind its output;
# the hold repair below takes care of its input.
set clock_splits 0
set split_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] ||
      [get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] in $split_nets} continue
  lappend split_nets [get_full_name $net]
  set loads {}
  set x 0.0
  set y 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {![string match sg13g2_*df* [get_property $cell ref_name]] || [get_property $load lib_pin_name] ne "CLK"} continue
    set output [get_pins [get_full_name $cell]/Q]
    if {[llength $output] && [get_property $output slack_max] < $skew_room} {
      puts "ECO: [get_full_name $cell] keeps its clock net, with [get_property $output slack_max] ns of setup behind Q"
      continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend loads $load
  }
  if {![llength $loads]} continue
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $loads] / $dbu}] [expr {$y / [llength $loads] / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $loads -location $location \
    -buffer_name eco_clock_$clock_splits -net_name eco_clock_$clock_splits
  puts [format "ECO: %d register clock pins of %s driven by eco_clock_%d at %.1f %.1f um" \
    [llength $loads] [get_full_name $net] $clock_splits {*}$location]
  incr clock_splits
}
puts "ECO: $clock_splits clock nets split"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose

# legalize new and resized cells alone
# Each SRAM pin that a new buffer took from its diode or driver gets a diode of its own, as
# protect_macro_pins gives it (flow/scripts/macro_diodes.tcl). Here the unchanged cells are
# locked, so a diode that found no free site in reach frees the locked cells under it to move;
# legalization would otherwise stop on the overlap (DPL-0033).
proc free_cells_under_diodes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match macro_diode_* [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} continue
    set box [$inst getBBox]
    foreach diode $boxes {
      if {[$box xMin] < [$diode xMax] && [$diode xMin] < [$box xMax] &&
          [$box yMin] < [$diode yMax] && [$diode yMin] < [$box yMax]} {
        $inst setPlacementStatus PLACED
        puts "ECO: [$inst getName] moves aside for a diode"
        break
      }
    }
  }
}
proc protect_locked_macro_pins {} {
  detailed_placement
  for {set round 1} {$round <= 4} {incr round} {
    set added [add_macro_diodes]
    if {$added} {
      free_cells_under_diodes
      detailed_placement
    }
    release_macro_diodes
    if {!$added} {
      break
    }
  }
  check_row_orientations
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] &&
      [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
protect_locked_macro_pins
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {[report_macro_diodes $to]} {
  puts "Error: SRAM pins without a diode after legalization"
  exit 1
}

# clear the wires of every net that changed
# A net is routed again when its pins changed or one of its cells moved or changed size.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] ||
      [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set pins [net_pins $net]
  set changed [expr {![dict exists $connected [$net getName]] || [dict get $connected [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $moved] cells new, moved or resized, wires of $cleared nets cleared"
tee -variable log {global_route -end_incremental -verbose}
set overflow 0
regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
  [string range $log [string last "Final congestion report" $log] end] -> overflow

# route the changed nets in detail
set_thread_count $::env(ROUTE_THREADS)
set route_arguments [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $reports/${to}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set rounds 0
while {[check_antennas -report_file $reports/${to}_antenna.rpt] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas $::env(ANTENNA_CELL) -iterations 1
  detailed_route {*}$route_arguments
  incr rounds
}
set_thread_count $::env(OPENROAD_THREADS)
global_connect
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/${to}_antenna.rpt]
write_db $::env(FLOW_RESULTS)/$to.odb

# report with extracted parasitics
extract_corners $::env(FLOW_RESULTS)/parasitics/$to
stage_report $to [dict create overflow $overflow router_markers $markers antenna_violations $antennas \
  nets_rerouted $cleared]
if {$markers > 0} {
  puts "Error: $markers router markers remain, see $reports/${to}_drc.rpt"
  exit 1
}
