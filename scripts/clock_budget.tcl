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
proc worst {from to kind label} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $kind path from $from to $to"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "clock-budget: %-4s %-8s to %-8s slack %.3f ns %s, at %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $from $to $slack $label $endpoint]
  return $slack
}
set crossings {{clk axil_clk max} {clk axil_clk min} {axil_clk clk max} {axil_clk clk min}}
foreach crossing $crossings {
  set windowed($crossing) [worst {*}$crossing "across the window"]
}

# time the crossings at aligned pins
# The constraints state the window as uncertainty between the two clocks. Without it, the slack of
# each crossing is the skew that it can absorb, and it must exceed the windowed slack by exactly
# the window, or the constraints do not state it.
set required $::env(BUDGET_WINDOW)
unset_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup -hold
unset_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup -hold
foreach crossing $crossings {
  set aligned($crossing) [worst {*}$crossing "at aligned pins"]
  if {abs($aligned($crossing) - $windowed($crossing) - $required) > 0.002} {
    fail "the constraints do not put a window of $required ns on [join [lrange $crossing 0 1] { to }]"
  }
}
lassign [lmap crossing $crossings {set aligned($crossing)}] \
  setup_to_register hold_to_register setup_to_core hold_to_core

# derive the skew allowed at the pins
# axil_clk arriving later than clk at the pins by d gives paths into the register clock d more
# setup and d less hold slack, and paths into the core clock the reverse.
set late_limit [expr {min($hold_to_register, $setup_to_core)}]
set early_limit [expr {min($setup_to_register, $hold_to_core)}]
puts [format "clock-budget: axil_clk may arrive up to %.3f ns before and %.3f ns after clk at the pins" \
  $early_limit $late_limit]
puts [format "clock-budget: window left beyond the required %.3f ns, %.3f ns early and %.3f ns late" \
  $required [expr {$early_limit - $required}] [expr {$late_limit - $required}]]
if {$late_limit < $required || $early_limit < $required} {
  fail "the window is narrower than $required ns on one side"
}
puts "clock-budget: PASS"
