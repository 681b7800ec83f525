# Clock root and gate balance on the routed database, for clk_core

# Sinks of a clock net through the tree's buffers: register clock pins and
# SRAM clock pins, as timer pins
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_*lgcp*" $master]} {
      continue
    }
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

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

proc clock_gates {port} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match "sg13g2_*lgcp*" [[$inst getMaster] getName]]
        && [clock_source [$inst findITerm CLK]] eq $port} {
      lappend gates $inst
    }
  }
  return $gates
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

# Register groups that the tree clocks early get delay ahead of their gate,
# so that every pin of the port's clock arrives within the spread from the latest.
# Each step is one buffer on the gate's clock input, and the arrivals are
# timed again after each pass.
proc balance_clock_gates {port spread buffer} {
  set gates [clock_gates $port]
  set all {}
  foreach gate $gates {
    set output [$gate findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set sinks([$gate getName]) [clock_sinks [$output getNet]]
    lappend all {*}$sinks([$gate getName])
  }
  set root_sinks [clock_sinks [[$::block findBTerm $port] getNet]]
  lassign [arrival_range [concat $all $root_sinks]] earliest latest
  puts [format "clock balance: $port pins from %.3f to %.3f ns, spread %.3f ns" $earliest $latest \
    [expr {$latest - $earliest}]]
  set floor [expr {$latest - $spread}]
  set added 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    set moved 0
    foreach gate $gates {
      set name [$gate getName]
      if {![info exists sinks($name)] || [llength $sinks($name)] == 0} {
        continue
      }
      lassign [arrival_range $sinks($name)] low high
      if {$low >= $floor || $high + 0.12 > $latest} {
        continue
      }
      set clock_pin [$gate findITerm CLK]
      set location [$gate getLocation]
      set count [incr steps($name)]
      insert_buffer -net [[$clock_pin getNet] getName] -load_pins [get_pins "$name/CLK"] -buffer_cell $buffer \
        -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
        -buffer_name "${name}_balance_$count" -net_name "${name}_balance_$count"
      incr added
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  set all {}
  foreach name [array names sinks] {
    lappend all {*}$sinks($name)
  }
  lassign [arrival_range [concat $all $root_sinks]] earliest latest
  puts [format "clock balance: %d buffers ahead of gates; pins from %.3f to %.3f ns, spread %.3f ns (wires of new nets estimated)" \
    $added $earliest $latest [expr {$latest - $earliest}]]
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
      incr added
    }
    incr split
  }
  puts "clock balance: $added buffers on $split leaf nets with more than $slew_limit ns of slew"
}
