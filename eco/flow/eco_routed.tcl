# ----------------------------------------------------------------------------
# eco_routed.tcl : functional ECO repair on its route's extraction
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
set prefix $build/reports/eco_functional

# Patch data (flow/eco_patch.py) and the state of flow/eco_functional.tcl
source $build/eco_patch.tcl
source $build/eco_released.tcl

load_stage $build/7_eco_routed.odb
set ::clock_tree_built 1
set_platform_rc
set block [ord::get_db_block]
set start [clock seconds]
set is_fill [dict create]
foreach name [concat $fill_cells $decap_cells] { dict set is_fill $name 1 }
set fill_removed 0

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $items]
  }
  return $signatures
}

proc remove_fill_near {cells reach} {
  global is_fill
  set block [ord::get_db_block]
  set count 0
  set reach [ord::microns_to_dbu $reach]
  set points [lmap cell $cells {centre_of $cell}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x1 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x2 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y1 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set y2 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  foreach inst [$block getInsts] {
    if {![dict exists $is_fill [[$inst getMaster] getName]]} continue
    set spot [centre_of $inst]
    lassign $spot x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    foreach point $points {
      if {[distance $spot $point] < $reach} {
        odb::dbInst_destroy $inst
        incr count
        break
      }
    }
  }
  return $count
}

proc legalize_new {} {
  global masters is_fill fill_removed
  set block [ord::get_db_block]
  set placed_new {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] || [dict exists $is_fill [[$inst getMaster] getName]]} continue
    lappend placed_new $inst
  }
  incr fill_removed [remove_fill_near $placed_new 10.0]
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $placed_new || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
  return $placed_new
}

proc change_endpoints {file} {
  global patch_flops patch_changed
  set handle [open $file w]
  foreach entry [concat $patch_flops $patch_changed] {
    set pin [get_pins "[lindex $entry 0]/D"]
    puts $handle [format "%-44s %8.3f" [lindex $entry 0] [get_property $pin slack_max]]
  }
  close $handle
}

# The placement estimate read run 38's clear paths of the flags about 0.4 ns
# better than the extraction, so the change's own endpoints are repaired on
# the route's extraction (flow/extract.tcl, run by make on
# 7_eco_routed.odb), in a session of its own: with the estimates of
# flow/eco_functional.tcl loaded the repair stopped with EST-0104, and an
# extraction in this session left wires that the router would not take
# again (DRT-1010). The released cells and nets are held, and only the nets
# that the round changes are routed again.
proc worst_endpoint {} {
  global patch_flops patch_changed
  return [tcl::mathfunc::min {*}[lmap entry [concat $patch_flops $patch_changed] {
    get_property [get_pins "[lindex $entry 0]/D"] slack_max}]]
}

set summary [open ${prefix}_routed.txt w]
timing_header $summary
read_mode_sdc flow
foreach corner $corners {
  read_spef -corner $corner $build/eco/spef_routed/$corner.spef
}
timing_row $summary "routed, extracted (func)"
change_endpoints ${prefix}_endpoints_routed.txt
set repaired 0
set antenna_nets 0
if {[worst_endpoint] < 0.1 || [lindex [timing_figures] 3] < 0.0} {
  set repaired 1
  set before_round [net_signatures]
  set route_args [list -output_drc ${prefix}_routed_drc.rpt -verbose 1]
  set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
  set_platform_route_adjustment
  foreach {layer value} $level_route_adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
  grt::have_routes
  global_route -start_incremental
  est::set_parasitics_src placement
  foreach name $held_cells { [$block findInst $name] setDoNotTouch 1 }
  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
  read_mode_sdc shift
  repair_timing -hold -hold_margin $hold_margin
  read_mode_sdc flow
  timing_row $summary "repaired (func)"
  set placed_new [legalize_new]
  foreach name $held_cells { [$block findInst $name] setDoNotTouch 0 }
  foreach name $held_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 0 }
  }
  check_placement -verbose
  dict for {name items} [net_signatures] {
    if {[dict exists $before_round $name] && [dict get $before_round $name] eq $items} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted_names $name 1
    set iterms [$net getITerms]
    if {[llength $iterms]} {
      set iterm [lindex $iterms 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $placed_new {
    foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  for {set rounds 0} {$rounds < 2} {incr rounds} {
    tee -variable antenna_log [list check_antennas -report_file ${prefix}_routed_antennas.txt]
    if {![regexp {Found (\d+) net violations} $antenna_log -> count] || $count == 0} break
    remove_fillers
    repair_antennas [lindex $antenna_cell 0] -iterations 1 -ratio_margin 10
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_args
  }
  tee -variable antenna_log [list check_antennas -report_file ${prefix}_routed_antennas.txt]
  regexp {Found (\d+) net violations} $antenna_log -> antenna_nets
  global_connect
  check_placement -verbose
}
write_db $build/7_eco.odb

# ============================================================================
# Report
# ============================================================================

set added {}
set resized {}
set moved {}
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_fill [[$inst getMaster] getName]]} continue
  dict set present $name 1
  if {![dict exists $masters $name]} {
    lappend added [list $name [[$inst getMaster] getName]]
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  } elseif {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
dict for {name master} $masters {
  if {![dict exists $present $name]} { lappend removed [list $name $master] }
}
set violations 0
foreach report [list ${prefix}_drc.rpt ${prefix}_routed_drc.rpt] {
  if {!$repaired && [string match *_routed_* $report]} continue
  if {![file exists $report]} continue
  set handle [open $report]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr count }
  }
  close $handle
  set violations $count
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr signal_nets }
}
set rerouted [dict size $rerouted_names]

puts $summary ""
puts $summary [format "%-34s %s" "repair on the extraction" [expr {$repaired ? "one round" : "none needed"}]]
puts $summary [format "%-34s %d" "cells added, in all" [llength $added]]
puts $summary [format "%-34s %d" "cells removed, in all" [llength $removed]]
puts $summary [format "%-34s %d" "released cells resized" [llength $resized]]
puts $summary [format "%-34s %d" "released cells moved" [llength $moved]]
puts $summary [format "%-34s %d of %d (%.2f%%)" "nets rerouted, in all" $rerouted $signal_nets \
  [expr {100.0 * $rerouted / $signal_nets}]]
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary

set cells [open ${prefix}_cells.txt a]
puts $cells "# after the repair on the extraction"
foreach entry [lsort -index 0 $added] { puts $cells [format "added    %-40s %s" {*}$entry] }
foreach entry [lsort -index 0 $removed] { puts $cells [format "removed  %-40s %s" {*}$entry] }
foreach name [lsort $resized] { puts $cells "resized  $name" }
foreach name [lsort $moved] { puts $cells "moved    $name" }
close $cells
puts [exec cat ${prefix}_routed.txt]
