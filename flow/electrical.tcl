# Slew, capacitance and fanout misses that repair_design leaves on the
# routed database, mended one net at a time.
#
# repair_design finds its misses on the extracted wires but sizes its
# repair on the placement's Steiner estimate, which is shorter than the
# router's path. On the seventh run of the repair stage it found 41 slew
# and 135 capacitance misses in its last pass and inserted no buffer: a
# buf_1 drove 0.35 pF over 830 um, a buf_2 gave an SRAM address pin
# 0.80 ns of slew over 460 um, and SRAM data outputs, whose limit is
# 0.06 pF, drove 0.07 to 0.11 pF to a buffer up to 250 um away.

# The timer's violators by check, as {pin limit value} lists. The count of
# each kind must match the timer's own, or the report was not read whole.
# A fanout one over the limit prints with no slack.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  set text [sta::redirect_string_end]
  set found [dict create slew {} capacitance {} fanout {}]
  set kind ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    switch -- $line {
      "max slew" { set kind slew; continue }
      "max capacitance" { set kind capacitance; continue }
      "max fanout" { set kind fanout; continue }
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)(?:\s+(\S+))?\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "electrical: violator outside a section: $line"
      }
      dict lappend found $kind [list $pin $limit $value]
    }
  }
  foreach {kind count} [list slew [sta::max_slew_violation_count] \
                          capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
    if {[llength [dict get $found $kind]] != $count} {
      error "electrical: read [llength [dict get $found $kind]] $kind violators, the timer counts $count"
    }
  }
  return $found
}

proc db_iterm {pin_name} {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "electrical: no single pin $pin_name"
  }
  return [sta::sta_to_db_pin $pin]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

proc sta_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A point just outside the macro's edge, next to one of its pins, in um
proc beside_macro_pin {iterm} {
  lassign [$iterm getAvgXY] ok x y
  set box [[$iterm getInst] getBBox]
  set inset 4000
  set candidates [list \
    [list [expr {abs($x - [$box xMin])}] [expr {[$box xMin] - $inset}] $y] \
    [list [expr {abs([$box xMax] - $x)}] [expr {[$box xMax] + $inset}] $y] \
    [list [expr {abs($y - [$box yMin])}] $x [expr {[$box yMin] - $inset}]] \
    [list [expr {abs([$box yMax] - $y)}] $x [expr {[$box yMax] + $inset}]]]
  lassign [lindex [lsort -real -index 0 $candidates] 0] distance bx by
  return [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# One net's repair. An SRAM input with too much slew gets a buffer of its
# own beside the pin; an SRAM output, or a cell over its load, gets a
# buffer beside it that takes all its loads. A buffer that drives too much
# is replaced by a stronger one instead.
proc mend_net {kind pin_name buffer} {
  set iterm [db_iterm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set inst [$iterm getInst]
  if {$kind eq "slew" && [$iterm isInputSignal] && [is_macro $inst]} {
    insert_buffer -net [$net getName] -load_pins [list [get_pins $pin_name]] \
      -buffer_cell $buffer -location [beside_macro_pin $iterm] \
      -buffer_name electrical_buffer -net_name electrical_net
    return "buffer beside $pin_name"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "electrical: net [$net getName] at $pin_name has no driver"
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {![is_macro $driver_inst] && [regexp {^sg13g2_buf_(\d+)$} $master -> drive] && $drive < 8} {
    set stronger sg13g2_buf_[expr {$drive * 4}]
    replace_cell [$driver_inst getName] $stronger
    return "$master to $stronger at [sta_pin_name $driver]"
  }
  set loads [lmap load [$net getITerms] {
    if {$load eq $driver || ![$load isInputSignal]} { continue }
    get_pins [sta_pin_name $load]
  }]
  set location [expr {[is_macro $driver_inst] ? [beside_macro_pin $driver] : [iterm_location $driver]}]
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell $buffer -location $location \
    -buffer_name electrical_buffer -net_name electrical_net
  return "buffer after [sta_pin_name $driver] for [llength $loads] loads"
}

# The mean position, in um, of loads listed as tuples whose elements at
# index_x and index_y are their positions in database units
proc load_centre {loads index_x index_y} {
  set sx 0
  set sy 0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load $index_x]}]
    set sy [expr {$sy + [lindex $load $index_y]}]
  }
  set n [llength $loads]
  return [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
}

# A signal net over the fanout limit (antenna diodes count as loads): a
# buffer at their centre takes the loads furthest from the driver, half of
# them, rounded up
proc split_signal_fanout {pin_name buffer} {
  set driver [db_iterm $pin_name]
  set net [$driver getNet]
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $driver && [$load isInputSignal]} {
      lassign [$load getAvgXY] ok x y
      lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $load]
    }
  }
  set loads [lsort -integer -decreasing -index 0 $loads]
  set far [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set n [llength $far]
  insert_buffer -net [$net getName] -buffer_cell $buffer -location [load_centre $far 1 2] \
    -buffer_name electrical_buffer -net_name electrical_net \
    -load_pins [lmap load $far {get_pins [sta_pin_name [lindex $load 3]]}]
  return "buffer for the $n loads furthest from [sta_pin_name $driver]"
}

# Slew, capacitance and signal fanout misses, one repair per net
proc mend_electrical {buffer} {
  set found [electrical_violators]
  set done [dict create]
  set mended 0
  foreach violator [dict get $found fanout] {
    lassign $violator pin limit value
    set net [[db_iterm $pin] getNet]
    if {[$net getSigType] eq "CLOCK" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    puts "electrical: fanout $value over $limit at $pin: [split_signal_fanout $pin $buffer]"
    incr mended
  }
  foreach kind {capacitance slew} {
    foreach violator [dict get $found $kind] {
      lassign $violator pin limit value
      set net [[db_iterm $pin] getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]]} {
        continue
      }
      dict set done [$net getName] 1
      set action [mend_net $kind $pin $buffer]
      puts "electrical: $kind $value over $limit at $pin: $action"
      incr mended
    }
  }
  puts "electrical: $mended nets mended"
  return $mended
}

# A clock buffer over the fanout limit keeps its master and gets copies,
# each taking at most the limit's number of loads, grouped by position:
# every sink below it then passes one more buffer, as the tree's other
# branches under the same root do not, so this runs ahead of the balance
# of the register groups' gates.
proc split_clock_fanout {} {
  set found [electrical_violators]
  set split 0
  foreach violator [dict get $found fanout] {
    lassign $violator pin limit fanout
    set limit [expr {int($limit)}]
    set driver [db_iterm $pin]
    set net [$driver getNet]
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {$load ne $driver && [$load isInputSignal]} {
        lassign [$load getAvgXY] ok x y
        lappend loads [list $x $y $load]
      }
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set master [[[$driver getInst] getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      lassign [load_centre $group 0 1] cx cy
      lassign [iterm_location $driver] dx dy
      set location [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
      insert_buffer -net [$net getName] -buffer_cell $master -location $location \
        -buffer_name [[$driver getInst] getName]_split -net_name [$net getName]_split \
        -load_pins [lmap load $group {get_pins [sta_pin_name [lindex $load 2]]}]
    }
    puts "electrical: $pin drove $fanout loads, now $groups copies of $master"
    incr split
  }
  return $split
}
