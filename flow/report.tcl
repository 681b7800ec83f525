# Timing, area and cell report of a stage's database (REPORT_ODB) in the
# functional mode at the slow corner, with clk_core at CORE_PERIOD. Writes
# REPORTS_DIR/<stage>_<period>.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(REPORT_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [file rootname [file tail $::env(REPORT_ODB)]]
set period $::env(CORE_PERIOD)
set report [open $::env(REPORTS_DIR)/${stage}_$period.txt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  regexp {^sg13g2_([a-z]+)} [$master getName] -> kind
  dict incr kinds $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $report [format "Stage %s: %d cells and 16 macros, %.0f um2 of cells, %.0f um2 of macros" \
  $stage $cells $cell_area $macro_area]
puts $report [format "Core %.2f x %.2f um, utilization %.1f%% (cells and macros over the core)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set counts {}
dict for {kind count} $kinds {
  lappend counts "$kind $count"
}
puts $report "Cells by kind: [join [lsort -index 1 -integer -decreasing $counts] {, }]\n"

# Delay of a path report's pins, split into cell and wire delay
proc split_path {text} {
  set cell 0.0
  set wire 0.0
  set depth 0
  set in_data 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*(?:[0-9]+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin kind]} {
      continue
    }
    if {$kind eq "in" || $kind eq "out"} {
      if {$kind eq "in"} {
        set cell [expr {$cell + $delay}]
      } else {
        set wire [expr {$wire + $delay}]
      }
      continue
    }
    set direction [get_property [get_pins $pin] direction]
    if {$direction eq "output"} {
      set cell [expr {$cell + $delay}]
      incr depth
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  return [list $cell $wire $depth]
}

# Timing. After the tree the clocks are propagated and the port budgets
# count from the tree's mean arrival.
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
if {[regexp {^[5-6]_} $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $report [format "clk_core at %s ns, slow corner, func mode: WNS %.3f ns, TNS %.2f ns" \
  $period [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
puts $report [format "  %-8s %-6s %-6s %-5s  %-50s %s" slack cell wire depth startpoint endpoint]

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pin fanout} -digits 3
set text [sta::redirect_string_end]
set paths {}
foreach path [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
  lappend paths [lindex $path 0]
}
set paths [lrange $paths 0 10]
if {[llength $paths] < 11} {
  lappend paths [string length $text]
}
set texts {}
for {set index 0} {$index < [llength $paths] - 1} {incr index} {
  set path [string range $text [lindex $paths $index] [expr {[lindex $paths [expr {$index + 1}]] - 1}]]
  regexp {Startpoint: (\S+)} $path -> start
  regexp {Endpoint: (\S+)} $path -> end
  regexp {(-?[0-9.]+)\s+slack} $path -> slack
  lassign [split_path $path] cell wire depth
  puts $report [format "  %-8.3f %-6.3f %-6.3f %-5d  %-50s %s" $slack $cell $wire $depth $start $end]
  lappend texts $path
}
set paths $texts
puts $report "\nWorst paths:\n[join $paths \n]"
# Clock tree: latency of every register's clock pin, the insertion delay
# (the latest) and the spread between registers, by corner
if {[info exists ::clock_tree_built]} {
  foreach clock {clk_core clk_ring} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set latest [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]
      set earliest [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]
      puts $report [format "%s at %s: %d registers, insertion %.3f ns (mean %.3f), spread %.3f ns" \
        $clock $corner [llength $values] $latest [sta::time_sta_ui [dict get $means $corner]] [expr {$latest - $earliest}]]
    }
  }
  set worst_hold [sta::worst_slack_cmd min]
  puts $report [format "Hold: WNS %.3f ns (all corners)\n" [sta::time_sta_ui $worst_hold]]
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $report [sta::redirect_string_end]

close $report
puts "report: $::env(REPORTS_DIR)/${stage}_$period.txt"
