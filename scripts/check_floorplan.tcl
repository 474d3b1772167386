# Floorplan and scan check

# pick the database
set root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$root/build/ipm/3_place.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set faults 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::faults
}
proc pass {message} {
  puts "ok: $message"
}

# read the flow settings
set settings [open $root/flow/config.mk]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^export (\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    set setting($name) [string trim $value]
  }
}
close $settings

# hold the settings to the specification
foreach {name expected} {
  CORE_UTILIZATION 52 DIE_ASPECT 1.5 NOTCH_WIDTH 0.4 NOTCH_HEIGHT 0.5
  MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 SUPPLY_PIN_LAYER TopMetal1
  SCAN_CHAINS 8 SCAN_CHAINS_AXIL 1
} {
  if {![info exists setting($name)] || $setting($name) ne $expected} {
    fail "setting $name is [expr {[info exists setting($name)] ? $setting($name) : {missing}}], not $expected"
  }
}
if {![info exists setting(MACRO_CHANNEL)] || $setting(MACRO_CHANNEL) < 100} {
  fail "setting MACRO_CHANNEL is under 100 um"
}
if {![info exists setting(MACRO_GAP)] || $setting(MACRO_GAP) < 120} {
  fail "setting MACRO_GAP is under 120 um"
}
if {![info exists setting(MACRO_ORIENTATIONS)] || [llength [lmap o $setting(MACRO_ORIENTATIONS) {expr {$o in {R0 MX} ? [continue] : $o}}]]} {
  fail "setting MACRO_ORIENTATIONS allows more than R0 and MX"
}
pass "flow settings"

# read the database
puts "Floorplan: reading $database"
if {![file exists $database]} {
  fail "$database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# tell a floorplan from a placed design
# The floorplan places the macros alone, and the spares are added with the logic at placement.
if {$stage ne "final"} {
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr placed
    }
  }
  if {!$placed} {
    set stage floorplan
  }
}
puts "Floorplan: checking the $stage stage"

# find the outline and the notch
# A polygon die gives the notch by its inner corner. A rectangular die must carry a hard
# placement blockage over its northeast corner instead.
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set corner {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vector size]} {incr i} {
  set point [$vector get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set corner [list [$point getX] [$point getY]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {$corner eq "" && ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set corner [list [$box xMin] [$box yMin]]
  }
}
if {$corner eq ""} {
  fail "the outline has no notch"
  exit 1
}
lassign $corner notch_x notch_y
set aspect [expr {double($width) / $height}]
set notch_width [expr {double([$die xMax] - $notch_x) / $width}]
set notch_height [expr {double([$die yMax] - $notch_y) / $height}]
puts [format "Floorplan: die %.2f x %.2f um, aspect %.3f, notch %.3f of the width by %.3f of the height" \
  [um $width] [um $height] $aspect $notch_width $notch_height]
if {abs($aspect - 1.5) > 0.015} {
  fail "aspect ratio $aspect is not 1.5"
}
if {abs($notch_width - 0.4) > 0.01 || abs($notch_height - 0.5) > 0.01} {
  fail "the notch is not 40% of the width by half the height"
}

# keep the notch empty
# No row, cell, pin, grid shape or wire may reach into it.
proc in_notch {box} {
  return [expr {[$box xMax] > $::notch_x && [$box yMax] > $::notch_y}]
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] reaches into the notch"
  }
}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} {
    fail "instance [$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_notch $shape]} {
        fail "[$net getName] grid shape on [[$shape getTechLayer] getName] reaches into the notch"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_notch $box]} {
        fail "pin [$bterm getName] lies in the notch"
      }
    }
  }
}
pass "notch keep-out checked"

# measure utilization
# Cells and macros are held against the L-shaped core, which is the die inset by its margins
# less the notch inset by the same margins. Placement adds buffers, so up to 6 points above the
# target pass. The clock tree, hold repair and antenna diodes add up to a fifth of the target
# again, so the final layout may reach 1.2 times the target.
set core [$block getCoreArea]
set core_notch_x [expr {$notch_x - ([$die xMax] - [$core xMax])}]
set core_notch_y [expr {$notch_y - ([$die yMax] - [$core yMax])}]
set core_area [expr {[$core dx] * double([$core dy]) - ([$core xMax] - $core_notch_x) * double([$core yMax] - $core_notch_y)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $cell_area / $core_area}]
puts [format "Floorplan: utilization %.2f%% of the L-shaped core" $utilization]
set ceiling [expr {$stage eq "final" ? 1.2 * $setting(CORE_UTILIZATION) : $setting(CORE_UTILIZATION) + 6}]
if {$utilization < $setting(CORE_UTILIZATION) - 0.5 || $utilization > $ceiling} {
  fail "utilization lies outside $setting(CORE_UTILIZATION)% to [format %.1f $ceiling]%"
}

# check pin sides
# The BEV stream leaves the west edge, the register, clock and test ports the south edge, and
# the pixel stream, clk and rst_n the notch edges, clk and rst_n within 50 um of the inner corner.
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [[$::block getDieArea] xMin]} {
    return west
  }
  if {[$box yMin] == [[$::block getDieArea] yMin]} {
    return south
  }
  if {([$box xMax] == $::notch_x && [$box yMin] >= $::notch_y) || ([$box yMax] == $::notch_y && [$box xMin] >= $::notch_x)} {
    return notch
  }
  return other
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set side [pin_side $bterm]
  switch -glob $name {
    m_axis_bev_* { set expected west }
    s_axis_pix_* - clk - rst_n { set expected notch }
    default { set expected south }
  }
  if {$side ne $expected} {
    fail "pin $name is on the $side side, not $expected"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "pin $name is on $layer"
  }
  if {$name in {clk rst_n}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {abs([$box xMax] - $notch_x) + abs([$box yMin] - $notch_y) > 50 * $dbu} {
      fail "pin $name lies over 50 um from the inner corner"
    }
  }
}
pass "pin sides checked"

# check supply pins and the grid
# Supplies have block pins on TopMetal1 alone and nothing on TopMetal2.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    fail "$name has no block pin"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $setting(SUPPLY_PIN_LAYER)} {
          fail "$name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        fail "$name has a grid shape on TopMetal2"
        break
      }
    }
  }
}

# check signal routing layers
# The database must route signals on Metal2 to Metal5, and no wire may run on another layer.
# A segment is two points on one layer, so vias down to a Metal1 pin pass. No point of a
# signal wire may lie in the notch either.
set layers [[ord::get_db_tech] getLayers]
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
set routing_names [lmap layer $layers {
  expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest ? [$layer getName] : [continue]}
}]
if {$routing_names ne {Metal2 Metal3 Metal4 Metal5}} {
  fail "signal routing layers are $routing_names"
}
set highest_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set points 0
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 2 - 3 { set points 0 }
      1 - 6 - 7 { set points 1 }
      4 - 5 {
        incr points
        lassign [$decoder getPoint] x y
        if {$x > $notch_x && $y > $notch_y} {
          fail "signal net [$net getName] is routed into the notch"
          break
        }
      }
    }
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    if {[$layer getRoutingLevel] > $highest_level || ($points >= 2 && [$layer getName] ni {Metal2 Metal3 Metal4 Metal5})} {
      fail "signal net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
pass "supply pins and routing layers checked"

# check the macros
# Every SRAM is R0 or MX, and each facing pair keeps a channel of at least 100 um.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is [$inst getOrient]"
    }
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, not eight"
}
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} continue
  set box [$upper getBBox]
  foreach lower $macros {
    set other [$lower getBBox]
    if {[$lower getOrient] eq "MX" && [$other xMin] == [$box xMin] && [$other yMax] <= [$box yMin] &&
        [$box yMin] - [$other yMax] < 150 * $dbu} {
      set channel [um [expr {[$box yMin] - [$other yMax]}]]
      if {$channel < 100} {
        fail "channel under [$upper getName] is $channel um"
      }
      dict set pairs [$upper getName] $channel
    }
  }
}
if {[dict size $pairs] != 4} {
  fail "[dict size $pairs] facing pairs, not four"
}

# keep back-to-back SRAMs apart
# Their N-wells reach the outline, and the kit asks for 1.8 um of P-well between N-wells of
# different nets (NW.b1).
foreach upper $macros {
  set box [$upper getBBox]
  foreach lower $macros {
    set other [$lower getBBox]
    if {$upper eq $lower || [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax] ||
        [$other yMax] > [$box yMin]} continue
    set gap [um [expr {[$box yMin] - [$other yMax]}]]
    if {$gap < 1.8} {
      fail "[$lower getName] lies $gap um below [$upper getName], under the 1.8 um of NW.b1"
    }
  }
}
pass "macro orientations, channels and gaps checked"

# find the port behind a net, through buffers and clock gates
# The routed clock trees carry chains of delay buffers from the clock tree and ECO stages, so the
# walk allows far more steps than a placed tree needs.
proc source_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# find what a chain net feeds, through the buffers and hold delay cells that repair inserted
proc chain_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $loads $ports]
}

# trace the scan chains
# Each chain runs from scan_in[i] through scan flops to scan_out[i] on one clock, chains 0 to 6
# on clk and chain 7 on axil_clk, and never ends on a synchronizer's first stage. Spare flops
# stay off the chains, so they are held apart and checked below.
if {![info exists setting(SPARE_PREFIX)]} {
  fail "setting SPARE_PREFIX is missing"
  set setting(SPARE_PREFIX) spare_
}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[string match $setting(SPARE_PREFIX)* [$inst getName]]} {
      lappend spare_flops $inst
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }
}
set stitched 0
for {set index 0} {$index < $setting(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set expected [expr {$index < $setting(SCAN_CHAINS) - $setting(SCAN_CHAINS_AXIL) ? "clk" : "axil_clk"}]
  set length 0
  set last ""
  while {1} {
    lassign [chain_loads $net] loads ports
    if {[llength $loads] > 1} {
      fail "chain $index forks after [expr {$last eq {} ? {its input} : [$last getName]}]"
    }
    set next [lindex $loads 0]
    if {$next eq ""} break
    if {![dict exists $scan_flops [$next getName]]} {
      fail "chain $index reaches the spare flop [$next getName]"
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $index loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    set root [source_port [[$next findITerm CLK] getNet]]
    if {$root ne $expected} {
      fail "chain $index reaches [$next getName] on $root"
    }
    if {[source_port [[$next findITerm SCE] getNet]] ne "scan_en"} {
      fail "[$next getName] does not take scan_en"
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$length} {
    if {$stage eq "final"} {
      fail "chain $index reaches no scan flop from scan_in\[$index\]"
    }
    continue
  }
  incr stitched
  if {"scan_out\[$index\]" ni $ports} {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  set reset [[$last findITerm RESET_B] getNet]
  if {[llength [$reset getBTerms]] && [string match *tiehi* [lmap i [[[$last findITerm D] getNet] getITerms] {[[$i getInst] getMaster] getName}]]} {
    fail "chain $index ends on a synchronizer's first stage [$last getName]"
  }
  puts "Floorplan: chain $index has $length flops on $expected"
}

# keep the spare flops out of shift
# Their scan enable and scan data must still come from tie cells.
foreach inst $spare_flops {
  foreach pin {SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
      fail "spare flop [$inst getName] takes $pin from [expr {$net eq {NULL} ? {no net} : [$net getName]}], not from a tie cell"
    }
  }
}
puts "Floorplan: [llength $spare_flops] spare flops off the chains"

# follow a clock pin back through clock buffers and inverters
# The walk gives the kind and name of where it stops: a port, a clock gate or any other cell.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {open {}}
    }
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list open [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [list gate [$inst getName]]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [list logic [$inst getName]]
    }
    set iterm [$inst findITerm A]
  }
  return {logic {}}
}

# name the cell type that drives a pin
proc driver_master {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "no net"
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return "no driver on [[$iterm getNet] getName]"
  }
  return [[[$driver getInst] getMaster] getName]
}

# check the spare clock gate
# The spare flops take clk through one sg13g2_slgcp_1 on the free clock, whose enable comes from
# the Q of a flop with D, SCD and SCE tied low. That flop's D is what a metal-only change moves to
# the high tie to turn the spare clock on, so a release layout with it moved fails here.
# A change that drives the enable from its own logic names that net in SPARE_GATE_ENABLE, and the
# gate is then held to the named net instead of the enable flop.
set named_enable [expr {[info exists ::env(SPARE_GATE_ENABLE)] ? [string trim $::env(SPARE_GATE_ENABLE)] : ""}]
set gate_name $setting(SPARE_PREFIX)clock_gate
set gate [$block findInst $gate_name]
if {$stage eq "floorplan"} {
  puts "Floorplan: spare clock gate not checked, the spares are added at placement"
} elseif {$gate eq "NULL"} {
  fail "no $gate_name clocks the spare flops"
} elseif {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
  fail "$gate_name is [[$gate getMaster] getName], not sg13g2_slgcp_1"
} else {
  set earlier_faults $faults
  set root [clock_root [$gate findITerm CLK]]
  if {$root ne {port clk}} {
    fail "$gate_name takes its clock from [join $root], not from the free clk"
  }
  if {[driver_master $gate SCE] ne "sg13g2_tielo"} {
    fail "$gate_name/SCE is driven by [driver_master $gate SCE], not by sg13g2_tielo"
  }

  # check the enable flop
  set enable ""
  set enable_net [[$gate findITerm GATE] getNet]
  set driver [expr {$enable_net eq "NULL" ? "NULL" : [$enable_net getFirstOutput]}]
  if {$named_enable ne ""} {
    # check the named enable instead
    # GATE must sit on that net, driven by a cell's output that is neither a tie cell nor the
    # enable flop. The enable flop then drives nothing and stays on the free clk.
    set enable [$block findInst $setting(SPARE_PREFIX)clock_enable]
    if {$enable eq "NULL"} {
      set enable ""
    } else {
      set root [clock_root [$enable findITerm CLK]]
      if {$root ne {port clk}} {
        fail "enable flop [$enable getName] takes its clock from [join $root], not from the free clk"
      }
    }
    if {$enable_net eq "NULL" || [$enable_net getName] ne $named_enable} {
      fail "$gate_name/GATE is on [expr {$enable_net eq {NULL} ? {no net} : [$enable_net getName]}], not on the named enable $named_enable"
    }
    if {$driver eq "NULL"} {
      fail "$gate_name/GATE is driven by no cell"
    } elseif {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      fail "$gate_name/GATE is driven by the tie cell [[$driver getInst] getName]"
    } elseif {[$driver getInst] eq $enable} {
      fail "$gate_name/GATE is still driven by the enable flop [$enable getName]"
    } else {
      set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      puts "Floorplan: $gate_name/GATE on $named_enable, driven by $driver_name ([[[$driver getInst] getMaster] getName])"
    }
  } elseif {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || [lsearch -exact $spare_flops [$driver getInst]] < 0} {
    fail "$gate_name/GATE is not driven by the Q of a spare flop"
  } else {
    set enable [$driver getInst]
    set root [clock_root [$enable findITerm CLK]]
    if {$root ne {port clk}} {
      fail "enable flop [$enable getName] takes its clock from [join $root], not from the free clk"
    }
    foreach {pin tie} {D sg13g2_tielo SCD sg13g2_tielo SCE sg13g2_tielo RESET_B sg13g2_tiehi} {
      if {[driver_master $enable $pin] ne $tie} {
        fail "enable flop [$enable getName]/$pin is driven by [driver_master $enable $pin], not by $tie"
      }
    }
  }

  # walk the spare subtree
  # Below the gate only clock buffers, inverters and the CLK pins of spare flops may hang.
  set buffers 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  if {[lindex $nets 0] eq "NULL"} {
    fail "$gate_name/GCLK drives nothing"
    set nets {}
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      fail "the spare clock reaches the pin [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        incr buffers
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] ne "CLK" || [lsearch -exact $spare_flops $inst] < 0 || $inst eq $enable} {
        fail "the spare clock reaches [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  # check every other spare flop's clock
  set behind 0
  foreach inst $spare_flops {
    if {$inst eq $enable} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne [list gate $gate_name]} {
      fail "spare flop [$inst getName] takes its clock from [join $root], not through $gate_name"
    } else {
      incr behind
    }
  }
  if {!$behind} {
    fail "no spare flop is clocked through $gate_name"
  }

  # find the spare flops in use behind the gate
  # The named enable opens the gate for the flops that the change put to use, so there must be one.
  if {$named_enable ne ""} {
    set in_use {}
    foreach inst $spare_flops {
      set output [[$inst findITerm Q] getNet]
      if {$inst eq $enable || $output eq "NULL" || [clock_root [$inst findITerm CLK]] ne [list gate $gate_name]} continue
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads} {
        lappend in_use [$inst getName]
      }
    }
    if {[llength $in_use]} {
      puts "Floorplan: spare flops in use behind $gate_name: [join $in_use {, }]"
    } else {
      fail "no spare flop behind $gate_name drives anything, though $named_enable opens it"
    }
  }
  if {$named_enable ne ""} {
    set enable_name [expr {$enable_net eq "NULL" ? "no net" : [$enable_net getName]}]
  } else {
    set enable_name [expr {$enable eq "" ? "no flop" : [$enable getName]}]
  }
  puts "Floorplan: $behind spare flops clocked through $gate_name and $buffers buffers, enabled by $enable_name"
  if {$faults == $earlier_faults} {
    pass "spare clock gate checked"
  }
}

if {$stitched} {
  if {$stitched != $setting(SCAN_CHAINS)} {
    fail "$stitched chains, not $setting(SCAN_CHAINS)"
  }
  set loose [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
  if {$loose} {
    fail "$loose scan flops are on no chain"
  }
  pass "scan chains checked"
} elseif {$stage eq "final"} {
  fail "the final layout has no stitched chain"
} else {
  puts "Floorplan: no chains stitched yet"
}

if {$faults} {
  puts "FAIL: $faults faults"
  exit 1
}
puts "PASS: floorplan and scan"
