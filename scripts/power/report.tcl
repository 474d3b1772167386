# ipm standard-cell power from one SAIF

set_thread_count 4

proc fail {message} {
  puts "power-ratio: FAIL ($message)"
  exit 1
}

# read the typical views
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set design $::env(POWER_DESIGN)
if {[catch {
  read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $views/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $views/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $views/sg13g2_sram/lef/$sram.lef
    read_verilog $design
    link_design ipm
  }
  read_sdc $::env(POWER_SDC)
} message]} {
  fail "$design does not read: $message"
}

# add parasitics
# A placed database without SPEF gets estimated wires, and a netlist alone only pin loads.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "$spef does not read: $message"
  }
  puts "power-ratio: parasitics from $spef"

  # count the drivers that the extraction left out
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
    fail "no parasitic annotation count for $spef"
  }
  set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
  puts [format "power-ratio: %d of %d driver pins without parasitics" $unannotated_drivers $drivers]
  if {$unannotated_drivers > 0.01 * $drivers} {
    fail "over 1% of driver pins have no parasitics in $spef"
  }
} elseif {[file extension $design] eq ".odb"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "power-ratio: parasitics estimated from placement"
} else {
  puts "power-ratio: no parasitics, pin loads only"
}

# annotate the activity
# The spare clock gate gets no case setting. Its enable flop holds GATE low in the simulation,
# and the timer takes the activity of every net behind a clock gate from the SAIF, so the spare
# subtree reads idle. Nets fed from the clock port alone keep the clock's own activity.
set saif $::env(POWER_SAIF)
if {[catch {read_saif -scope TOP/ipm_tb/dut $saif} message]} {
  fail "$saif does not read: $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no annotation count for $saif"
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "power-ratio: %d pins annotated from %s, %d not (%.1f%%)" \
  $annotated [file tail $saif] $unannotated $annotated_pct]
if {$annotated_pct < 95.0} {
  fail [format "only %.1f%% of pins annotated from %s" $annotated_pct $saif]
}

# report power by group
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]
      || ![string is double -strict $watts]} {
    fail "report_power has no $group line"
  }
  dict set groups $group $watts
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
puts [format "POWER cells_mw %.6f macro_mw %.6f total_mw %.6f" \
  [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro]}] [expr {1e3 * [dict get $groups Total]}]]
