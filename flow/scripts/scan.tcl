# ipm scan chains

# tell a reset synchronizer's first stage
# Its reset pin comes straight from a port and its data input is tied high.
proc synchronizer_first_stage {inst} {
  set reset [[$inst findITerm RESET_B] getNet]
  set data [[$inst findITerm D] getNet]
  if {$reset eq "NULL" || $data eq "NULL" || ![llength [$reset getBTerms]]} {
    return 0
  }
  foreach iterm [$data getITerms] {
    if {[string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# order flops along a serpentine through horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# wire one chain from its scan input through its flops to its scan output
proc stitch_chain {index flops scan_enable} {
  set block [ord::get_db_block]

  # keep a synchronizer's first stage off the end
  set last [lindex $flops end]
  if {[synchronizer_first_stage $last]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getName]"]
      $output connect $previous
    }
  }

  # hand the last flop's output to the scan output port
  set port [$block findBTerm "scan_out\[$index\]"]
  $port disconnect
  $port connect $previous
  puts "Scan: chain $index has [llength $flops] flops"
}

# stitch every chain by location
# Chains never mix clocks, so the flops are split by clock first. Chains 0 to 6 share the clk
# flops and the last chain takes the axil_clk flops.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set chains $::env(SCAN_CHAINS)
  set register_chains $::env(SCAN_CHAINS_AXIL)
  set core_chains [expr {$chains - $register_chains}]

  set register_flops {}
  foreach cell [all_registers -clock [get_clocks axil_clk] -cells] {
    dict set register_flops [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core {}
  set register {}
  foreach inst [scan_flops] {
    # Spare flops keep their tied scan inputs, so that a later change can use one without
    # breaking a chain.
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
    if {[dict exists $register_flops [$inst getName]]} {
      lappend register $inst
    } else {
      lappend core $inst
    }
  }
  set band [expr {60 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

  set ordered [serpentine $core $band]
  set length [expr {int(ceil([llength $ordered] / double($core_chains)))}]
  for {set index 0} {$index < $core_chains} {incr index} {
    stitch_chain $index [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] $scan_enable
  }

  set ordered [serpentine $register $band]
  set length [expr {int(ceil([llength $ordered] / double($register_chains)))}]
  for {set index 0} {$index < $register_chains} {incr index} {
    stitch_chain [expr {$core_chains + $index}] \
      [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]] $scan_enable
  }
}
