# trial metal-only change
# Delays the projection's product valid bit by one cycle through the spare flop nearest its
# register, and turns the spare clock on by moving the D pin of its enable flop from the low tie
# to the high one. The change only exercises the metal-only stage and is not part of any release.
# Both registers are on clk, so the bit never crosses to axil_clk.

# find the register and the nearest free spare flop
set block [ord::get_db_block]
set register [$block findInst {u_projection.u_scale.product_valid$_DFF_PN0_}]
if {$register eq "NULL"} {
  puts "Error: the product valid register is missing"
  exit 1
}
lassign [$register getLocation] register_x register_y
set nearest {}
set best 0
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)*_flop_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest [$inst getName]
    set best $distance
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "ECO: %s lies %.1f um from the register" $nearest [expr {double($best) / $dbu}]]

# turn the spare clock on
eco_connect $::env(SPARE_PREFIX)clock_enable D $::env(SPARE_PREFIX)clock_high

# put the spare flop in front of the register's data pin
set data [[$register findITerm D] getNet]
eco_connect $nearest D [$data getName]
eco_connect $nearest Q eco_product_valid_delayed
eco_connect [$register getName] D eco_product_valid_delayed
