# ipm metal-only change: the part that eco_metal.tcl and eco_low.tcl share
# Loads the base layout, records its cells and defines the procedures that a change file calls.
# eco_apply then sources the change file and stops on a change that would add, move or resize
# a cell.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] report.tcl]
load_design $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
suppress_message STA 1062
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set final $::env(FLOW_RESULTS)/6_final
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# record the base cells
set ::base_cells {}
foreach inst [$block getInsts] {
  dict set ::base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# edit connections only
# A change file calls eco_connect and eco_disconnect. Each net that they touch is recorded
# with the pins that it had on the base layout, in the order in which it was first touched.
set ::base_pins [dict create]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}
proc eco_touch {net} {
  if {![dict exists $::base_pins [$net getName]]} {
    dict set ::base_pins [$net getName] [net_pins $net]
  }
}
proc eco_disconnect {instance pin} {
  set iterm [eco_iterm $instance $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    eco_touch $net
  }
  $iterm disconnect
  puts "ECO: disconnected $instance/$pin"
}
proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set iterm [eco_iterm $instance $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco_disconnect $instance $pin
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO: created net $net_name"
  }
  eco_touch $net
  $iterm connect $net
  puts "ECO: connected $instance/$pin to $net_name"
}
proc eco_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    puts "Error: no instance $instance"
    exit 1
  }
  # release a spare's dont_touch, which blocks every change of its connections
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "Error: $instance has no pin $pin"
    exit 1
  }
  return $iterm
}

# apply the change
# The change file is sourced at the top level, and each cell must keep its base master, place
# and orientation.
proc eco_apply {} {
  uplevel #0 [list source $::env(ECO_CHANGE)]
  if {[dict size $::base_pins] == 0} {
    puts "Error: $::env(ECO_CHANGE) changes no connection"
    exit 1
  }
  set block [ord::get_db_block]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base_cells $name] ||
        [dict get $::base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "Error: $name is new, moved or resized, which a metal-only change can't do"
      incr changed
    }
  }
  if {$changed || [dict size $::base_cells] != [llength [$block getInsts]]} {
    exit 1
  }
}
