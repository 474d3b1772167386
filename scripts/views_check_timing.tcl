# Port timing of the block or its model

set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
suppress_msg 1062

# read the libraries and the design
foreach library $::env(VIEWS_LIBRARIES) {
  read_liberty $library
}
if {$side eq "block"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design ipm
  read_spef $::env(VIEWS_SPEF)
} else {
  set name ipm_$corner
  if {$::env(VIEWS_CONDITIONS) eq "ocv"} {
    set name ipm_${corner}_ocv
  }
  set model $::env(VIEWS_DIR)/$name.lib
  read_liberty -max $model
  read_liberty -min $::env(VIEWS_DIR)/${name}_min.lib

  # write a top that instantiates the model
  # Its ports come from the model's own buses and pins, less the supplies.
  set source [open $model]
  set text [read $source]
  close $source
  foreach {match type from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
    set range($type) "\[$from:$to\] "
  }
  set declarations {}
  set connections {}
  foreach {match name type direction} [regexp -all -inline {bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $text] {
    lappend declarations "  $direction $range($type)$name"
    lappend connections "    .$name\($name\)"
  }
  foreach {match name direction} [regexp -all -inline {pin\("(\w+)"\) \{\s*direction : (\w+);} $text] {
    if {$name in {VDD VSS}} continue
    lappend declarations "  $direction $name"
    lappend connections "    .$name\($name\)"
  }
  if {[llength $declarations] < 2} {
    puts "FAIL: $model gives no ports for the top"
    exit 1
  }
  set wrapper [open $::env(VIEWS_WRAPPER) w]
  puts $wrapper "module ipm_views_top (\n[join $declarations ,\n]\n);\n  ipm u_ipm (\n[join $connections ,\n]\n  );\nendmodule"
  close $wrapper
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ipm_views_top
}
puts "views-check: $side session at the $corner corner, [llength [get_ports *]] ports"

# port groups with their clocks and budgets
set groups {
  pixel_in clk input {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser} 3.5
  pixel_out clk output {s_axis_pix_tready} 3.5
  bev_out clk output {m_axis_bev_tdata[*] m_axis_bev_tvalid m_axis_bev_tlast m_axis_bev_tuser} 4.3
  bev_in clk input {m_axis_bev_tready} 4.3
  axil_in axil_clk input {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready} 7.8
  axil_out axil_clk output {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid} 7.8
  scan_in clk input {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} 3.5
  scan_out clk output {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 3.5
  scan_axil_in axil_clk input {scan_in[7]} 3.5
  scan_axil_out axil_clk output {scan_out[7]} 3.5
  reset_in clk input {rst_n} 3.5
  axil_reset_in axil_clk input {axil_rst_n} 3.5
}

# constrain the block as sign-off does
if {$side eq "block"} {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(VIEWS_SDC)} message]
  set report [sta::redirect_string_end]
  if {$failed || [regexp -line -nocase {^\[?(warning|error).*$} $report line]} {
    puts "FAIL: $::env(VIEWS_SDC) does not read cleanly: [expr {$failed ? $message : $line}]"
    exit 1
  }
  set_propagated_clock [all_clocks]

  # time the block from its pins
  # A source latency on a clock is the chip's own timing, which the models leave out.
  unset_clock_latency -source [all_clocks]
}

# find the clock arrival at the reference registers
proc reference_arrivals {} {
  foreach clock {clk axil_clk} {
    set found [array names ::clock_arrival::chosen $clock,*]
    if {[llength $found] != 1} {
      puts "FAIL: $::env(VIEWS_SDC) gives no reference register for $clock"
      exit 1
    }
    set pin $::clock_arrival::chosen([lindex $found 0])
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts [format "REFERENCE %s %s %s %.4f %.4f %s" $::corner $::condition $clock $early $late [get_full_name $pin]]
  }
}

# constrain the model with the same budgets
# The model's data arcs start at the inputs of the port drivers, so its data pins get ideal
# edges and no driving cell. Its clock arcs start at the clock pins, which the chip's last
# clock buffer drives, so the constraints' driver stands in for that buffer there.
# The model times from its clock pin, so each budget is moved by the clock arrival at the block's
# reference register, late for setup and early for hold, as OpenSTA takes a reference pin.
proc constrain_model {} {
  foreach {clock early late} [dict get $::env(VIEWS_REFERENCE) $::condition] {
    set arrival($clock,min) $early
    set arrival($clock,max) $late
  }
  foreach {group clock direction names budget} $::groups {
    set ports [get_ports $names]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $arrival($clock,max)}] $ports
      set_input_delay -clock $clock -min $arrival($clock,min) $ports
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $arrival($clock,max)}] $ports
      set_output_delay -clock $clock -min [expr {-$arrival($clock,min)}] $ports
    }
  }
}
if {$side eq "model"} {
  create_clock -name clk -period 8.6956 [get_ports clk]
  set_clock_uncertainty -setup 0.2609 [get_clocks clk]
  set_clock_uncertainty -hold 0.05 [get_clocks clk]
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
  set_clock_uncertainty -setup 0.5218 [get_clocks axil_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk axil_clk}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_load 0.010 [all_outputs]
  set_max_delay 8.6956 -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  set_max_delay 17.3912 -ignore_clock_latency -from [get_ports axil_rst_n]
  set_false_path -hold -from [get_ports axil_rst_n]
}

# report the worst slack of each group
proc report_groups {} {
  foreach {group clock direction names budget} $::groups {
    set ports [get_ports $names]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      }
      set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
      set worst [expr {[llength $slacks] ? [format %.4f [tcl::mathfunc::min {*}$slacks]] : "none"}]
      puts "SLACK $::corner $::condition $::side $group $delay $worst"
    }
  }
}

# time the ports with the on-chip variation of the constraints, then without it
# A model session times one condition, with the model written for it. The derate also
# reaches the model's clock-to-output and clock tree arcs, as it would in a chip.
foreach condition $::env(VIEWS_CONDITIONS) {
  if {$condition eq "nominal"} {
    unset_timing_derate
  }
  if {$side eq "block"} {
    reference_arrivals
  } else {
    constrain_model
  }
  report_groups
}

# measure the clock insertion delay
# Every edge-triggered register and SRAM clock pin counts for the least and greatest arrival.
# The mean is taken over the registers alone, as the port budgets count it.
if {$side eq "block"} {
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
  set sram_clocks [get_pins -of_objects $srams -filter "name == A_CLK"]
  foreach clock {clk axil_clk} {
    set registers [all_registers -clock $clock -edge_triggered -clock_pins]
    set sinks $registers
    if {$clock eq "clk"} {
      set sinks [concat $registers $sram_clocks]
    }
    set arrivals {}
    set register_arrivals {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        puts "FAIL: no clock arrival at [get_full_name $pin]"
        exit 1
      }
      lappend arrivals $arrival
      if {$pin in $registers} {
        lappend register_arrivals $arrival
      }
    }
    puts [format "INSERTION %s %s %d %d %.4f %.4f %.4f" $corner $clock [llength $registers] \
      [expr {[llength $sinks] - [llength $registers]}] [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]]
  }
}
