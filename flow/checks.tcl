# Checks on a placed design (CHECK_ODB): one sign-off mode's constraints
# (CHECK_MODE), the macros and the supplies. Any failure ends the run with
# status 1.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints: the mode's file must read without a warning, and every
# endpoint must be constrained
set mode $::env(CHECK_MODE)
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc} message]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
if {$read_failed} {
  lappend failures "$mode.sdc: $message"
}

# An endpoint that only a set_max_delay from an asynchronous pin reaches
# (the ring reset's synchronizer) has no clocked arrival, so check_setup
# lists it, although the bound times it.
set listed ""
foreach line [split $text "\n"] {
  if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $line]} {
    set listed $line
    if {![string match "*unconstrained endpoint*" $line]} {
      lappend failures "$mode.sdc: $line"
    }
  } elseif {[string match "*unconstrained endpoint*" $listed] && [regexp {^\s+(\S+)$} $line -> name]} {
    set endpoint [get_pins -quiet $name]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet $name]
    }
    if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
      lappend failures "$mode.sdc: $name is unconstrained"
    }
  }
}

# Macros: fixed, inside the core, on the manufacturing grid, upright (R90 or
# R270), and
# clear of each other
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R90 R270}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
}
if {[llength $macros] != 16} {
  lappend failures "found [llength $macros] macros, not 16"
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Legal placement, once the cells are legalized. Before that, cells sit off
# the rows and their supply pins off the rails, so the grid is checked alone.
set legalized [expr {![regexp {^(2_|3_[123]_)} [file tail $::env(CHECK_ODB)]]}]
if {$legalized} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# Supplies: every supply pin on a net of its kind, and each net a connected grid
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [$term getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
    }
  }
}
set grid_options [expr {$legalized ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL: $failure"
  }
  puts "checks: [llength $failures] failures in $::env(CHECK_ODB), $mode mode"
  exit 1
}
puts "checks: $::env(CHECK_ODB), $mode mode, passed"
