# trial metal-only change
# Inverts bit 0 of the AXI4-Lite read data with the spare inverter nearest its register. The
# change only exercises the metal-only stage and is not part of any release.

# find the register and the nearest spare inverter
set block [ord::get_db_block]
set register [$block findInst {u_regs.s_axil_rdata\[0\]$_DFF_PN0_}]
if {$register eq "NULL"} {
  puts "Error: the read data register is missing"
  exit 1
}
lassign [$register getLocation] register_x register_y
set nearest {}
set best 0
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_PREFIX)*_inverter [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest [$inst getName]
    set best $distance
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "ECO: %s lies %.1f um from the register" $nearest [expr {double($best) / $dbu}]]

# put the inverter in front of the register's data pin
set data [[$register findITerm D] getNet]
eco_connect $nearest A [$data getName]
eco_connect [$register getName] D eco_rdata0_inverted
eco_connect $nearest Y eco_rdata0_inverted
