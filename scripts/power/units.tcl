# ipm power units

sta::set_thread_count 1

proc fail {message} {
  puts "power-report: FAIL ($message)"
  exit 1
}

# read the netlist
set netlist $::env(POWER_DESIGN)
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
  read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $views/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog $netlist
  link_design ipm
  read_sdc $::env(POWER_SDC)
} message]} {
  fail "$netlist does not read: $message"
}
puts "power-report: units of $netlist"

# name the top-level units
# A unit's own clock gate (u_pyramid_gate) counts with the unit.
set unit_of_prefix {
  u_pyramid u_pyramid
  u_bank_arbiter u_bank_arbiter
  u_projection u_projection
  u_gather u_gather
  u_filter u_filter
  u_output u_output
  u_regs u_regs
  u_l0_bank u_l0_bank
  u_mip_bank u_mip_bank
  u_core_reset resets
  u_axil_reset resets
}

# read the spare prefix
set settings [file join [file dirname [info script]] .. .. flow config.mk]
if {![file readable $settings]} {
  fail "$settings is missing"
}
set source [open $settings]
set text [read $source]
close $source
if {![regexp -line {^export SPARE_PREFIX\s*=\s*(\S+)} $text -> spare_prefix]} {
  fail "no SPARE_PREFIX in $settings"
}

# tell whether a cell drives any pin or port
proc drives_loads {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net]])} {
      return 1
    }
  }
  return 0
}

# sort the cells by name
# The spare clusters, the spare clock gate with its enable flop, and their tie cells form a row
# of their own. A spare gate or flop that a metal-only change put to use drives logic of the
# design, so it is sorted like unnamed logic and counts with the unit of the cells it drives.
set rows {}
set how {}
set open {}
set counts {prefix 0 clock 0 buffer 0 logic 0}
set spare_clock_cells [list ${spare_prefix}clock_gate ${spare_prefix}clock_enable ${spare_prefix}clock]
set used_spares {}
foreach inst [get_cells *] {
  set name [get_name $inst]
  if {[string match $spare_prefix* $name]} {
    if {$name ni $spare_clock_cells && ![string match sg13g2_tie* [get_property $inst ref_name]] && [drives_loads $inst]} {
      dict set used_spares $name 1
      dict set open $name {}
      continue
    }
    dict set rows $name spares
    dict set how $name prefix
    dict incr counts prefix
    continue
  }
  if {[regexp {^(u_[A-Za-z0-9_]+?)(_gate)?([.\[]|$)} $name -> prefix]} {
    if {![dict exists $unit_of_prefix $prefix]} {
      fail "$name has the prefix $prefix, which is no unit of ipm"
    }
    dict set rows $name [dict get $unit_of_prefix $prefix]
    dict set how $name prefix
    dict incr counts prefix
    continue
  }

  # Unprefixed cells whose every output is a clock are the clock tree and its delay buffers.
  # Antenna diodes have no output and count with the repair cells.
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_cell [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock_cell 0
    }
  }
  if {$clock_cell} {
    dict set rows $name clock_tree
    dict set how $name clock
    dict incr counts clock
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    dict set open $name {}
    dict incr counts logic
  } else {
    dict set rows $name buffers
    dict set how $name buffer
    dict set open $name {}
    dict incr counts buffer
  }
}

# follow the spare clock down to the spare flops
# The tree builder buffers the spare clock without a prefix. A buffer or inverter below the spare
# clock gate (spare_clock on a 1.1 netlist) whose loads are spare flops alone counts as spares.
set spare_flops 0
foreach inst [all_registers -cells] {
  set name [get_name $inst]
  if {[string match $spare_prefix* $name] && $name ne "${spare_prefix}clock_enable"} {
    incr spare_flops
  }
}
set spare_roots [get_cells -quiet [list ${spare_prefix}clock_gate ${spare_prefix}clock]]
if {$spare_flops > 0 && [llength $spare_roots] == 0} {
  fail "$spare_flops spare flops, but no ${spare_prefix}clock_gate or ${spare_prefix}clock to follow their clock from"
}

# Antenna diodes on the tree have no output and are passed over.
proc output_loads {inst} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
        lappend loads $cell
      }
    }
  }
  return $loads
}

proc clock_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]
}

set spare_only {}
proc feeds_spares_only {inst} {
  global spare_only spare_prefix
  set name [get_name $inst]
  if {![dict exists $spare_only $name]} {
    set only 1
    foreach load [output_loads $inst] {
      if {[string match $spare_prefix* [get_name $load]]} {
        continue
      }
      if {![clock_repeater $load] || ![feeds_spares_only $load]} {
        set only 0
      }
    }
    dict set spare_only $name $only
  }
  return [dict get $spare_only $name]
}

set spare_tree 0
set spare_clocked 0
set visited {}
set pending $spare_roots
while {[llength $pending]} {
  set pending [lassign $pending inst]
  foreach load [output_loads $inst] {
    set name [get_name $load]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    if {[string match $spare_prefix* $name]} {
      incr spare_clocked
    } elseif {[clock_repeater $load]} {
      lappend pending $load
      if {[dict get $how $name] eq "clock" && [feeds_spares_only $load]} {
        dict set rows $name spares
        dict incr counts clock -1
        incr spare_tree
      }
    }
  }
}
if {[llength $spare_roots]} {
  puts [format "power-report: spare clock from %s reaches %d of %d spare flops through %d buffers and inverters" \
    [join [lmap inst $spare_roots {get_name $inst}] ", "] $spare_clocked $spare_flops $spare_tree]
}
puts [format "power-report: %d cells by prefix, %d clock tree, %d spare clock tree, %d repair and port cells, %d unnamed logic" \
  [dict get $counts prefix] [dict get $counts clock] $spare_tree [dict get $counts buffer] [dict get $counts logic]]

# connect drivers and loads
set macros {}
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  dict set macros [get_name $inst] 1
}
set loads {}
set drivers {}
foreach net [get_nets *] {
  set sources {}
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_name [get_cells -of_objects $pin]]
    if {[get_property $pin direction] eq "output"} {
      lappend sources $name
    } elseif {![dict exists $macros $name]} {
      lappend sinks $name
    }
  }
  foreach source $sources {
    if {[dict exists $open $source]} {
      dict lappend loads $source {*}$sinks
    }
  }
  foreach sink $sinks {
    if {[dict exists $open $sink]} {
      dict lappend drivers $sink {*}$sources
    }
  }
}

# Each unnamed cell and repair buffer takes the unit that most of the cells it drives carry, so
# logic counts with the registers it serves. SRAM macros take no part, because their wrapper
# holds no logic of its own. A cell left over takes the unit of its drivers. A spare in use never
# takes the spares row from the spare clock gate that it drives, so the logic of a change that
# opens the gate counts with the unit of its drivers.
set unit {}
dict for {name prefix} $rows {
  if {[dict get $how $name] eq "prefix"} {
    dict set unit $name $prefix
  }
}
proc vote {neighbours {ignored ""}} {
  global unit
  set tally {}
  foreach neighbour $neighbours {
    if {[dict exists $unit $neighbour] && [dict get $unit $neighbour] ne $ignored} {
      dict incr tally [dict get $unit $neighbour]
    }
  }
  set best ""
  set best_count 0
  foreach candidate [lsort [dict keys $tally]] {
    if {[dict get $tally $candidate] > $best_count} {
      set best $candidate
      set best_count [dict get $tally $candidate]
    }
  }
  return $best
}

foreach {direction links} [list load $loads driver $drivers] {
  for {set layer 1} {$layer <= 200} {incr layer} {
    set found {}
    dict for {name neighbours} $links {
      if {[dict exists $unit $name]} {
        continue
      }
      set choice [vote $neighbours [expr {[dict exists $used_spares $name] ? "spares" : ""}]]
      if {$choice ne ""} {
        dict set found $name $choice
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    dict for {name choice} $found {
      dict set unit $name $choice
      if {![dict exists $rows $name]} {
        dict set rows $name $choice
        dict set how $name $direction
      }
    }
  }
}

# leave the rest at top level
dict for {name neighbours} $open {
  if {![dict exists $rows $name]} {
    dict set rows $name top_level
    dict set how $name none
  }
}

# report where the spares in use went
if {[dict size $used_spares]} {
  set used_rows {}
  foreach name [dict keys $used_spares] {
    dict incr used_rows [dict get $rows $name]
  }
  puts [format "power-report: %d spare cells in use, counted with the logic they serve: %s" [dict size $used_spares] \
    [join [lmap {row count} $used_rows {expr {"$row $count"}}] ", "]]
}

# write the table
set table [open $::env(POWER_UNITS) w]
puts $table "instance\trow\tfrom"
set tally {}
dict for {name row} $rows {
  puts $table "$name\t$row\t[dict get $how $name]"
  dict incr tally "[dict get $how $name]"
}
close $table
dict for {method count} $tally {
  puts [format "power-report: %6d cells placed in a row by %s" $count $method]
}
puts "power-report: units written to $::env(POWER_UNITS)"
