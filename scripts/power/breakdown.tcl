# ipm power breakdown at one corner

sta::set_thread_count 1

set tag "power-report: $::env(POWER_CORNER) $::env(POWER_RUN):"

proc fail {message} {
  global tag
  puts "$tag FAIL ($message)"
  exit 1
}

# pick the corner's views
# The kit characterizes the SRAM's fast corner at -55 C and the cells' at -40 C.
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {
  typ {typ_1p20V_25C typ_1p20V_25C}
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $::env(POWER_CORNER)]} {
  fail "no corner $::env(POWER_CORNER)"
}
lassign [dict get $corners $::env(POWER_CORNER)] cell_corner sram_corner
set libraries [list $views/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
  $views/sg13g2_sram/lib/${sram}_$sram_corner.lib]

# read the design
set design $::env(POWER_DESIGN)
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_verilog $design
  link_design ipm
  read_sdc $::env(POWER_SDC)
} message]} {
  fail "$design does not read: $message"
}
puts "$tag [join [lmap library $libraries {file tail $library}] {, }]"

# read the parasitics
set spef $::env(POWER_SPEF)
if {[catch {read_spef $spef} message]} {
  fail "$spef does not read: $message"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]} {
  fail "no parasitic annotation count for $spef"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output"]]
puts [format "%s %d of %d driver pins without parasitics in %s" $tag $unannotated_drivers $drivers [file tail $spef]]
if {$unannotated_drivers > 0.01 * $drivers} {
  fail "over 1% of driver pins have no parasitics in $spef"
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
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no annotation count for $saif"
}

# The saif line is left out when no pin matched.
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "%s %d pins annotated from %s, %d not (%.1f%%)" \
  $tag $annotated [file tail $saif] $unannotated $annotated_pct]
puts [format "ANNOTATION %d %d %.2f" $annotated $unannotated $annotated_pct]
if {$annotated_pct < 95.0} {
  fail [format "only %.1f%% of pins annotated from %s" $annotated_pct $saif]
}

# report the groups
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups [dict create]
foreach name {total sequential combinational clock macro pad} {internal switching leakage total} \
  [sta::design_power [sta::cmd_scene]] {
  dict set groups $name $total
}

# read the unit of every cell
set units [dict create]
set table [open $::env(POWER_UNITS)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name row
  dict set units $name $row
}
close $table

# sum every cell into its unit and class
# Classes follow report_power. A cell whose outputs all carry a clock counts as clock tree, and
# so do the clock gates and the antenna diodes, which have no output and draw no power.
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_name $inst] 1
}
set sums [dict create]
set cells 0
foreach inst [get_cells *] {
  set name [get_name $inst]
  if {![dict exists $units $name]} {
    fail "$name has no unit in $::env(POWER_UNITS)"
  }
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    set class sram
  } else {
    set class clock
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {![sta::is_clock $pin]} {
        set class [expr {[dict exists $registers $name] ? "sequential" : "combinational"}]
        break
      }
    }
  }
  set key [list [dict get $units $name] $class]
  foreach part {internal switching leakage total} value [sta::instance_power $inst [sta::cmd_scene]] {
    dict set sums $key $part [expr {[dict exists $sums $key $part] ? [dict get $sums $key $part] + $value : $value}]
  }
  incr cells
}
if {$cells != [dict size $units]} {
  fail "$cells cells in the netlist against [dict size $units] in $::env(POWER_UNITS)"
}

# check the sums against report_power
set class_sums [dict create sequential 0.0 combinational 0.0 clock 0.0 sram 0.0]
dict for {key parts} $sums {
  dict set class_sums [lindex $key 1] [expr {[dict get $class_sums [lindex $key 1]] + [dict get $parts total]}]
}
foreach {class group} {sequential sequential combinational combinational clock clock sram macro} {
  set expected [dict get $groups $group]
  set found [dict get $class_sums $class]
  if {abs($found - $expected) > 1e-4 * [dict get $groups total] } {
    fail [format "%s sums to %.6f mW against %.6f mW in report_power" $class [expr {1e3 * $found}] [expr {1e3 * $expected}]]
  }
}
if {[dict get $groups pad] != 0.0} {
  fail "report_power has pad power"
}

# write the table in mW
set table [open $::env(POWER_TABLE) w]
puts $table "row\tclass\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
dict for {key parts} $sums {
  puts $table [join [list {*}$key {*}[lmap part {internal switching leakage total} {
    format %.6f [expr {1e3 * [dict get $parts $part]}]}]] \t]
}
close $table
puts [format "POWER total_mw %.6f sequential_mw %.6f combinational_mw %.6f clock_mw %.6f sram_mw %.6f" \
  {*}[lmap group {total sequential combinational clock macro} {expr {1e3 * [dict get $groups $group]}}]]
puts "$tag [format %.3f [expr {1e3 * [dict get $groups total]}]] mW in $cells cells, table $::env(POWER_TABLE)"
