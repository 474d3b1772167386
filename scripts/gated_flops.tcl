# ipm gated flop count

sta::set_thread_count 4

proc fail {message} {
  puts "gated-flops: FAIL ($message)"
  exit 1
}

# read the netlist
set netlist [expr {[info exists ::env(GATED_NETLIST)] ? $::env(GATED_NETLIST) : "build/ipm/1_synth.v"}]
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
# The walk stops at a clock gate output, a port or any cell with more than one input.
proc clock_source {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "open"
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return "port"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return "open"
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      return "gate"
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return "logic"
    }
    set pin $inputs
  }
  return "logic"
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

# sort every flop by what drives its clock
# A spare flop whose output drives nothing is left out. It stays on the free clk so that a later
# change can use it, and holds no state of the design. Once a change uses it, it counts.
set counts [dict create gate 0 port 0 logic 0 open 0]
set ungated {}
set flops 0
set spares 0
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    continue
  }
  if {[string match $spare_prefix* [get_full_name $cell]]} {
    set loads 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [$pin net]
      if {$net ne "NULL"} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net]]
      }
    }
    if {!$loads} {
      incr spares
      continue
    }
  }
  incr flops
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin] != 1} {
    fail "[get_full_name $cell] has [llength $clock_pin] clock pins"
  }
  set source [clock_source $clock_pin]
  dict incr counts $source
  if {$source ne "gate"} {
    set name [get_full_name $cell]
    dict incr ungated [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  }
}
if {$flops == 0} {
  fail "$netlist has no flops"
}

# report by unit and the share
puts [format "gated-flops: %d flops, SRAM macros and %d unused spare flops left out" $flops $spares]
dict for {source count} $counts {
  puts [format "gated-flops:   clock from %-6s %6d" $source $count]
}
dict for {unit count} $ungated {
  puts [format "gated-flops:   ungated in %-24s %6d" $unit $count]
}
set gated [dict get $counts gate]
set share [expr {100.0 * $gated / $flops}]
puts [format "gated-flops: %d of %d flops behind sg13g2_slgcp_1 (%.1f%%, limit 90%%)" $gated $flops $share]
if {$share < 90.0} {
  fail [format "%.1f%% of flops behind sg13g2_slgcp_1, under 90%%" $share]
}
puts "gated-flops: PASS"
