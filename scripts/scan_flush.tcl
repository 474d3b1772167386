# ipm scan chain trace

sta::set_thread_count 4

proc fail {message} {
  puts "scan-flush: FAIL ($message)"
  exit 1
}

# read the stitched netlist
set netlist $::env(SCAN_NETLIST)
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[catch {
  read_liberty $views/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $views/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog $netlist
  link_design ipm
} message]} {
  fail "$netlist does not read: $message"
}

# find the loads of a net, through buffers and inverters
# Returns {kind object inverted} for every scan data pin and output port reached.
proc chain_loads {net inverted} {
  set found {}
  set pending [list [list $net $inverted]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend found [list port $port $inverted]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin lib_pin_name] eq "SCD"} {
        lappend found [list pin $pin $inverted]
        continue
      }
      set library_cell [get_property $cell liberty_cell]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        lappend pending [list [get_nets -of_objects $output] \
          [expr {$inverted ^ [get_property $library_cell is_inverter]}]]
      }
    }
  }
  return $found
}

# name the clock port that a flop shifts on
# The walk goes back through buffers, inverters and clock gates.
proc clock_port {cell} {
  set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "none"
    }
    set port [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $port]} {
      return [get_full_name $port]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return "none"
    }
    set driver_cell [get_cells -of_objects $driver]
    if {[get_property $driver_cell ref_name] eq "sg13g2_slgcp_1"} {
      set pin [get_pins -of_objects $driver_cell -filter "lib_pin_name == CLK"]
    } else {
      set inputs [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        return "logic"
      }
      set pin $inputs
    }
  }
  return "logic"
}

# walk each chain from its scan input to its scan output
set chains 8
for {set index 0} {$index < $chains} {incr index} {
  set input [get_ports -quiet "scan_in\[$index\]"]
  set output [get_ports -quiet "scan_out\[$index\]"]
  if {$input eq "" || $output eq ""} {
    fail "the netlist has no scan_in\[$index\] or scan_out\[$index\]"
  }
  set net [get_nets -quiet "scan_in\[$index\]"]
  if {$net eq ""} {
    fail "scan_in\[$index\] is not connected, so the netlist is not stitched"
  }
  set inverted 0
  set flops 0
  set clocks {}
  set visited {}
  while 1 {
    set loads [chain_loads $net $inverted]
    set scan_pins [lmap load $loads {
      expr {[lindex $load 0] eq "pin" ? [lrange $load 1 2] : [continue]}
    }]
    set ends [lmap load $loads {
      expr {[lindex $load 0] eq "port" && [get_full_name [lindex $load 1]] eq "scan_out\[$index\]"
        ? [lrange $load 1 2] : [continue]}
    }]
    if {[llength $ends] && [llength $scan_pins] == 0} {
      set inverted [lindex $ends 0 1]
      break
    }
    if {[llength $scan_pins] != 1} {
      if {$flops == 0} {
        fail "scan_in\[$index\] reaches [llength $scan_pins] scan inputs, so the netlist is not stitched"
      }
      fail "chain $index branches or ends after $flops flops ([llength $scan_pins] scan inputs, [llength $ends] outputs)"
    }
    lassign [lindex $scan_pins 0] pin inverted
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $visited $name]} {
      fail "chain $index loops at $name"
    }
    dict set visited $name 1
    incr flops
    dict incr clocks [clock_port $cell]
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == Q"]]
    if {$net eq ""} {
      fail "chain $index stops at $name, whose Q is open"
    }
  }
  puts "CHAIN $index flops $flops inverted $inverted clocks [dict keys $clocks]"
}
