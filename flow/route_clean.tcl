# Last shorts of the timing-repaired database, as a stage of its own after
# the timing repair (route_timing.tcl). Writes 5_6_clean.odb and .sdc.
#
# In the run of the mended ring crossings, the timing stage's detailed route
# stopped at four Metal5 shorts between five nets over the middle columns,
# which sixty repair iterations left as they were. The nets that the
# router's report names lose their wires and guides, get new guides from an
# incremental global route, and are routed again, with every other wire
# kept: the database's wires are first written in the router's own form
# (eco/wire_paths.py, as the ECO rounds do), so that the router reads them.
# A first form of this stage routed every signal net again from its guides.
# That cleared the shorts but left 30 antenna violations, and the last of
# them, at bank 11's A_ADDR[3], stayed through three rounds of repair and
# three new routes of its net.
#
# Then the SRAMs' antenna diodes (macro_diodes.tcl): a pin that the repair
# and timing stages left without a diode beside it gets one, legalized with
# every other cell held, and its net is routed again (eco_pass.tcl). A net
# whose diode joins its macro pin's wire only above a long wire on the
# layers below (diode_joins.py) is routed again: on the first layout with
# the diodes, bank 6's A_REN reached its pin by 140 um of Metal2 and 100 um
# of Metal3, and its diode joined that wire through a Metal4 jog of 1 um,
# which left the gate at 230 by the stricter antenna deck.
#
# Last, a diode beside each pin whose ratio by check_antennas lies within
# 10% of its limit (antenna_margin_pins). On that GDS the stricter deck read
# six more cell inputs from 200.5 to 203.7 that check_antennas passed, since
# the two count gate and metal areas a little differently, and one round of
# repair_antennas -ratio_margin 10 left all six in place. The margin's
# diodes are added once more after the stage's last route, round after
# round, and the stage stops on a pin still within the margin on its
# final wires (antenna_margin_rounds and antenna_margin_guard).
#
# First of all, the grid gets a VDD stripe over each band of the banks'
# short VDD! straps that its regular stripes miss (grid_eco.py), before
# this session's first route, and the nets whose Metal5 wires lie at the
# stripe's new stacks are routed again with the timing stage's reported
# nets.

source $::env(SCRIPTS_DIR)/load.tcl

set start $::env(RESULTS_DIR)/5_6_clean_start.odb
file copy -force $::env(RESULTS_DIR)/5_5_timing.odb $start
exec $::env(OPENROAD_EXE) -no_splash -exit -python $::env(FLOW_DIR)/../eco/wire_paths.py $start >@ stdout 2>@ stderr
# The grid's VDD stripe over the short VDD! straps that the regular stripes
# miss, planned on the same copy (grid_eco.py) and drawn below before the
# first route of this session, so that the router reads its stacks
set grid_plan $::env(RESULTS_DIR)/5_6_clean_grid.plan
exec $::env(OPENROAD_EXE) -no_splash -exit -python $::env(FLOW_DIR)/grid_eco.py $start $grid_plan >@ stdout 2>@ stderr
load_design 5_6_clean_start.odb 5_5_timing.sdc
file delete $start
source $::env(FLOW_DIR)/global_route.tcl
set ::block [ord::get_db_block]
set ::eco_stem 5_6_clean
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/electrical.tcl
source $::env(FLOW_DIR)/eco_pass.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1
set_macro_output_margin [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] $::env(ECO_MACRO_CAP_MARGIN)

set ::route_args [list -output_drc $::env(REPORTS_DIR)/5_6_clean_drc.rpt -verbose 1]
append_env_var ::route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# Nets that a router report names
proc reported_nets {report} {
  set names [dict create]
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $file
  set nets {}
  foreach name [dict keys $names] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "clean: the router's report names net $name, which is not in the design"
    }
    lappend nets $net
  }
  return $nets
}

# The grid plan's stripe with its pin box and stacks; returns the nets whose
# Metal5 wires lie at the stacks, which are routed again round them
proc grid_eco_apply {plan} {
  set swire [lindex [[$::block findNet VDD] getSWires] 0]
  set bpin [lindex [[$::block findBTerm VDD] getBPins] 0]
  set top [[ord::get_db_tech] findLayer TopMetal1]
  set nets {}
  set stripes 0
  set stacks 0
  set file [open $plan]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^stripe (\d+) (\d+) (\d+) (\d+)$} $line -> x1 y1 x2 y2]} {
      odb::dbSBox_create $swire $top $x1 $y1 $x2 $y2 STRIPE
      odb::dbBox_create $bpin $top $x1 $y1 $x2 $y2
      incr stripes
    } elseif {[regexp {^via (\S+) (\d+) (\d+)$} $line -> name x y]} {
      set via [$::block findVia $name]
      if {$via eq "NULL"} {
        error "clean: the grid plan names via $name, which is not in the database"
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr stacks
    } elseif {[regexp {^net (.+)$} $line -> name]} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "clean: the grid plan names net $name, which is not in the design"
      }
      lappend nets $net
    } else {
      error "clean: unreadable line in the grid plan: $line"
    }
  }
  close $file
  puts "clean: grid: $stripes VDD stripes and $stacks vias drawn, [llength $nets] nets at the stacks:\
    [net_names $nets 20]"
  return $nets
}
set grid_nets [grid_eco_apply $grid_plan]

set report $::env(REPORTS_DIR)/5_5_timing_drc.rpt
if {![file exists $report]} {
  error "clean: no router report $report"
}
set nets [reported_nets $report]
puts "clean: [llength $nets] nets in the timing stage's violations: [net_names $nets 20]"
foreach net $grid_nets {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
source $::env(FLOW_DIR)/macro_diodes.tcl
source $::env(FLOW_DIR)/antenna_mend.tcl
source $::env(FLOW_DIR)/antenna_margin.tcl
set missing [macro_diode_missing]
puts "clean: [llength $missing] pins without a diode beside them:\
  [lrange [lmap pin $missing {macro_diode_pin_name $pin}] 0 19]"

# The margin's round can add diodes anywhere, so every database is edited.
# The router keeps the re-encoded wires of every other net
set ::eco_design_read 1
remove_fillers
if {[llength $nets] > 0} {
  route_nets_again $nets $::route_args
}
if {[llength $missing] > 0} {
  eco_pass diodes {
    puts "clean: [llength [macro_diodes_complete]] diodes added"
  }
}
set joins [macro_diode_mend_joins $::route_args]
if {[llength $joins] > 0} {
  puts "clean: diodes still join too high by the estimate on [net_names $joins 20]"
}
set marginal [antenna_margin_pins $::env(ECO_ANTENNA_MARGIN) $::env(REPORTS_DIR)/5_6_clean_margin.log]
puts "clean: [llength $marginal] pins within $::env(ECO_ANTENNA_MARGIN)% of an antenna limit:\
  [lrange [lmap pin $marginal {macro_diode_pin_name $pin}] 0 19]"
if {[llength $marginal] > 0} {
  eco_pass margin_diodes {
    puts "clean: [llength [margin_diodes_add $marginal]] diodes added"
    global_connect
  }
}
puts "clean: [antenna_rounds] rounds of antenna repair"

# Clock nets that a route of this stage or an earlier one sent round a
# detour are routed again (clock_detours.tcl)
source $::env(FLOW_DIR)/clock_detours.tcl
if {[reroute_clock_detours clean $::route_args] > 0} {
  puts "clean: [antenna_rounds] rounds of antenna repair after the clock nets' new routes"
}

# Slew, capacitance and fanout misses on the nets routed again here, mended
# net by net as the ECO round does (eco_pass.tcl, electrical.tcl). On the
# first run of this stage on release 1.5's base, bank 5's A_DIN[30], routed
# again for its diode's join, came out with 0.715 ns of slew at the slow
# corner against 0.595 ns, which sign-off's electrical check failed.
# A buffer beside a macro pin takes the pin off the net that holds its
# diode, so the pins left without one get it again.
read_extracted_wires electrical
if {[eco_pass electrical { mend_misses sg13g2_buf_4 }] > 0} {
  if {[llength [macro_diode_missing]] > 0} {
    eco_pass diodes_after_mends {
      puts "clean: [llength [macro_diodes_complete]] diodes added after the electrical mends"
    }
  }
  puts "clean: [antenna_rounds] rounds of antenna repair after the electrical mends"
}
# The margin's diodes once more, after every route of this stage
# (antenna_margin_rounds)
set marginal [antenna_margin_rounds clean 5_6_clean_final_margin $::env(ECO_ANTENNA_MARGIN) 3]
if {[llength $marginal] > 0} {
  error "clean: [llength $marginal] pins stay within $::env(ECO_ANTENNA_MARGIN)% of an antenna limit"
}
electrical_margin_looks clean 5_6_clean $::env(ECO_ANTENNA_MARGIN)
if {[macro_diode_report "clean stage"] > 0} {
  error "clean: pins without a diode beside them remain"
}

set left [reported_nets $::env(REPORTS_DIR)/5_6_clean_drc.rpt]
puts "clean: [llength $left] nets in violations after the new route"
if {[llength $left] > 0} {
  error "clean: the detailed route still has violations on [net_names $left 20]"
}
if {![design_is_routed -verbose]} {
  error "clean: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

check_antennas -report_file $::env(REPORTS_DIR)/5_6_clean_antennas.log
if {[check_antennas]} {
  error "clean: antenna violations remain"
}
antenna_margin_guard clean $::env(ECO_ANTENNA_MARGIN)
read_extracted_wires final
report_state "final (extracted)"
electrical_guard clean

orfs_write_db $::env(RESULTS_DIR)/5_6_clean.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_clean.sdc
