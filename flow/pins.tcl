# Pins by edge: core ports west, AXI4 north, ring and scan south

source [file join $::env(FLOW_DIR) geometry.tcl]

set edge_layer Metal2
set edge_pitch 0.48

# Ports of a group in declaration order of their bits
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_name $port]
    }
    if {![llength $found]} {
      error "pins.tcl: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Spread names evenly over an edge interval, on the track pitch
proc spread {names from to pitch} {
  set count [llength $names]
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    error "pins.tcl: [llength $names] pins do not fit between $from and $to at $pitch um"
  }
  set first [expr {($from + $to - ($count - 1) * $step) / 2.0}]
  set first [expr {round($first / $pitch) * $pitch}]
  set placed {}
  foreach name $names {
    lappend placed $name $first
    set first [expr {$first + $step}]
  }
  return $placed
}

# West edge. Slot s enters in west window s, counted from the north (the
# north band, then the gaps between bank rows), and the core clock, reset
# and stall in the middle window. Neighbouring pins alternate between Metal3
# and Metal5, so each layer gets every other track. In two_strips the west
# column stands on the edge, and the port wires cross it in these windows.
set west_pitch 0.42
for {set slot 0} {$slot < 4} {incr slot} {
  set names [ports_of [list "slot_valid\[$slot\]" "slot_write\[$slot\]" "slot_signed\[$slot\]" \
    "slot_size\[[expr {2 * $slot + 1}]\]" "slot_size\[[expr {2 * $slot}]\]" \
    "load_valid\[$slot\]"]]
  if {$slot == 2} {
    lappend names stall clk_core rst_core_n
  }
  for {set bit 13} {$bit >= 0} {incr bit -1} {
    lappend names "slot_addr\[[expr {14 * $slot + $bit}]\]"
  }
  for {set bit 31} {$bit >= 0} {incr bit -1} {
    lappend names "slot_wdata\[[expr {32 * $slot + $bit}]\]"
    lappend names "load_data\[[expr {32 * $slot + $bit}]\]"
  }
  set index 0
  foreach {name y} [spread $names {*}$west_window($slot) $west_pitch] {
    set layer [lindex {Metal3 Metal5} [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $die_left $y] \
      -pin_size {1.0 0.2} -force_to_die_boundary
    incr index
  }
}

# North edge: AXI4 channels over the middle of the die
set names [ports_of {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
set width [expr {$core_right - $core_left}]
foreach {name x} [spread $names [expr {$core_left + 0.15 * $width}] \
                    [expr {$core_right - 0.15 * $width}] $edge_pitch] {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_top] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}

# South edge: ring and scan control at the middle, chain ends spread along
# the edge (chain 3 has the middle)
set names [ports_of {clk_ring rst_ring_n ring_in ring_shift ring_capture ring_update ring_out \
                     scan_en scan_mode scan_in[7] scan_out[7] scan_in[3] scan_out[3]}]
set middle [expr {($core_left + $core_right) / 2.0}]
foreach {name x} [spread $names [expr {$middle - 30.0}] [expr {$middle + 30.0}] $edge_pitch] {
  place_pin -pin_name $name -layer $edge_layer -location [list $x $die_bottom] \
    -pin_size {0.2 1.0} -force_to_die_boundary
}
for {set chain 0} {$chain < 7} {incr chain} {
  if {$chain == 3} {
    continue
  }
  set center [expr {$core_left + ($chain + 0.5) * $width / 7.0}]
  set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  foreach {name x} [spread $names [expr {$center - 3.0}] [expr {$center + 3.0}] $edge_pitch] {
    place_pin -pin_name $name -layer $edge_layer -location [list $x $die_bottom] \
      -pin_size {0.2 1.0} -force_to_die_boundary
  }
}
