# ----------------------------------------------------------------------------
# eco_clock_pins.tcl : partition clock pin drivers after the ECO
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

# The ECO rounds' clock trim slows the earliest partition clock pins by
# taking their trunk drivers down a size. Its estimate held within 0.03 ns
# until a reroute moved the trimmed nets (run 42: 0.034 ns estimated, 0.062
# ns extracted, with the trimmed pins late and their slew doubled). The
# partition's view gives one insertion delay whatever the pin slew, while
# the flat netlist follows it: on run 42, pin slews of 0.036 to 0.039 ns put
# the copies 0.034 to 0.036 ns off the view and 0.073 to 0.080 ns put them
# 0.056 to 0.060 ns off, against 0.05 ns allowed. This stage judges the pins
# on the extraction of its input and sizes the pin drivers (buf_16 or
# buf_8) and the trunk stages that drive them (buf_16, buf_8 or buf_4) for
# the least spread, with every pin slew within 0.050 ns, which keeps the
# copies near 0.042 ns off. The estimate keeps the old wires, and the
# reroute of a resized driver's nets moved a pin by up to 0.044 ns on run
# 42, so make runs the stage twice, the second time on the extraction of the
# first one's result. A database whose pins already lie within 0.03 ns
# passes through unchanged.
set round $::env(PIN_ROUND)
set input_odb $::env(INPUT_ODB)
set output_odb $::env(OUTPUT_ODB)
set spef_dir $::env(SPEF_DIR)
set prefix $build/reports/eco_clock_pins_$round
load_stage $input_odb
set ::clock_tree_built 1
set_platform_rc
set block [ord::get_db_block]
set start [clock seconds]
set spread_goal 0.03

read_mode_sdc flow
foreach corner $corners {
  read_spef -corner $corner $spef_dir/$corner.spef
}

set summary [open $prefix.txt w]
timing_header $summary
timing_row $summary "routed, extracted (func)"

# ============================================================================
# Partition clock pins and their drivers
# ============================================================================

set pins {}
set drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  lappend pins [get_pins [$inst getName]/clk]
}
if {[llength $pins] < 2 || [llength $drivers] != [llength $pins]} {
  error "expected one driver for each of at least two partition clock pins"
}

proc pin_figures {} {
  global pins
  set arrivals {}
  set slews {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max_rise]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  return [list $spread $arrivals $slews]
}

proc pin_row {handle step} {
  lassign [pin_figures] spread arrivals slews
  set text [format "%-34s %8.3f   " $step $spread]
  foreach arrival $arrivals slew $slews {
    append text [format " %.3f/%.3f" $arrival $slew]
  }
  puts $handle $text
  flush $handle
}

puts $summary ""
puts $summary [format "%-34s %8s    %s" "step" "spread" "arrival/slew of each pin (slow, ns)"]
pin_row $summary "extracted"
set pin_slew_limit 0.050
set stages {}
foreach driver $drivers {
  set net [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $stages [$iterm getInst]] < 0} {
      lappend stages [$iterm getInst]
    }
  }
}
set sized [concat $drivers $stages]
set original {}
foreach inst $sized {
  lappend original [[$inst getMaster] getName]
}
set choices {}
foreach inst $sized {
  if {[lsearch -exact $drivers $inst] >= 0} {
    lappend choices [lrange $clock_buffers 0 1]
  } else {
    lappend choices [lrange $clock_buffers 0 2]
  }
}

# ============================================================================
# Driver sizes
# ============================================================================

lassign [pin_figures] spread arrivals slews
set best [list $spread $original]
if {[tcl::mathfunc::max {*}$slews] > $pin_slew_limit} {
  set best [list 1e9 $original]
}
if {$spread > $spread_goal || [lindex $best 0] > $spread} {
  # Every combination, 2^4 x 3^2 timer updates for 4 pins on two stages
  set combinations {{}}
  foreach choice $choices {
    set next {}
    foreach combination $combinations {
      foreach size $choice { lappend next [concat $combination [list $size]] }
    }
    set combinations $next
  }
  foreach combination $combinations {
    foreach inst $sized size $combination {
      $inst swapMaster [[ord::get_db] findMaster $size]
    }
    lassign [pin_figures] spread arrivals slews
    if {[tcl::mathfunc::max {*}$slews] > $pin_slew_limit} continue
    if {$spread < [lindex $best 0] - 0.001} {
      set best [list $spread $combination]
    }
  }
  foreach inst $sized size [lindex $best 1] {
    $inst swapMaster [[ord::get_db] findMaster $size]
  }
}
pin_row $summary "drivers sized"

set resized {}
foreach inst $sized size $original {
  if {[[$inst getMaster] getName] ne $size} { lappend resized $inst }
}

if {![llength $resized]} {
  file copy -force $input_odb $output_odb
  puts $summary ""
  puts $summary [format "%-34s %s" "drivers" "as they were, database passed on"]
  puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
  close $summary
  puts [exec cat $prefix.txt]
  exit
}

# ============================================================================
# Placement and route of the resized drivers
# ============================================================================

set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
set_platform_route_adjustment
foreach {layer value} $level_route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
global_route -start_incremental
remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $resized $inst] >= 0} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a resized driver is routed again.
set rerouted 0
foreach driver $resized {
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $iterm disconnect
    $iterm connect $net
    incr rerouted
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
set route_args [list -output_drc ${prefix}_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set rounds 0} {$rounds < 2} {incr rounds} {
  tee -variable antenna_log [list check_antennas -report_file ${prefix}_antennas.txt]
  if {![regexp {Found (\d+) net violations} $antenna_log -> count] || $count == 0} break
  remove_fillers
  repair_antennas [lindex $antenna_cell 0] -iterations 1 -ratio_margin 10
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
tee -variable antenna_log [list check_antennas -report_file ${prefix}_antennas.txt]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
global_connect
check_placement -verbose
write_db $output_odb

set violations 0
if {[file exists ${prefix}_drc.rpt]} {
  set handle [open ${prefix}_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $handle
}

puts $summary ""
foreach inst $resized {
  puts $summary [format "%-34s %s" "resized [$inst getName]" [[$inst getMaster] getName]]
}
puts $summary [format "%-34s %d" "nets rerouted" $rerouted]
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "antenna repair rounds" $rounds]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $prefix.txt]
