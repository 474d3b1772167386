# ipm clock pin budget

set corner $::env(BUDGET_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(BUDGET_DATABASE)
set parasitics $::env(BUDGET_SPEF)
set macro RM_IHPSG13_1P_512x64_c2_bm_bist
array set voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_voltages {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc fail {message} {
  puts "clock-budget: FAIL ($message)"
  exit 1
}

# load one corner
if {![info exists voltages($corner)]} {
  fail "unknown corner $corner"
}
foreach file [list $platform/lib/sg13g2_stdcell_$voltages($corner).lib \
                $platform/lib/${macro}_$macro_voltages($corner).lib $database $parasitics] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$voltages($corner).lib
read_liberty $platform/lib/${macro}_$macro_voltages($corner).lib
read_db $database
if {[catch {read_spef $parasitics} message]} {
  fail "$parasitics does not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(BUDGET_SDC)} message]} {
  fail "$::env(BUDGET_SDC) does not read: $message"
}
set_propagated_clock [all_clocks]
puts "clock-budget: corner $corner, $database with $parasitics"

# report the insertion delay of each clock
# Arrivals are taken at the clock pins of every register and SRAM, rising edge, late and early.
foreach clock {clk axil_clk} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late_arrival [get_property $pin arrival_max_rise]
    set early_arrival [get_property $pin arrival_min_rise]
    if {$late_arrival eq "" || $early_arrival eq ""} continue
    lappend late $late_arrival
    lappend early $early_arrival
  }
  if {[llength $late] == 0} {
    fail "no clock pin of $clock has an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set insertion($clock) $mean
  puts [format "clock-budget: %-8s insertion min %.3f max %.3f mean %.3f ns over %d clock pins" \
    $clock [lindex [lsort -real $early] 0] [lindex [lsort -real $late] end] $mean [llength $late]]
}
puts [format "clock-budget: axil_clk mean insertion minus clk mean insertion %.3f ns" \
  [expr {$insertion(axil_clk) - $insertion(clk)}]]

# find the worst slack between the clocks
proc worst {from to kind} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $kind path from $from to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "clock-budget: %-4s %-8s to %-8s slack %.3f ns at %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $from $to $slack $endpoint]
  return $slack
}
set setup_to_register [worst clk axil_clk max]
set hold_to_register [worst clk axil_clk min]
set setup_to_core [worst axil_clk clk max]
set hold_to_core [worst axil_clk clk min]

# derive the skew allowed at the pins
# axil_clk arriving later than clk at the pins by d gives paths into the register clock d more
# setup and d less hold slack, and paths into the core clock the reverse.
set late_limit [expr {min($hold_to_register, $setup_to_core)}]
set early_limit [expr {min($setup_to_register, $hold_to_core)}]
puts [format "clock-budget: axil_clk may arrive up to %.3f ns after and %.3f ns before clk at the pins" \
  $late_limit $early_limit]
if {$late_limit < 0 || $early_limit < 0} {
  fail "a crossing between the clocks misses timing at these pin arrivals"
}
puts "clock-budget: PASS"
