# Clock root and gate balance on the routed database, for clk_core

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# The clock port that a pin's tree starts from, through buffers and gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*lgcp*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock port drives the tree's root buffer at the die's centre over
# about 600 um, through the port's assumed driver (sg13g2_buf_4), which took
# 0.27 ns and left 0.33 ns of slew for the root. A buffer at the port drives
# that wire instead.
proc buffer_clock_port {port} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0 + 8.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port
  puts "clock balance: $port buffered at ($x, $y)"
}

# The register and SRAM groups of a port's tree. A group is the clock pins
# behind one clock gate (its control is the gate's CLK pin), or the
# ungated clock pins on one net of the tree (its control is that net).
# Nested gates make groups of their own.
proc clock_groups {port} {
  set groups {}
  set ungated [dict create]
  set queue [list [list [[$::block findBTerm $port] getNet] ""]]
  set gate_sinks [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_*lgcp*" $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          dict set gate_sinks [$inst getName] {}
          lappend queue [list $output [$inst getName]]
        }
      } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $gate]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$gate ne ""} {
          dict lappend gate_sinks $gate $pin
        } else {
          dict lappend ungated [$net getName] $iterm
        }
      }
    }
  }
  dict for {gate pins} $gate_sinks {
    if {[llength $pins] > 0} {
      lappend groups [dict create kind gate name $gate pins $pins iterms {}]
    }
  }
  dict for {net iterms} $ungated {
    lappend groups [dict create kind leaf name $net iterms $iterms \
      pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
  }
  return $groups
}

# Buffers ahead of a group, in a chain: on a gate's clock input, beside the
# gate, or on the net of an ungated group's pins, at their centre.
proc lift_group {group buffer count steps} {
  if {[dict get $group kind] eq "gate"} {
    set gate [$::block findInst [dict get $group name]]
    lassign [$gate getLocation] x y
  } else {
    set iterms [dict get $group iterms]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] ix iy
      incr x $ix
      incr y $iy
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set name "[regsub -all {[^A-Za-z0-9_]} [dict get $group name] _]_balance_${count}_$step"
    if {[dict get $group kind] eq "gate"} {
      set net [[$gate findITerm CLK] getNet]
      set pins [get_pins "[$gate getName]/CLK"]
    } else {
      set net [[lindex $iterms 0] getNet]
      set pins [dict get $group pins]
    }
    insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
  }
}

# Moves a gate's clock input one level up the tree: from the net of the
# buffer that drives it to that buffer's own input net, which the tree
# reaches one buffer earlier. Only where that buffer keeps other loads and
# the upper net stays within the fanout limit. Returns 1 if moved.
proc advance_gate {gate_name} {
  set gate [$::block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match "sg13g2_buf_*" $master]} {
    return 0
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0 || [llength [$net getITerms]] < 3
      || [llength [$upper getITerms]] >= 9} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $upper
  return 1
}

# The stage's wires read again after edits on the database itself
# (route_eco.tcl), where the stage offers it
proc refresh_wires {} {
  if {[llength [info procs reread_extracted_wires]] > 0} {
    reread_extracted_wires
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# One pass of the balance of a port's tree on the routed, extracted
# database; route_eco.tcl routes and extracts after each pass and repeats
# it while it adds buffers. Within a pass the edited nets keep the wires
# extracted before the edit, which time a new pin as if it had none, so
# the pass decides everything from the arrivals at its start. With
# advance, a clock gate whose group arrives after the target takes its
# clock from one level higher in the tree. Every group that arrives more
# than the spread before the latest pin gets a chain of buffers ahead of
# it: one for each step (a buffer's delay on a short wire, which the
# first buffer after a long wire exceeds) that its earliest pin lies
# under that floor, and no more than keeps its latest pin two steps under
# the latest pin: the first buffer of a chain, fed by the tree's long
# wire, can take more than twice a step (up to 0.36 ns on release 1.5's
# base). Later passes add to a group still under the floor. A gate's
# group gets them on the gate's clock input, an
# ungated group on its own net. The SRAMs' gates take part as any other,
# so an SRAM is clocked no later than the latest pin. Returns the number
# of buffers added.
proc balance_clock_tree {port target spread buffer step advance} {
  set groups [clock_groups $port]
  set all {}
  foreach group $groups {
    lappend all {*}[dict get $group pins]
  }
  lassign [arrival_range $all] earliest latest
  puts [format "clock balance: $port, %d groups, pins from %.3f to %.3f ns, spread %.3f ns" \
    [llength $groups] $earliest $latest [expr {$latest - $earliest}]]
  if {$advance} {
    set advanced 0
    foreach group $groups {
      if {[dict get $group kind] eq "gate"} {
        lassign [arrival_range [dict get $group pins]] low high
        if {$high > $target} {
          incr advanced [advance_gate [dict get $group name]]
        }
      }
    }
    puts "clock balance: $port, $advanced gates moved one level up"
    if {$advanced > 0} {
      refresh_wires
    }
    return $advanced
  }
  set floor [expr {$latest - $spread}]
  set added 0
  set lifted 0
  foreach group $groups {
    lassign [arrival_range [dict get $group pins]] low high
    if {$low >= $floor} {
      continue
    }
    set steps [expr {min(int(ceil(($floor - $low) / $step)), int(floor(($latest - $high) / $step)) - 2)}]
    if {$steps < 1} {
      continue
    }
    set name [dict get $group name]
    lift_group $group $buffer [incr ::balance_count($name)] $steps
    incr added $steps
    incr lifted
  }
  puts [format "clock balance: $port, %d buffers ahead of %d groups, floor %.3f ns" $added $lifted $floor]
  return $added
}

# Leaf nets whose registers stand far apart (a gate's group spread along
# the banks) reach their farthest pins with more slew than the typical
# corner's 150 ps. Their far pins get a buffer for each 200 um square.
proc split_long_clock_nets {port slew_limit buffer} {
  set split 0
  set added 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"
                && ![string match "sg13g2_*lgcp*" [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] == 0
        || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]
        || [clock_source $driver] ne $port} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins "[[$iterm getInst] getName]/CLK"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $slew_limit} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    array unset squares
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) < 150000} {
        continue
      }
      lappend squares([expr {$x / 200000}],[expr {$y / 200000}]) $iterm
    }
    foreach square [array names squares] {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach iterm $squares($square) {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
      }
      set count [llength $pins]
      set name "[$net getName]_split_$added"
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $buffer \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
        -buffer_name $name -net_name $name
      # Fed from the leaf buffer's own input, the new buffer stands in for it
      # at the far pins, and they pass no more buffers than the near ones;
      # only where the leaf buffer keeps near pins of its own
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper ne "NULL" && [llength [$upper getBTerms]] == 0 && [llength [$upper getITerms]] < 9
          && [llength [$net getITerms]] > 2} {
        # insert_buffer may append a number to the name it is given
        set input [[[driver_iterm [[lindex $squares($square) 0] getNet]] getInst] findITerm A]
        $input disconnect
        $input connect $upper
      }
      incr added
    }
    incr split
  }
  if {$added > 0} {
    refresh_wires
  }
  puts "clock balance: $added buffers on $split leaf nets with more than $slew_limit ns of slew"
}
