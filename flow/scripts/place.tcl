# ipm placement

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_design $::env(FLOW_RESULTS)/2_floorplan.odb
read_checked_sdc $::env(SDC_FILE)
check_constraints
source [file join [file dirname [info script]] rc.tcl]
source [file join [file dirname [info script]] route_setup.tcl]

# recheck the floorplan
set macros [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]
check_macros $macros
check_supplies

# seed the read capture registers under their pins
# Each flop that an SRAM output drives starts in the first two rows of the channel beside the
# pin edge, right under its pin, and stays there through global placement. The read path
# leaves only about 1.4 ns for this wire, which the placer alone does not protect.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set seeded {}
foreach macro [lmap name $macros {$block findInst $name}] {
  set box [$macro getBBox]
  set index 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      set rows [expr {([$box yMin] - $halo - [$core yMin]) / $row_height - 1}]
      set y [expr {[$core yMin] + ($rows - $index % 2) * $row_height}]
    } else {
      set rows [expr {([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
      set y [expr {[$core yMin] + ($rows + $index % 2) * $row_height}]
    }
    set x [expr {[$core xMin] + ([$pin xMin] - [$core xMin]) / $site_width * $site_width}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] findMTerm CLK] eq "NULL"} continue
      if {[dict exists $row_orient $y]} {
        $flop setOrient [dict get $row_orient $y]
      }
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend seeded $flop
    }
    incr index
  }
}
puts "Capture: [llength $seeded] read capture flops seeded under their SRAM pins"

# add the spare clusters
source [file join [file dirname [info script]] spares.tcl]

# place globally
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# release the capture flops to legalization
foreach flop $seeded {
  $flop setPlacementStatus PLACED
}

# stitch the scan chains
stitch_scan_chains
check_constraints
write_db $::env(FLOW_RESULTS)/3_1_global_place.odb

# give every tied pin its own tie cell
# Buffer removal leaves one tie cell per level for the whole block.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# buffer the ports
# A buffer beside each pin gives every port one known load and drive, whatever logic the
# placer puts behind it. scan_en and test_mode are constant under case analysis, which
# buffering and repair would skip, so they are released for these steps alone.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# repair slew, capacitance, fanout and long wires
# The Liberty fanout limit of 8 binds only once it is set. The margins and the wire length
# cover the detours that the routed nets take around the SRAMs, which the placement estimate
# does not see.
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
  -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en test_mode}]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_db $::env(FLOW_RESULTS)/3_place.odb

# report placed timing
estimate_parasitics -placement
set report $::env(FLOW_RESULTS)/3_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format summary > $report
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
puts [format "Placed: WNS %.3f ns, TNS %.3f ns at the slow corner" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
