# ----------------------------------------------------------------------------
# eco_electrical.tcl : slew, load and fanout repair after the ECO
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

# The ECO's last route can lengthen nets that it did not repair (run 16's
# top: a buf_1 driving 473 fF against 300 after its fourth round routed
# every net again). This round repairs only slew, load and fanout on the
# extraction of that result, and routes only the nets that it changes.
set round $::env(ELECTRICAL_ROUND)
set input_odb $::env(INPUT_ODB)
set output_odb $::env(OUTPUT_ODB)
set spef_dir $::env(SPEF_DIR)
set prefix $build/reports/eco_electrical_$round
load_stage $input_odb
set ::clock_tree_built 1
set_platform_rc
set block [ord::get_db_block]
set start [clock seconds]

proc read_mode {mode} {
  global corners spef_dir
  read_mode_sdc $mode
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Pins over their slew and load limits, and nets over the fanout limit
# without antenna diodes, counted as in the ECO rounds
proc electrical_counts {} {
  global max_fanout antenna_cell
  set counts [dict create slew 0 capacitance 0 fanout 0]
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} [string trim $line] -> kind]} { set section $kind }
    if {$section ne "" && [regexp {\(VIOLATED\)$} [string trim $line]]} { dict incr counts $section }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne [lindex $antenna_cell 0]} { incr loads }
    }
    if {$loads > $max_fanout} { dict incr counts fanout }
  }
  return $counts
}

proc electrical_row {handle step counts} {
  puts $handle [format "%-34s %10d %10d %10d" $step [dict get $counts slew] \
    [dict get $counts capacitance] [dict get $counts fanout]]
  flush $handle
}

set summary [open $prefix.txt w]
timing_header $summary
read_mode shift
timing_row $summary "routed, extracted (shift)"
read_mode flow
timing_row $summary "routed, extracted (func)"

set electrical [open ${prefix}_electrical.txt w]
puts $electrical [format "%-34s %10s %10s %10s" step slew capacitance fanout]
set found [electrical_counts]
electrical_row $electrical "routed, extracted" $found
tee -quiet -file ${prefix}_violators.txt {report_check_types -max_slew -max_capacitance -violators}

# A clean database is passed on as it is, wires and file alike.
if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] == 0} {
  file copy -force $input_odb $output_odb
  puts $summary ""
  puts $summary [format "%-34s %s" "repair" "none needed, database passed on"]
  puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
  close $summary
  close $electrical
  puts [exec cat $prefix.txt ${prefix}_electrical.txt]
  exit
}

# ============================================================================
# State before the repair
# ============================================================================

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

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Global routes
# ============================================================================

# The level's eco_route as in the ECO rounds. The diodes way routes every
# net with a diode again globally, and so drops its wires, because the
# stored guides predate the last antenna diodes.
if {![info exists eco_route]} {
  set eco_route diodes
}
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
set_platform_route_adjustment
foreach {layer value} $level_route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
if {$eco_route ne "changed"} {
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [lindex $antenna_cell 0]} continue
    set iterm [$inst findITerm [lindex $antenna_cell 1]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
}
global_route -start_incremental

est::set_parasitics_src placement
remove_fillers

# ============================================================================
# Repair
# ============================================================================

# The same margins of a fifth as the ECO rounds. scan_en and test_mode are
# released from their case analysis so that their nets are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_row $summary "repair_design (func)"
electrical_row $electrical "repair_design" [electrical_counts]

# ============================================================================
# Pins left over
# ============================================================================

# repair_design judges a net by its placement estimate, which can read
# shorter than its route (run 16's top: a flop on 317 fF of strip wire
# against 300, and partition outputs at 2.63 ns of slew, were left alone).
# A net that the extraction still puts over a limit gets a stronger driver:
# the cell's next size, or a buffer beside a partition's or an SRAM's pin.
# So does a net within a tenth of its limit, since the reroute of a
# neighbour can push it over (run 17's first round: a partition output
# under its limit of 2.507 ns read 2.63 ns after the net beside it was
# buffered).
proc next_size {name} {
  global dont_use
  if {![regexp {^(.*)_(\d+)$} $name -> base size]} { return "" }
  foreach larger {2 4 8 16} {
    if {$larger <= $size || "${base}_$larger" in $dont_use} continue
    set master [[ord::get_db] findMaster ${base}_$larger]
    if {$master ne "NULL"} { return $master }
  }
  return ""
}

# The timer lists pins by slack, not by its ratio to the limit, so every
# pin is listed (an SRAM pin with its limit of 0.6 ns comes ahead of a cell
# pin at 2.3 ns against 2.5). It prints names without the database's
# escapes (cfg_wdata[25]).
set over_nets [dict create]
set unrepaired {}
set pin_count [expr {[llength [$block getITerms]] + [llength [$block getBTerms]]}]
tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -max_count $pin_count -no_line_splits]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} [string trim $line] -> pin limit value]} continue
  if {$value < 0.9 * $limit} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [regsub -all {([][])} $pin {\\\1}]]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend unrepaired $pin
    continue
  }
  dict set over_nets [[$iterm getNet] getName] 1
}

set pin_buffer [[ord::get_db] findMaster [lindex $clock_buffers 2]]
set pin_buffers 0
set upsized 0
foreach name [dict keys $over_nets] {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    lappend unrepaired $name
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$driver getAvgXY] found px py
    set buffer_name eco_electrical${round}_pin_buffer_$pin_buffers
    set buffer [odb::dbInst_create $block $pin_buffer $buffer_name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block ${buffer_name}_net]
    $driver disconnect
    $driver connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    incr pin_buffers
    continue
  }
  set master [next_size [[$inst getMaster] getName]]
  if {$master eq ""} {
    lappend unrepaired $name
    continue
  }
  $inst swapMaster $master
  incr upsized
}
timing_row $summary "stronger drivers (func)"
electrical_row $electrical "stronger drivers" [electrical_counts]

# A buffer that repair_design puts on a critical path is paid back by
# sizing alone, and hold only where it now fails.
lassign [timing_figures] setup_wns setup_tns hold_slow hold_fast
if {$setup_wns < 0.0} {
  repair_timing -setup -skip_buffering
}
if {min($hold_slow, $hold_fast) < 0.0} {
  repair_timing -hold -hold_margin $hold_margin
}
timing_row $summary "after repair (func)"

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Unchanged cells are locked, and the pin bands of the SRAMs are blocked
# while the legalizer places the rest, as in the ECO rounds.
set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
set depth [ord::microns_to_dbu $pin_edge_keepout]
set pin_edge {R0 south MX north R90 east R270 west MY south R180 north}
set held {}
foreach sram [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$sram getMaster] getName]] < 0} continue
  set box [$sram getBBox]
  lassign [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]] bx1 by1 bx2 by2
  switch [dict get $pin_edge [$sram getOrient]] {
    east  { lassign [list [$box xMax] [expr {[$box xMax] + $depth}]] bx1 bx2 }
    west  { lassign [list [expr {[$box xMin] - $depth}] [$box xMin]] bx1 bx2 }
    north { lassign [list [$box yMax] [expr {[$box yMax] + $depth}]] by1 by2 }
    south { lassign [list [expr {[$box yMin] - $depth}] [$box yMin]] by1 by2 }
  }
  lappend held [odb::dbBlockage_create $block $bx1 $by1 $bx2 $by2]
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures]
set rerouted 0
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}

# ============================================================================
# Route of the changed nets
# ============================================================================

global_route -end_incremental
set route_args [list -output_drc ${prefix}_drc.rpt -verbose 1]
filler_placement $fill_cells
global_connect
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

# ============================================================================
# Report
# ============================================================================

set violations 0
if {[file exists ${prefix}_drc.rpt]} {
  set handle [open ${prefix}_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $handle
}

puts $summary ""
puts $summary [format "%-34s %d" "cells added" $added]
puts $summary [format "%-34s %d" "cells resized" $resized]
puts $summary [format "%-34s %d" "drivers upsized after repair" $upsized]
puts $summary [format "%-34s %d" "pin buffers after repair" $pin_buffers]
puts $summary [format "%-34s %d" "pins or nets left as they were" [llength $unrepaired]]
foreach item $unrepaired {
  puts $summary [format "  %s" $item]
}
puts $summary [format "%-34s %d" "nets rerouted" $rerouted]
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "antenna repair rounds" $rounds]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
close $electrical
puts [exec cat $prefix.txt ${prefix}_electrical.txt]
