# ----------------------------------------------------------------------------
# eco_pick.tcl : the ECO round whose extraction times best
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl

# A round's estimates can read better than the extraction of its result
# (run 20's partition: round 4 started at +0.054 ns and its result read
# -0.014 ns), so the electrical rounds start from the round whose result
# times best, by setup WNS and then TNS, among those without a hold miss.

# Rounds 1 to 3, timed at the start of the round after them
proc extracted_row {report} {
  if {![file exists $report]} { error "eco_pick: missing $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^routed, extracted \(func\)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+$} $line -> wns tns hold_slow hold_fast]} {
      foreach value [list $wns $tns $hold_slow $hold_fast] {
        if {![string is double -strict $value]} { error "eco_pick: unparsed row in $report: $line" }
      }
      return [list $wns $tns $hold_slow $hold_fast]
    }
  }
  error "eco_pick: no extracted func row in $report"
}

set rounds [dict create]
foreach round {1 2 3} {
  dict set rounds $round [extracted_row $build/reports/eco_[expr {$round + 1}].txt]
}

# Round 4, on its own extraction
load_stage $build/7_eco_4.odb
set ::clock_tree_built 1
set_platform_rc
read_mode_sdc flow
foreach corner $corners {
  read_spef -corner $corner $build/eco/spef_5/$corner.spef
}
dict set rounds 4 [timing_figures]

# Partition pin spread of each round at the top, for rounds 1 to 3 from the
# next round's clock trim report and for round 4 on its own extraction.
# A round that re-trims the taps routes their nets again, which can move
# the spread by 0.02 ns, so a round over the limit is passed over when
# another is within it.
set spreads [dict create]
set tap_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "element_partition"} { lappend tap_pins [get_pins [$inst getName]/clk] }
}
if {[llength $tap_pins]} {
  foreach round {1 2 3} {
    set report $build/reports/eco_[expr {$round + 1}]_clock_trim.txt
    if {![file exists $report]} { error "eco_pick: missing $report" }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^extracted\s+\S+\s+\S+\s+(\S+)\s} $text -> spread] || ![string is double -strict $spread]} {
      error "eco_pick: no extracted row in $report"
    }
    dict set spreads $round $spread
  }
  set arrivals [lmap pin $tap_pins {get_property $pin arrival_max_rise}]
  dict set spreads 4 [format "%.3f" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
set within 0
dict for {round spread} $spreads {
  if {$spread <= $pin_spread_limit} { incr within }
}

# Pick
set best ""
dict for {round figures} $rounds {
  lassign $figures wns tns hold_slow hold_fast
  if {$hold_slow < 0 || $hold_fast < 0} continue
  if {$within && [dict exists $spreads $round] && [dict get $spreads $round] > $pin_spread_limit} continue
  if {$best eq "" || $wns > $best_wns || ($wns == $best_wns && $tns >= $best_tns)} {
    set best $round
    set best_wns $wns
    set best_tns $tns
  }
}
if {$best eq ""} { set best 4 }

set summary [open $build/reports/eco_pick.txt w]
puts $summary [format "%-34s %10s %10s %10s %10s %10s" "round, extracted (func)" "setup WNS" "setup TNS" "hold slow" "hold fast" "pin spread"]
dict for {round figures} $rounds {
  set spread [expr {[dict exists $spreads $round] ? [dict get $spreads $round] : "-"}]
  puts $summary [format "%-34s %10s %10s %10s %10s %10s" "round $round" {*}$figures $spread]
}
puts $summary ""
puts $summary [format "%-34s %s" "electrical rounds start from" "round $best"]
close $summary

file copy -force $build/7_eco_$best.odb $build/7_eco_picked.odb
file delete -force $build/eco/spef_picked
file copy -force $build/eco/spef_[expr {$best + 1}] $build/eco/spef_picked
