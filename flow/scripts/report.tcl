# ipm back-end reports

# measure cells and the L-shaped core
# Fill cells are left out of the cell count and area, as sign-off leaves them out.
proc design_figures {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area_um2 0.0 macro_area_um2 0.0 fill_cells 0 antenna_cells 0 \
    buffers 0 delay_cells 0 clock_buffers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + $area}]
      continue
    }
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr figures fill_cells
      continue
    }
    if {[string match sg13g2_antenna* $name]} {
      dict incr figures antenna_cells
    }
    dict incr figures cells
    dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
    if {[string match sg13g2_dlygate* $name]} {
      dict incr figures delay_cells
    } elseif {[string match sg13g2_buf_* $name]} {
      dict incr figures buffers
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
        dict incr figures clock_buffers
      }
    }
  }
  set core [$block getCoreArea]
  lassign [core_notch] notch_x notch_y
  set core_area [expr {([$core dx] * double([$core dy]) - ([$core xMax] - $notch_x) * double([$core yMax] - $notch_y)) / $dbu / $dbu}]
  dict set figures utilization_pct [expr {100 * ([dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]) / $core_area}]
  return $figures
}

# find the flops that capture an SRAM's read data
# The read data may pass repair buffers on its way to the capture flops.
proc capture_flops {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "A" && [$inst findITerm X] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {$pin eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# measure how far each SRAM clock leads its capture flops
# Returns the least lead over the SRAMs and corners in ns, which must not be negative.
proc sram_clock_lead {} {
  sta::worst_slack -max
  set worst ""
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set pin [get_pins [$sram getName]/A_CLK]
    set macro [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set flops [capture_flops $sram]
    if {![llength $flops]} {
      puts "Error: [$sram getName] has no capture flops"
      exit 1
    }
    foreach flop $flops {
      set pin [get_pins [$flop getName]/CLK]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner arrival} $corners {
          set lead [expr {($arrival - [dict get $macro $clock $corner]) * 1e9}]
          if {$worst eq "" || $lead < $worst} {
            set worst $lead
          }
        }
      }
    }
  }
  return $worst
}

# count nets over the Liberty fanout limit
# Counted from the database, since the timer's own count crashes on global-route parasitics.
# Antenna diodes load no driver and are left out.
proc fanout_violations {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      incr loads -[llength [$net getBTerms]]
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

# collect slack per corner and the electrical checks
proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    foreach {side name} {max setup min hold} {
      dict set figures ${name}_wns_${corner}_ns [sta::worst_slack -$side -corner $corner]
      dict set figures ${name}_tns_${corner}_ns [sta::total_negative_slack -$side -corner $corner]
    }
  }
  dict set figures max_slew_violations [sta::max_slew_violation_count]
  dict set figures max_capacitance_violations [sta::max_capacitance_violation_count]
  dict set figures max_fanout_violations [fanout_violations 8]
  dict set figures sram_clock_lead_ns [sram_clock_lead]
  set slew 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  dict set figures clock_pin_slew_ps [expr {1000 * $slew}]
  return $figures
}

# write the stage report and the worst paths beside it
# Extra figures of the stage (overflow, router markers, antennas) come in as a dict.
proc stage_report {stage {extra {}}} {
  set folder $::env(FLOW_RESULTS)/reports
  file mkdir $folder
  set figures [dict merge [timing_figures] [design_figures] $extra]
  set report [open $folder/$stage.rpt w]
  puts $report "# $stage figures"
  dict for {key value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    puts $report [format "%-32s %s" $key $value]
    puts [format "Report: %-32s %s" $key $value]
  }
  close $report

  set paths $folder/${stage}_timing.rpt
  file delete $paths
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 5 -format end >> $paths
    report_checks -corner $corner -path_delay min -group_path_count 5 -format end >> $paths
  }
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $paths
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $paths
  report_check_types -max_slew -max_capacitance -violators -max_count 20 >> $paths
  return $figures
}

# stop a stage whose setup or hold slack is past its limit
proc check_slack {stage setup_limit hold_limit} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup < $setup_limit || $hold < $hold_limit} {
    puts [format "Error: %s slack is %.3f ns setup, %.3f ns hold, against %.3f and %.3f" \
      $stage $setup $hold $setup_limit $hold_limit]
    exit 1
  }
}

# restore the kit's via resistances
# The placement estimate sets cut layers to the platform's correlation values, which the database
# keeps. Extraction takes cut resistance from the database, so the technology LEF's figures
# go back before every extraction.
proc kit_via_resistance {} {
  set lef [open $::env(TECH_LEF)]
  set tech [ord::get_db_tech]
  set layer ""
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
      if {$layer ne "NULL" && [$layer getType] ne "CUT"} {
        set layer ""
      }
    } elseif {[regexp {^\s*END\s} $line]} {
      set layer ""
    } elseif {$layer ni {"" NULL} && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      $layer setResistance $ohms
      set layer ""
    }
  }
  close $lef
}

# extract the routed design for every corner
# The kit's rules are nominal, so the slow corner takes the capacitance 12% up and the fast
# corner 12% down. Each corner's SPEF is written to the folder given and read back.
proc extract_corners {folder} {
  file mkdir $folder
  kit_via_resistance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/nominal.spef
  set source [open $folder/nominal.spef]
  set text [read $source]
  close $source
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set spef $folder/$corner.spef
    set target [open $spef w]
    puts -nonewline $target [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $target
    read_spef -corner $corner $spef
  }
  file delete $folder/nominal.spef
}
