# Abstract of the final database, supply pins included

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Every occupied layer is blocked whole, and TopMetal2 stays free for the chip.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Pins by use, edge and layer, read back from the abstract
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set counts {}
set faults {}
set pins 0
set pin ""
set lef [open $::env(VIEWS_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    incr pins
    set use SIGNAL
    set sides {}
    continue
  }
  if {$pin eq ""} {
    continue
  }
  regexp {^\s+USE (\S+) ;} $line -> use
  regexp {^\s+LAYER (\S+) ;} $line -> layer
  if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    if {$x0 <= 0} {
      set side west
    } elseif {$x1 >= $width} {
      set side east
    } elseif {$y0 <= 0} {
      set side south
    } elseif {$y1 >= $height} {
      set side north
    } else {
      set side inside
    }
    dict set sides "$use $side $layer" 1
    if {$use in {POWER GROUND} && $layer ne "TopMetal1"} {
      lappend faults "$pin ($use) has a shape on $layer"
    }
    if {$use eq "SIGNAL" && $side eq "west" && $layer ni {Metal3 Metal5}} {
      lappend faults "$pin on the west edge is on $layer"
    }
  }
  if {[regexp {^  END } $line]} {
    foreach key [dict keys $sides] {
      dict incr counts $key
    }
    set pin ""
  }
}
close $lef

foreach key [lsort [dict keys $counts]] {
  puts [format "abstract: %-30s %4d pins" $key [dict get $counts $key]]
}
set terms [llength [$block getBTerms]]
if {$pins != $terms} {
  lappend faults "$pins pins in the abstract for $terms block terminals"
}
if {[llength $faults]} {
  error "abstract: [join $faults {; }]"
}
