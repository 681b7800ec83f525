# The antenna margin's last look, for the clean stage (route_clean.tcl), the
# ECO round (eco/round.tcl) and dma4 (eco/dma4.tcl), beside
# antenna_mend.tcl, whose margin check and diodes it uses, and
# macro_diodes.tcl, which callers source first. Callers set ::block and
# ::eco_stem and source eco_pass.tcl. Kept apart from antenna_mend.tcl,
# which the repair stage also reads, so that a change here redoes only the
# stages after it.

# Diodes beside the pins within the margin, round after round, each round
# with its diodes' route and the repair of any antenna that the route
# makes, until a check finds none or the rounds are spent. A route made
# after a margin round, of the round's own nets or of a later mend, can
# bring another net into the margin: on release 1.7's first base the two
# fingers of the hold buffer hold18585's input read 196.5 by
# check_antennas on the final database and 200.4 by the stricter deck,
# on a net that the clean stage's one margin round had not listed.
# Reports go to <stem>_<round>.log. Returns the pins within the margin
# at the last check.
proc antenna_margin_rounds {label stem margin rounds} {
  for {set round 1} {1} {incr round} {
    set pins [antenna_margin_pins $margin $::env(REPORTS_DIR)/${stem}_$round.log]
    puts "$label: margin check $round: [llength $pins] pins within $margin% of an antenna limit:\
      [lrange [lmap pin $pins {macro_diode_pin_name $pin}] 0 19]"
    if {[llength $pins] == 0 || $round > $rounds} {
      return $pins
    }
    eco_pass ${label}_margin_diodes_$round {
      puts "$label: [llength [margin_diodes_add $pins]] diodes added"
      global_connect
    }
    puts "$label: [antenna_rounds] rounds of antenna repair after the margin diodes"
  }
}

# The last antenna look of a stage, ECO round or change on its final wires:
# a pin within the margin of an antenna limit by check_antennas stops it,
# since the stricter deck reads some such pins over the limit
proc antenna_margin_guard {label margin} {
  set pins [antenna_margin_pins $margin $::env(REPORTS_DIR)/${::eco_stem}_margin_guard.log]
  if {[llength $pins] > 0} {
    error "$label: [llength $pins] pins within $margin% of an antenna limit on the final wires:\
      [lrange [lmap pin $pins {macro_diode_pin_name $pin}] 0 19]"
  }
  puts "$label: no pin within $margin% of an antenna limit on the final wires"
}

# Electrical mends and the margin's diodes, after a caller's margin rounds,
# up to three more looks until a look finds no electrical miss: a margin
# diode's route can leave a miss beside it (on the first clean stage with
# the margin rounds after its last route, the new route of hold18585's net
# left 0.3033 pF on the register output of
# g_slot[3].u_request.held_wdata[16], against 0.300 pF, and the stage's
# electrical guard stopped it), and a mend's route can bring a pin into
# the margin. Each look reads the extracted wires, mends the misses
# (mend_misses, eco_pass.tcl), gives a new buffer's SRAM pin its diode
# again (macro_diodes.tcl) and runs the margin rounds. Returns the looks
# that mended something; a miss still there is left to electrical_guard.
proc electrical_margin_looks {label stem margin} {
  set looks 0
  for {set look 2} {$look <= 4} {incr look} {
    read_extracted_wires electrical$look
    if {[eco_pass ${label}_electrical$look { mend_misses sg13g2_buf_4 }] == 0} {
      break
    }
    incr looks
    if {[llength [macro_diode_missing]] > 0} {
      eco_pass ${label}_diodes$look {
        puts "$label: [llength [macro_diodes_complete]] diodes added after the electrical mends of look $look"
      }
    }
    puts "$label: [antenna_rounds] rounds of antenna repair after look $look"
    set pins [antenna_margin_rounds $label ${stem}_margin$look $margin 3]
    if {[llength $pins] > 0} {
      error "$label: [llength $pins] pins stay within $margin% of an antenna limit after look $look"
    }
  }
  puts "$label: $looks more looks mended electrical misses after the margin rounds"
  return $looks
}
