# Creede-TCM constraints common to every mode. The mode file sets 'mode' (func,
# shift or flow) and then sources this file.

source /opt/signoff/sdc.tcl

# A query whose patterns each must find something, so that a renamed
# register or port can never leave a constraint silently short
proc match {command patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [$command -quiet $pattern]
    if {[llength $found] == 0} {
      error "creede_tcm.sdc: '$command $pattern' matches nothing"
    }
    lappend objects {*}$found
  }
  return $objects
}

# Mode settings
switch $mode {
  func -
  flow {
    set core_period 7.8125
    if {[info exists ::env(CORE_PERIOD)]} {
      set core_period $::env(CORE_PERIOD)
    }
    set ring_period 50.0
    set core_setup_uncertainty 0.234375
    set ring_setup_uncertainty 1.5
  }
  shift {
    set core_period 40.0
    set ring_period 40.0
    set core_setup_uncertainty 1.2
    set ring_setup_uncertainty 1.2
  }
  default {
    error "creede_tcm.sdc: unknown mode '$mode'"
  }
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# The core keeps 0.234375 ns of setup uncertainty (3% of the base period)
# after the ECO to 7.52 ns.
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# Test pins by mode
if {$mode eq "func"} {
  # Functional operation holds scan shift off and the reset synchronizers in use.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
  # Scan shift opens every clock gate and lets the reset pins reach the registers.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # The flow leaves both test pins free, so that shift paths get hold repair
  # too. Both are static in every sign-off mode, so only a bound is kept.
  set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_en scan_mode}]
  # Static test pins have no hold requirement.
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# Port budgets against the mean clock arrival
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Slot requests, load return and stall
set_input_delay {*}$core_clock -max [expr {0.45 * $core_period}] [get_ports slot_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports slot_*]
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports {load_* stall}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {load_* stall}]

# AXI4 slave
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_clock -max [expr {0.50 * $core_period}] $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# Register ring
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out]

# Scan chains: 0 to 6 on the core clock, 7 on the ring clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {0.40 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Reset pins
# The core reset is synchronized both ways and the ring reset on release, and
# each pin also clears a reset catcher in the other domain, so the pins are
# bounded to one core period and need no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Clock domain crossings inside the ring, each bounded to one core period
set crossing_delay $core_period

# Every bit of the held enable word has its own synchronizer into the core.
# The core takes a word only when two samples agree, so the bits must reach
# the first stage within one core period to keep the enable timing.
set enable_sources [match get_cells {u_ring.enable_held*}]
set enable_targets [match get_cells {u_ring.u_enable_sync.stage1*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $enable_sources -to $enable_targets
set_false_path -hold -from $enable_sources -to $enable_targets

# The counter snapshot is qualified by the request toggle, which is
# synchronized into the ring, so word and toggle must reach the ring within
# one core period.
set snapshot_sources [match get_cells {u_ring.snapshot_held* u_ring.snapshot_request$*}]
set snapshot_targets [match get_cells {u_ring.snapshot_latest* u_ring.u_snapshot_request_sync.stage1*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $snapshot_sources -to $snapshot_targets
set_false_path -hold -from $snapshot_sources -to $snapshot_targets

# The acknowledge toggle returns to the core through a synchronizer.
set acknowledge_source [match get_cells {u_ring.snapshot_acknowledge$*}]
set acknowledge_target [match get_cells u_ring.u_snapshot_acknowledge_sync.stage1*]
set_max_delay -ignore_clock_latency $crossing_delay -from $acknowledge_source -to $acknowledge_target
set_false_path -hold -from $acknowledge_source -to $acknowledge_target

# The ring domain's reset clears the core's ring-reset catcher at any time,
# and the catcher's first synchronizer stage samples it. Both are bounded to
# one core period; removal and hold need no check, since the catcher's input
# is constant and the stage is a synchronizer.
set ring_reset_source [match get_cells u_ring_reset.*stage2*]
set ring_reset_targets [match get_cells {u_ring.u_ring_reset_sync.caught* u_ring.u_ring_reset_sync.stage1*}]
set_max_delay -ignore_clock_latency $crossing_delay -from $ring_reset_source -to $ring_reset_targets
set_false_path -hold -from $ring_reset_source -to $ring_reset_targets
