# ipm floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] checks.tcl]
load_design $::env(FLOW_NETLIST)
read_checked_sdc $::env(SDC_FILE)
check_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# drop synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# swap in scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs first.
scan_replace
hold_scan_flops
puts "Scan: [llength [scan_flops]] flops replaced"

# measure the floorplan netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "Netlist: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cell_count $cell_area $macro_area]

# size the die
# The L-shaped core is the die inset by the margins less the notch, whose inner edges are inset
# by the same margins, so with W = aspect * H its area is
#   (W - 2 mx)(H - 2 my) - wn hn W H.
# Solving that for the target utilization gives H, which is then rounded so that both arms
# hold whole rows and every vertical edge falls on the site grid. The margins are whole sites
# and whole rows, which also keeps the core on the 0.42 um track grid.
set row_height 3.78
set site_width 0.48
set margin_x 10.08
set margin_y 11.34
set aspect $::env(DIE_ASPECT)
set notch_width $::env(NOTCH_WIDTH)
set notch_height $::env(NOTCH_HEIGHT)
set core_target [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set a [expr {$aspect - $notch_width * $notch_height * $aspect}]
set b [expr {-(2 * $margin_x + 2 * $margin_y * $aspect)}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set half_rows [expr {round($height / 2 / $row_height)}]

# hold the released outline
# The chip places the block by its released LEF, so DIE_HALF_ROWS fixes the outline that the
# target gave for the frozen RTL, and the utilization follows the netlist instead.
if {$::env(DIE_HALF_ROWS) > 0} {
  puts [format "Die: the target gives %d row pairs, the outline holds %d" $half_rows $::env(DIE_HALF_ROWS)]
  set half_rows $::env(DIE_HALF_ROWS)
}
set height [expr {2 * $half_rows * $row_height}]
set width_step 2.4
set width [expr {$width_step * round($aspect * $height / $width_step)}]
set notch_x [expr {$width * (1 - $notch_width)}]
set notch_y [expr {$height * (1 - $notch_height)}]
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
set core_l_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Die: %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.2f%%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $core_l_area \
  [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# create the L outline
# The polygon die is used unless RECTANGLE_DIE is set, in which case the bounding rectangle
# gets the notch blocked on every layer.
set die_polygon [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_polygon [list $core_left $core_bottom $core_right $core_bottom \
  $core_right [expr {$notch_y - $margin_y}] [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
  [expr {$notch_x - $margin_x}] $core_top $core_left $core_top]
set rectangle_die $::env(RECTANGLE_DIE)
if {$rectangle_die} {
  initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
} else {
  initialize_floorplan -site CoreSite -die_area $die_polygon -core_area $core_polygon
}

# align tracks with the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source [file join [file dirname [info script]] route_setup.tcl]

# find the SRAMs
proc find_banks {group} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "u_${group}_bank\\D*(\\d+)" [$inst getName] -> index]} {
      lappend found [list $index [$inst getName]]
    }
  }
  if {[llength $found] != 4} {
    puts "Error: expected four u_${group}_bank macros, found [llength $found]"
    exit 1
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set level0 [find_banks l0]
set shared [find_banks mip]
set sram_master [[[$block findInst [lindex $level0 0]] getMaster] getName]
set sram_width [expr {[[[$block findInst [lindex $level0 0]] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[$block findInst [lindex $level0 0]] getMaster] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)

proc snap_down {value origin step} {
  return [expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}]
}
proc snap_up {value origin step} {
  return [expr {$origin + $step * ceil(($value - $origin) / $step - 1e-6)}]
}

# place the level 0 strip
# Two facing pairs sit at the north end of the west edge, R0 above MX, so that the pins of each
# pair meet in a channel that opens east. The two pairs stand back to back, and the SRAMs' N-wells
# reach their outlines there, so the gap between them must exceed the kit's 1.8 um P-well width
# between N-wells of different nets (NW.b1).
set level0_x $core_left
set back_gap $::env(MACRO_BACK_GAP)
set y_bank0 [snap_down [expr {$core_top - $sram_height}] $core_bottom $row_height]
set y_bank1 [snap_down [expr {$y_bank0 - $channel - $sram_height}] $core_bottom $row_height]
set y_bank2 [snap_down [expr {$y_bank1 - $back_gap - $sram_height}] $core_bottom $row_height]
set y_bank3 [snap_down [expr {$y_bank2 - $channel - $sram_height}] $core_bottom $row_height]
foreach name $level0 y [list $y_bank0 $y_bank1 $y_bank2 $y_bank3] orient {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $level0_x $y] -orientation $orient -exact
}

# place the shared strip
# Two columns of facing pairs sit at the east end of the south edge. The west column's channel
# opens west and the east column's into the gap between the columns.
set east_x [snap_down [expr {$core_right - $sram_width}] $core_left $site_width]
set west_x [snap_down [expr {$east_x - $gap - $sram_width}] $core_left $site_width]
set y_lower $core_bottom
set y_upper [snap_up [expr {$y_lower + $sram_height + $channel}] $core_bottom $row_height]
foreach name $shared x [list $west_x $west_x $east_x $east_x] y [list $y_upper $y_lower $y_upper $y_lower] \
  orient {R0 MX R0 MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
check_macros $level0 $shared

# cut rows around the macros
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# block the notch
if {$rectangle_die} {
  block_notch $notch_x $notch_y [expr {$notch_x - $margin_x}]
}

# keep logic out of the channel mouths
# The read buses leave each pair through its channel mouth, and the shared strip's east pair
# through the gap, so placement must leave these free for wires.
set mouth 40
set level0_edge [expr {$level0_x + $sram_width}]
foreach upper [list $y_bank0 $y_bank2] lower [list $y_bank1 $y_bank3] {
  create_blockage -soft -region [list [expr {$level0_edge - $mouth / 2}] [expr {$lower + $sram_height}] \
    [expr {$level0_edge + $mouth}] $upper]
}
create_blockage -soft -region [list [expr {$west_x - $mouth}] [expr {$y_lower + $sram_height}] \
  [expr {$west_x + $mouth / 2}] $y_upper]
create_blockage -soft -region [list [expr {$west_x + $sram_width}] $core_bottom $east_x [expr {$y_upper + $sram_height}]]

# place the pins
# Each interface is spread evenly along its own stretch of edge, on the track grid.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
    if {![llength $matched]} {
      puts "Error: no port matches $pattern"
      exit 1
    }
    lappend names {*}$matched
  }
  return $names
}
proc place_ports {names edge start end} {
  lassign $edge side fixed inward
  set count [llength $names]
  set step [expr {($end - $start) / double(max($count, 1))}]
  set depth [expr {$fixed + 0.5 * $inward}]
  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$side eq "vertical"} {
      set along [expr {0.42 * round($along / 0.42)}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $depth $along] -pin_size {1.0 0.4}
    } else {
      set along [expr {0.48 * round($along / 0.48) + 0.24}]
      place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $along $depth] -pin_size {0.4 1.0}
    }
    incr index
  }
}
set west_edge {vertical 0 1}
set south_edge {horizontal 0 1}
set notch_edge [list vertical $notch_x -1]

# BEV stream on the west edge, below the level 0 strip
set bev [port_names {m_axis_bev_tdata* m_axis_bev_tvalid m_axis_bev_tlast m_axis_bev_tuser m_axis_bev_tready}]
place_ports $bev $west_edge [expr {$y_bank3 - 260}] [expr {$y_bank3 - 40}]

# AXI4-Lite, its clock and reset, and the test ports on the south edge, west of the shared strip
set south [port_names {axil_clk axil_rst_n s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r* scan_en test_mode scan_in* scan_out*}]
place_ports $south $south_edge [expr {$west_x - 700}] [expr {$west_x - 60}]

# core clock and reset beside the inner corner, pixel stream above them on the notch edge
place_ports [port_names {clk rst_n}] $notch_edge [expr {$notch_y + 6}] [expr {$notch_y + 16}]
set pixel [port_names {s_axis_pix_*}]
place_ports $pixel $notch_edge [expr {$notch_y + 30}] [expr {$notch_y + 150}]
check_pins

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# build the grid
# Metal1 rails and horizontal Metal5 straps both tie into vertical TopMetal1 straps, which are
# the block's supply pins. TopMetal2 is left to the chip. The Metal5 straps stay under 1.4 um,
# where the kit asks for two cuts, because wider ones cut off every rail stack beside them, and
# they run midway between two rails.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# cross the SRAM supply pins
# The SRAM's VDD!, VDDARRAY! and VSS! pins run upright on Metal4, and its periphery VDD! pins
# reach only 39 um in from the pin edge, so the Metal5 pitch stays under that.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
check_supplies
check_constraints

write_db $::env(FLOW_RESULTS)/2_floorplan.odb
