# Tie cells up to the fanout limit: every tie net's loads are cut into
# groups of at most eight neighbours within 80 um, and each group gets a tie
# cell among its pins. At the SRAMs' test inputs a group holds four pins
# within 20 um, because a longer tie net breaks their 0.38 ns slew limit.
# A tie cell for every load (the stock repair) costs about 4,800 cells here,
# mostly the reset pins of flops without a reset and the SRAMs' test inputs.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size 8
set group_span [expr {80 * $dbu}]
set macro_group_size 4
set macro_group_span [expr {20 * $dbu}]
set band_height [expr {20 * $dbu}]

foreach {tie_name output} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $tie_name]
  set old_ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    lappend old_ties $inst
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
          lassign [[$term getInst] getLocation] x y
        }
        set macro [[[$term getInst] getMaster] isBlock]
        lappend loads [list [expr {int($y / $band_height)}] $x $y $term $macro]
      }
    }
    foreach port [$net getBTerms] {
      set box [[lindex [$port getBPins] 0] getBBox]
      lappend loads [list [expr {int([$box yMin] / $band_height)}] [$box xMin] [$box yMin] $port 0]
    }
  }

  # Loads in bands, alternating direction, so that neighbours stay together
  set ordered {}
  foreach load $loads {
    lassign $load band x y term macro
    lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $x $y $term $macro]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  foreach tie $old_ties {
    set net [[$tie findITerm $output] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      foreach term [concat [$net getITerms] [$net getBTerms]] {
        $term disconnect
      }
      odb::dbNet_destroy $net
    }
  }

  set groups {}
  set group {}
  set group_macro 0
  foreach load $ordered {
    lassign $load band across x y term macro
    if {[llength $group]} {
      lassign [lindex $group 0] first_band first_across first_x first_y
      set size [expr {$group_macro || $macro ? $macro_group_size : $group_size}]
      set span [expr {$group_macro || $macro ? $macro_group_span : $group_span}]
      if {[llength $group] >= $size || abs($x - $first_x) + abs($y - $first_y) > $span} {
        lappend groups $group
        set group {}
        set group_macro 0
      }
    }
    lappend group $load
    set group_macro [expr {$group_macro || $macro}]
  }
  if {[llength $group]} {
    lappend groups $group
  }

  set count 0
  foreach group $groups {
    set name "${tie_name}_$count"
    set net [odb::dbNet_create $block $name]
    set tie [odb::dbInst_create $block $master $name]
    [$tie findITerm $output] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load band across x y term
      $term connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tie setPlacementStatus PLACED
    incr count
  }
  puts "ties: [llength $ordered] loads of $tie_name on $count cells, in place of [llength $old_ties]"
}
