# ipm timing repair

# repair slew, capacitance, fanout and long wires on every net
# repair_design skips the nets that case analysis holds constant, yet sign-off holds the scan_en
# and test_mode nets to the same limits in every mode. On the first build with a slew limit their
# fanout buffers left 72 pins above it after the tree, so they are released for the repair alone.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# repair setup, then undo the rebuffer strings
# On this kit the setup repair can string dozens of single-fanout rebuffer cells along one
# path and then stop on it. Each string of three or more is removed and the repair runs again
# without buffering, which leaves sizing and pin swaps to close what the string was for.
proc repair_setup {{margin {}}} {
  if {$margin eq ""} {
    set margin $::env(SETUP_SLACK_MARGIN)
  }
  repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
  set strings [rebuffer_strings 3]
  if {![llength $strings]} {
    puts "Repair: no rebuffer strings"
    return
  }
  remove_buffers {*}$strings
  puts "Repair: [llength $strings] cells of rebuffer strings removed"
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -verbose
}

# find rebuffer cells that drive exactly one other rebuffer cell, in strings of min_length or more
proc rebuffer_strings {min_length} {
  set next {}
  set previous {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [[$output getNet] getBTerms]]} continue
    set load [[lindex $loads 0] getInst]
    if {[string match rebuffer* [$load getName]]} {
      dict set next [$inst getName] [$load getName]
      dict set previous [$load getName] [$inst getName]
    }
  }
  set found {}
  foreach head [dict keys $next] {
    if {[dict exists $previous $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $min_length} {
      lappend found {*}$chain
    }
  }
  return $found
}

# the timer's pin of a database pin
# Instance names in the database keep their escapes (u_mip_bank\[0\].u_macro) but a macro's pin
# names do not (A_DIN[34]), and get_pins reads brackets as a pattern.
proc iterm_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
}
