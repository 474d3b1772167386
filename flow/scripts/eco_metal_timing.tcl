# ipm metal-only change timing

proc fail {message} {
  puts "eco-metal-timing: FAIL ($message)"
  exit 1
}

# read one corner and one mode
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set folder $::env(ECO_BUILD)
set_thread_count 2
set libraries [expr {$corner eq "typ" ? $::env(TYP_LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "$library does not read: $message"
  }
}
if {[catch {read_db $folder/6_final.odb} message]} {
  fail "$folder/6_final.odb does not read: $message"
}
set ::clock_tree_built 1
set sdc $::env(IPM_ROOT)/constraints/ipm_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set report [sta::redirect_string_end]
if {$failed || [regexp -line -nocase {^\[?error.*$} $report]} {
  fail "$sdc does not read: $message $report"
}
set_propagated_clock [all_clocks]

# read the extraction, typical from the slow one at unit scale
set spef $folder/parasitics/6_final/[expr {$corner eq "typ" ? "slow" : $corner}].spef
if {$corner eq "typ"} {
  set source [open $spef]
  set text [read $source]
  close $source
  # one file a mode, since both modes' sessions run at once
  set spef $folder/parasitics/6_final/typ_$mode.spef
  set target [open $spef w]
  puts -nonewline $target [regsub -line {^\*C_UNIT 1.12 PF} $text "*C_UNIT 1 PF"]
  close $target
}
if {[catch {read_spef $spef} message]} {
  fail "$spef does not read: $message"
}
puts "eco-metal-timing: $mode at the $corner corner from $spef"

# report the worst paths and those through the changed nets
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
foreach name [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : {}}] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    fail "no net $name"
  }
  puts "eco-metal-timing: paths through $name"
  report_checks -path_delay min_max -through $net -digits 3
}
puts [format "ECO_TIMING %s %s setup %.3f %.3f hold %.3f %.3f" $mode $corner \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
