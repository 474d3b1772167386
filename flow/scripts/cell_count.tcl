# ipm synthesized cell count

source [file join [file dirname [info script]] load.tcl]
load_design $::env(FLOW_NETLIST)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# count cells by kind
# Buffers are counted apart because the mapper adds them and the floorplan removes them.
foreach kind {logic flop clock_gate buffer macro} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_buf_* $name]} {
    set kind buffer
  } elseif {[string match sg13g2_*lgcp* $name]} {
    set kind clock_gate
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    set kind flop
  } else {
    set kind logic
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# report
set cells [expr {$count(logic) + $count(flop) + $count(clock_gate)}]
set cell_area [expr {$area(logic) + $area(flop) + $area(clock_gate)}]
set report [open $::env(FLOW_RESULTS)/1_synth_cells.rpt w]
puts $report "# cells of the synthesized netlist, buffers apart"
puts $report [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {logic flop clock_gate buffer macro} {
  puts $report [format "%-12s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-12s %8d %12.1f" cells $cells $cell_area]
puts $report [format "%-12s %8d %12.1f" scan_cells $cells \
  [expr {$cell_area + $count(flop) * ($::env(SCAN_FLOP_AREA) - $::env(FLOP_AREA))}]]
close $report
puts [format "Synthesis: %d cells without buffers, %.0f um2, %d flops, %d clock gates, %d buffers apart" \
  $cells $cell_area $count(flop) $count(clock_gate) $count(buffer)]
