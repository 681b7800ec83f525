# Scan chains by location, on the ports scan_in[7:0] and scan_out[7:0].
# Chains 0 to 6 take the clk_core flops in seven strips of equal count from
# west to east, chain 7 takes the clk_ring flops. Each chain runs north up
# the western half of its strip and back south down the eastern half, so
# that both of its ends lie at the south edge beside its ports.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {15.0 * $dbu}]

# Scan flops of one clock, as odb instances
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops in order along bands of the given height, alternating direction
proc serpentine {flops band_height upward} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    if {!$upward} {
      set band [expr {-$band}]
    }
    set across [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $across $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A strip's flops, up its western half and down its eastern half
proc strip_chain {flops band_height} {
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  return [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
}

# A flop with the first stages that feed it, in order
proc with_first_stages {inst first_stages} {
  set name [$inst getName]
  if {[dict exists $first_stages $name]} {
    return [concat [with_first_stages [dict get $first_stages $name] $first_stages] [list $inst]]
  }
  return [list $inst]
}

# Chains of one clock's flops in strips of equal count from west to east.
# A synchronizer's first stage (stage1 in tcm_sync and tcm_reset_sync, and
# the catcher in tcm_event_sync, ahead of its stage1) goes right before the
# flop that it feeds, so that its output drives nothing new and no chain
# ends on it. The ring-reset catcher once ended chain 2 and drove
# scan_out[2], which the sign-off crossings check failed.
proc chains_of {flops strips band_height} {
  set first_stages {}
  foreach inst $flops {
    if {![string match *.stage1* [$inst getName]] && ![string match *_sync.caught* [$inst getName]]} {
      continue
    }
    set second {}
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend second [$load getInst]
      }
    }
    if {[llength $second] != 1} {
      error "scan_stitch.tcl: first stage [$inst getName] feeds [llength $second] flops"
    }
    dict set first_stages [[lindex $second 0] getName] $inst
  }
  set firsts [dict values $first_stages]
  set others {}
  foreach inst $flops {
    if {[lsearch -exact $firsts $inst] < 0} {
      lappend others [list [lindex [$inst getLocation] 0] $inst]
    }
  }
  set others [lsort -integer -index 0 $others]
  set count [llength $others]
  set chains {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lmap entry [lrange $others [expr {$strip * $count / $strips}] \
      [expr {($strip + 1) * $count / $strips - 1}]] { lindex $entry 1 }]
    set chain {}
    foreach inst [strip_chain $members $band_height] {
      lappend chain {*}[with_first_stages $inst $first_stages]
    }
    lappend chains $chain
  }
  return $chains
}

# The net that a port's logic sees, past the buffer that buffer_ports added
proc inner_net {port} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $term connect $net
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# Chains
set chain 0
foreach members [chains_of [scan_flops clk_core] 7 $band_height] {
  set chains($chain) $members
  incr chain
}
set chains(7) [lindex [chains_of [scan_flops clk_ring] 1 $band_height] 0]

set total 0
foreach chain [array names chains] {
  incr total [llength $chains($chain)]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr all_flops
  }
}
if {$total != $all_flops} {
  error "scan_stitch.tcl: chains hold $total flops, the design has $all_flops"
}

# Stitching
set scan_enable [inner_net scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [inner_net "scan_in\[$chain\]"]
  foreach inst $chains($chain) {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm Q] connect $previous
    }
  }

  # The RTL ties the scan output low. A buffer that buffer_ports put at the
  # port takes the chain's last flop in place of the tie, or else a new
  # buffer drives the port on a net of its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
  } else {
    set net [odb::dbNet_create $block "scan_out_$chain"]
    $port disconnect
    $port connect $net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$port_box xMin]))}] [$core yMin]
    $buffer setPlacementStatus PLACED
  }

  puts $report "chain $chain: [llength $chains($chain)] flops"
  foreach inst $chains($chain) {
    puts $report "  [$inst getName]"
  }
  puts "scan chain $chain: [llength $chains($chain)] flops"
}
close $report
