# ipm scratch route of a metal-only change

source [file join [file dirname [info script]] eco_wiring.tcl]
set scratch $::env(ECO_SCRATCH)
set_thread_count $::env(ROUTE_THREADS)

# read the patched layout from its DEF
# This session starts from LEF and DEF, since routing held nets read from the database crashes.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $scratch/patched.def
set block [ord::get_db_block]
source $scratch/plan.tcl
puts "Scratch: [llength $route_nets] nets to route, [dict size $tap_nets] nets to tap"

# split each tapped net
# The gained pins move to a branch net, whose one pin covers the tapped net's Metal2 and Metal3
# wiring. The router then draws only the branch, and the old wire stays as it was.
set branches [dict create]
set index 0
dict for {name pins} $tap_nets {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block eco_branch_$index]
  $branch setSigType [$net getSigType]
  foreach pin $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 $split-1]] findITerm [string range $pin $split+1 end]]
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_tap_$index]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set boxes 0
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "rect" && [$layer getName] in {Metal2 Metal3}} {
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr boxes
    }
  }
  if {!$boxes} {
    puts "Error: $name has no Metal2 or Metal3 wiring to tap"
    exit 1
  }
  $bpin setPlacementStatus FIRM
  dict set branches $name [$branch getName]
  puts "Scratch: $name tapped on $boxes shapes for [join $pins {, }]"
  incr index
}

# hold every other net
# Each net's wire becomes special wiring, which the router neither moves nor crosses. A tapped
# net keeps its vias and upper wiring there, while its Metal2 and Metal3 segments form the
# branch's pin.
set patches [def_patches $scratch/patched.def]
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $route_nets || [string match eco_branch_* $name] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set skip [expr {[dict exists $tap_nets $name] ? {Metal2 Metal3} : {}}]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind first second third fourth fifth
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $first $second $third COREWIRE
      } elseif {[$first getName] ni $skip} {
        odb::dbSBox_create $swire $first $second $third $fourth $fifth COREWIRE
      } else {
        continue
      }
      incr shapes
    }
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
        incr shapes
      }
      dict unset patches $name
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
if {[dict size $patches]} {
  puts "Error: patches of [join [dict keys $patches] {, }] belong to no held net"
  exit 1
}
puts "Scratch: $held nets held with $shapes shapes"

# route the changed nets on Metal2 and Metal3
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -output_drc $scratch/route_drc.rpt -verbose 1

# list the markers that remain in the joined layout
# A marker between a tapped net and its own branch joins one net once the branch is spliced
# back, so it is dropped here. The fresh check of the spliced layout judges those places.
set owner [dict create]
dict for {name branch} $branches {
  dict set owner $branch $name
}
set markers {}
set dropped 0
set channel [open $scratch/route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
    set joined 0
  } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
      if {[dict exists $owner $name]} {
        set name [dict get $owner $name]
        set joined 1
      }
      lappend sources $name
    }
  } elseif {[regexp {^\s*bbox = (.*)$} $line -> box]} {
    if {$joined && [llength [lsort -unique $sources]] == 1} {
      incr dropped
    } else {
      lappend markers [list $type $box [lsort -unique $sources]]
    }
  }
}
close $channel
puts "Scratch: [llength $markers] router markers, $dropped more between tapped nets and their branches"

# hand the wiring back
write_def $scratch/routed.def
set result [open $scratch/result.tcl w]
puts $result "# written by eco_low_route.tcl"
puts $result [list set branches $branches]
puts $result [list set scratch_markers $markers]
close $result
