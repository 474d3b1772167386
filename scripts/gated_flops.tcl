# ipm gated flop count

sta::set_thread_count 4

proc fail {message} {
  puts "gated-flops: FAIL ($message)"
  exit 1
}

# read the netlist
set netlist [expr {[info exists ::env(GATED_NETLIST)] ? $::env(GATED_NETLIST) : "build/ipm/1_synth.v"}]
set final [expr {[info exists ::env(OWN_STAGE)] && $::env(OWN_STAGE) eq "final"}]
if {![info exists ::env(PDK_ROOT)]} {
  fail "PDK_ROOT is not set"
}
if {![file readable $netlist] || [file size $netlist] == 0} {
  fail "$netlist is missing or empty"
}
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
puts "gated-flops: reading $netlist"
if {[catch {
  read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $views/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog $netlist
  link_design ipm
} message]} {
  fail "$netlist does not read: $message"
}

# follow a clock pin back through buffers and inverters
# The walk stops at a clock gate output, a port or any other cell, and gives its kind and name.
proc clock_source {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return {open {}}
    }
    set port [get_ports -quiet -of_objects $net]
    if {[llength $port]} {
      return [list port [get_full_name [lindex $port 0]]]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return [list open [get_full_name $net]]
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      return [list gate [get_full_name $cell]]
    }
    set library_cell [get_property $cell liberty_cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      return [list logic [get_full_name $cell]]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return {logic {}}
}

# name the cell that drives a pin, with its cell type
proc driver_of {pin} {
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {$net eq ""} {
    return {{} {no net}}
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    return [list {} "port [get_full_name [lindex [get_ports -of_objects $net] 0]]"]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return [list {} "[llength $driver] drivers on [get_full_name $net]"]
  }
  set cell [get_cells -of_objects $driver]
  return [list [get_property $cell ref_name] [get_full_name $driver]]
}

# read the spare prefix
set settings [file join [file dirname [info script]] .. flow config.mk]
if {![file readable $settings]} {
  fail "$settings is missing"
}
set source [open $settings]
set text [read $source]
close $source
if {![regexp -line {^export SPARE_PREFIX\s*=\s*(\S+)} $text -> spare_prefix]} {
  fail "no SPARE_PREFIX in $settings"
}

# read the named enable
# A change that turns the spare clock on drives the gate's enable from its own logic and names
# that net in SPARE_GATE_ENABLE. Left empty, the enable flop must hold the gate off.
set named_enable [expr {[info exists ::env(SPARE_GATE_ENABLE)] ? [string trim $::env(SPARE_GATE_ENABLE)] : ""}]

# sort every flop by what drives its clock
# A spare flop whose output drives nothing holds no state of the design, so it is left out of the
# share even though it sits behind the spare clock gate. Once a change uses it, it counts. The
# flop that holds the spare gate's enable low drives the gate, so it counts, and as ungated,
# because it runs on the free clk by design.
set counts [dict create gate 0 port 0 logic 0 open 0]
set ungated {}
set flops 0
set unused_spares 0
set spare_flops {}
set used_spares {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    continue
  }
  set name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "$name has [llength $clock_pin] clock pins"
  }
  set source [clock_source $clock_pin]
  if {[string match $spare_prefix* $name]} {
    dict set spare_flops $name $source
    set loads 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [$pin net]
      if {$net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net]]
      }
    }
    if {!$loads} {
      incr unused_spares
      continue
    }
    lappend used_spares $name
  }
  incr flops
  set kind [lindex $source 0]
  dict incr counts $kind
  if {$kind ne "gate"} {
    dict incr ungated [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  }
}
if {$flops == 0} {
  fail "$netlist has no flops"
}

# report by unit and the share
puts [format "gated-flops: %d flops counted, SRAM macros and %d unused spare flops left out" $flops $unused_spares]
dict for {kind count} $counts {
  puts [format "gated-flops:   clock from %-6s %6d" $kind $count]
}
dict for {unit count} $ungated {
  puts [format "gated-flops:   ungated in %-24s %6d" $unit $count]
}
set gated [dict get $counts gate]
set share [expr {100.0 * $gated / $flops}]
puts [format "gated-flops: %d of %d flops behind sg13g2_slgcp_1 (%.1f%%, limit 90%%)" $gated $flops $share]

# find the spare clock gate
# The spares are added at placement, so the synthesized netlist has none. Any netlist that holds
# a spare cell, and the final one always, must hold the whole gate.
set faults {}
set gate_name ${spare_prefix}clock_gate
set gate [get_cells -quiet $gate_name]
if {![llength [get_cells -quiet $spare_prefix*]] && !$final} {
  puts "gated-flops: no spare cells in $netlist, a netlist from before placement, so the spare clock gate is not checked"
} elseif {![llength $gate]} {
  lappend faults "no $gate_name in $netlist"
} elseif {[get_property $gate ref_name] ne "sg13g2_slgcp_1"} {
  lappend faults "$gate_name is [get_property $gate ref_name], not sg13g2_slgcp_1"
} else {
  puts "gated-flops: checking $gate_name and the [dict size $spare_flops] flops named $spare_prefix*"

  # check the gate's clock and test enable
  set root [clock_source [get_pins $gate_name/CLK]]
  if {$root ne {port clk}} {
    lappend faults "$gate_name takes its clock from [join $root], not from the free clk"
  }
  lassign [driver_of [get_pins $gate_name/SCE]] cell driver
  if {$cell ne "sg13g2_tielo"} {
    lappend faults "$gate_name/SCE is driven by [string trim "$cell $driver"], not by a tie-low cell"
  }

  # check the flop that holds the enable low
  # Its D, SCD and SCE must come from a tie-low cell and RESET_B from a tie-high cell. Moving D to
  # the high tie turns the spare clock on, so a netlist with that change fails here.
  lassign [driver_of [get_pins $gate_name/GATE]] cell driver
  if {$named_enable eq ""} {
    set enable_name [join [lrange [split $driver /] 0 end-1] /]
    if {$cell eq "" || ![dict exists $spare_flops $enable_name] || [lindex [split $driver /] end] ne "Q"} {
      lappend faults "$gate_name/GATE is driven by [string trim "$cell $driver"], not by the Q of a spare flop"
      set enable_name ""
    } else {
      if {[dict get $spare_flops $enable_name] ne {port clk}} {
        lappend faults "enable flop $enable_name takes its clock from [join [dict get $spare_flops $enable_name]], not from the free clk"
      }
      foreach {pin tie} {D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
        lassign [driver_of [get_pins -quiet $enable_name/$pin]] cell driver
        if {$cell ne $tie} {
          lappend faults "enable flop $enable_name/$pin is driven by [string trim "$cell $driver"], not by $tie"
        }
      }
      puts "gated-flops:   enable flop $enable_name drives $gate_name/GATE"
    }
  } else {
    # check the named enable instead
    # GATE must sit on that net, driven by a cell's output. A tie cell or the enable flop there
    # would hold the gate as before. The enable flop then drives nothing and stays on the free clk.
    set enable_name ${spare_prefix}clock_enable
    set gate_net [get_nets -quiet -of_objects [get_pins $gate_name/GATE]]
    set gate_net_name [expr {$gate_net eq "" ? "no net" : [get_full_name $gate_net]}]
    if {$gate_net_name ne $named_enable} {
      lappend faults "$gate_name/GATE is on $gate_net_name, not on the named enable $named_enable"
    }
    if {$cell eq ""} {
      lappend faults "$gate_name/GATE is driven by $driver, not by a cell"
    } elseif {[string match sg13g2_tie* $cell]} {
      lappend faults "$gate_name/GATE is driven by the tie cell $driver"
    } elseif {[join [lrange [split $driver /] 0 end-1] /] eq $enable_name} {
      lappend faults "$gate_name/GATE is still driven by the enable flop $driver"
    } else {
      puts "gated-flops:   named enable $gate_net_name from $driver ($cell) drives $gate_name/GATE"
    }
    if {[dict exists $spare_flops $enable_name] && [dict get $spare_flops $enable_name] ne {port clk}} {
      lappend faults "enable flop $enable_name takes its clock from [join [dict get $spare_flops $enable_name]], not from the free clk"
    }
  }

  # check that every other spare flop is clocked through the gate
  set behind 0
  dict for {name source} $spare_flops {
    if {$name eq $enable_name} continue
    if {$source ne [list gate $gate_name]} {
      lappend faults "spare flop $name takes its clock from [join $source], not through $gate_name"
    } else {
      incr behind
    }
  }
  puts "gated-flops:   $behind spare flops clocked through $gate_name"
  if {!$behind} {
    lappend faults "no spare flop is clocked through $gate_name"
  }

  # count the spare flops that the change put to use
  # The named enable opens the gate for them, so at least one must be counted behind it.
  if {$named_enable ne ""} {
    set in_use [lmap name $used_spares {
      expr {$name ne $enable_name && [dict get $spare_flops $name] eq [list gate $gate_name] ? $name : [continue]}
    }]
    if {[llength $in_use]} {
      puts "gated-flops:   spare flops in use behind $gate_name, counted above: [join $in_use {, }]"
    } else {
      lappend faults "no spare flop behind $gate_name drives anything, so nothing is counted behind the named enable"
    }
  }
}

# report the faults
if {$share < 90.0} {
  lappend faults [format "%.1f%% of flops behind sg13g2_slgcp_1, under 90%%" $share]
}
foreach fault $faults {
  puts "gated-flops:   $fault"
}
if {[llength $faults] == 1} {
  fail [lindex $faults 0]
} elseif {[llength $faults]} {
  fail "[lindex $faults 0], and [expr {[llength $faults] - 1}] more above"
}
puts "gated-flops: PASS"
