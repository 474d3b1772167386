# ipm design loading

set_thread_count $::env(OPENROAD_THREADS)

# read libraries per corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# read the database or the netlist
proc load_design {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }
}

# read constraints and stop on any warning
# A constraint that matches nothing is only a warning in OpenSTA, so the
# report is captured and any warning or error fails the stage.
proc read_checked_sdc {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {$failed} {
    puts "Error: $sdc: $message"
    exit 1
  }
  if {[regexp -line -nocase {^\[?(warning|error).*$} $report line]} {
    puts "Error: $sdc does not read cleanly: $line"
    exit 1
  }
}

# stop on unconstrained endpoints and other setup faults
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [sta::redirect_string_end]
  if {[string trim $report] ne ""} {
    puts $report
    puts "Error: the constraints leave the design open"
    exit 1
  }
  puts "Constraints: check_setup clean"
}
