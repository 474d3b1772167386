# ipm hand-off views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
load_design $::env(FLOW_RESULTS)/6_final.odb
set block [ord::get_db_block]
set views $::env(VIEWS_RESULTS)
file mkdir $views
set view $::env(VIEW)

# write the abstract with the L outline
# The abstract writer blocks the bounding rectangle on every layer it finds in use. The block
# leaves the notch and TopMetal2 to the chip, so each obstruction becomes the die polygon, the
# TopMetal2 one is dropped, and an OVERLAP polygon gives the outline.
if {$view eq "lef"} {
  set abstract $views/ipm.abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set source [open $abstract]
  set text [read $source]
  close $source
  file delete $abstract

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points {}
  set vector [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
  }
  if {[lrange $points 0 1] eq [lrange $points end-1 end]} {
    set points [lrange $points 0 end-2]
  }
  if {[llength $points] != 12} {
    puts "Error: the die outline has [expr {[llength $points] / 2}] corners, not the six of the L"
    exit 1
  }
  set polygon "POLYGON $points ;"
  set die [$block getDieArea]
  set full [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
  set obstruction_start [string first "  OBS" $text]
  set obstruction_end [string first "  END\n" $text $obstruction_start]
  if {$obstruction_start < 0 || $obstruction_end < 0} {
    puts "Error: the abstract has no obstruction section"
    exit 1
  }
  set obstructions [list "  OBS" "    LAYER OVERLAP ;" "     $polygon"]
  foreach {match layer shape} [regexp -all -inline -line {^\s*LAYER (\S+) ;\n\s*(.*)$} \
    [string range $text $obstruction_start $obstruction_end]] {
    if {$layer eq "TopMetal2"} continue
    set corners [lrange [regexp -inline {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} [string trim $shape]] 1 end]
    if {[llength $corners] != 4 || [tcl::mathop::+ {*}[lmap a $corners b $full {expr {abs($a - $b)}}]] > 0.01} {
      puts "Error: the $layer obstruction is not the die rectangle: $shape"
      exit 1
    }
    lappend obstructions "    LAYER $layer ;" "     $polygon"
  }
  set text [string replace $text $obstruction_start [expr {$obstruction_end - 1}] "[join $obstructions \n]\n"]
  set target [open $views/ipm.lef w]
  puts -nonewline $target $text
  close $target
  puts "Views: wrote $views/ipm.lef with the L outline on [expr {[llength $obstructions] / 2 - 1}] layers"
}

# write the parasitics and timing model of one corner
# Only this corner's Liberty is loaded, because with several the model takes clock-to-output
# from the slowest one. The SDC's driving cells are left out, since the model would otherwise
# count the clock port's driver into every arc.
if {$view eq "corner"} {
  set corner [lindex $::env(CORNERS) 0]
  if {[llength $::env(CORNERS)] != 1} {
    puts "Error: the timing model needs one corner loaded, not $::env(CORNERS)"
    exit 1
  }
  set ::clock_tree_built 1
  suppress_message STA 1062
  rename set_driving_cell set_driving_cell_in_sdc
  proc set_driving_cell {args} {}
  read_checked_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename set_driving_cell_in_sdc set_driving_cell
  set_propagated_clock [all_clocks]
  extract_corners $views/spef
  file rename -force $views/spef/$corner.spef $views/ipm_$corner.spef
  file delete $views/spef
  write_timing_model -library_name ipm_$corner -cell_name ipm $views/ipm_$corner.lib
  puts [format "Views: wrote ipm_%s.spef and ipm_%s.lib, setup slack %.3f ns, hold slack %.3f ns" \
    $corner $corner [sta::worst_slack -max] [sta::worst_slack -min]]
}

# write the constraints of one mode as the timer reads them on the final tree
if {$view eq "mode"} {
  set mode $::env(VIEW_MODE)
  set ::clock_tree_built 1
  suppress_message STA 1062
  read_checked_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/ipm_$mode.sdc
  puts "Views: wrote ipm_$mode.sdc"
}
