# ----------------------------------------------------------------------------
# grt.tcl : global route, repair at global route, antennas
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

load_stage $build/6_cts.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]
set start [clock seconds]

# ============================================================================
# Partition antennas
# ============================================================================

# Each partition input gets a diode in the strip just below its pin, and
# each gate that a partition drives gets one beside it. They date from
# abstracts without antenna data and stay until a top is built on
# partitions with their own input diodes. They come before the first
# parasitic estimate: added after it, repair_design stopped with EST-0104
# (inconsistent parasitics state).
set diode_master [[ord::get_db] findMaster [lindex $antenna_cell 0]]
set diode_pin [lindex $antenna_cell 1]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diode_pin diodes
  set inst [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $diode_pin] connect $net
  incr diodes
}

if {$level eq "mistassini_dbf"} {
  set strip_y [ord::microns_to_dbu [expr {$row_top - 8.0}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "element_partition"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $strip_y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load eq $iterm || ![$load isInputSignal]} continue
          set target [$load getInst]
          if {[[$target getMaster] isBlock]} continue
          set box [$target getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
  global_connect
  detailed_placement
  check_placement -verbose
}

set summary [open $build/reports/grt.txt w]
timing_header $summary
estimate_parasitics -placement
timing_row $summary "after tree, placement RC"

# ============================================================================
# Layers
# ============================================================================

set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
set_platform_route_adjustment
foreach {layer value} $level_route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}

# ============================================================================
# Bus spacing
# ============================================================================

# The configuration bus leaves the pin window as bundles on adjacent tracks,
# where coupling put the capacitance per length of its long nets at 1.5 to
# 2.1 times the layer RC (run 16). A level can give those nets twice the
# minimum spacing. A net is in the bus when it joins a bus port through
# logic alone.
proc bus_cone_nets {ports direction} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports { lappend queue [[$block findBTerm $port] getNet] }
  set nets {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[info exists seen($net)] || [$net getSigType] ne "SIGNAL"} continue
    set seen($net) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {$direction eq "out" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      foreach other [[$iterm getInst] getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} continue
        if {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue $next }
      }
    }
  }
  return $nets
}

set spaced_nets 0
if {[info exists spaced_bus_ports] && $spaced_bus_ports ne ""} {
  create_ndr -name bus_spacing -spacing {Metal2:Metal5 *2} -width {Metal1:TopMetal2 *1}
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![string match $spaced_bus_ports [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] } else { lappend outputs [$bterm getName] }
  }
  foreach net [concat [bus_cone_nets $inputs out] [bus_cone_nets $outputs in]] {
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span < $spaced_bus_length} continue
    assign_ndr -ndr bus_spacing -net [$net getName]
    incr spaced_nets
  }
}

# ============================================================================
# Global route
# ============================================================================

proc route_overflow {text} {
  set overflow -1
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [string trim $line] -> value]} {
      set overflow $value
    }
  }
  return $overflow
}

pin_access
tee -variable route_log [list global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt]
set overflow [route_overflow $route_log]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
timing_row $summary "global route"

if {$overflow != 0} {
  close $summary
  write_db $build/7_grt_failed.odb
  error "grt: $overflow overflows after global route, see $build/reports/grt_congestion.rpt"
}

# ============================================================================
# Bus repeaters
# ============================================================================

# A weak driver on a long bus net turns the coupling that the layer RC
# leaves out into delay (run 16: sg13g2_o21ai_1 and sg13g2_a21oi_1 on 400
# um). A level can give each such net a repeater halfway between its
# driver and the centre of its loads, where a legal site is found by the
# legalizer.
set repeaters 0
if {[info exists repeated_bus_ports] && $repeated_bus_ports ne ""} {
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {![string match $repeated_bus_ports [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs [$bterm getName] } else { lappend outputs [$bterm getName] }
  }
  set long_nets {}
  foreach net [concat [bus_cone_nets $inputs out] [bus_cone_nets $outputs in]] {
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] >= $repeated_bus_length} { lappend long_nets $net }
  }
  # insert_buffer legalizes each repeater and faults (signal 8) when the
  # legalizer has not been set up in the session, so it runs once first.
  detailed_placement
  global_route -start_incremental
  foreach net $long_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found dx dy
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set x [ord::dbu_to_microns [expr {round(($dx + $sx / [llength $loads]) / 2)}]]
    set y [ord::dbu_to_microns [expr {round(($dy + $sy / [llength $loads]) / 2)}]]
    insert_buffer -net [$net getName] -buffer_cell $driver_cell -location [list $x $y] \
      -buffer_name bus_repeater_$repeaters
    incr repeaters
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  timing_row $summary "bus repeaters"
}

# ============================================================================
# Weak drivers of long nets
# ============================================================================

# Placement's pass again, for the nets that the tree, hold repair and
# legalization have made long since.
detailed_placement
global_route -start_incremental
lassign [repair_weak_drivers grt] weak_nets weak_resized weak_buffered
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_row $summary "weak drivers of long nets"

# ============================================================================
# Repair at global route
# ============================================================================

set margin [setup_margin global_route]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_row $summary "repair_design"

repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
timing_row $summary "setup and hold repair (func)"

read_mode_sdc shift
estimate_parasitics -global_routing
timing_row $summary "shift, before repair"
repair_timing -hold -hold_margin $hold_margin
timing_row $summary "hold repair (shift)"
read_mode_sdc flow

global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -congestion_report_file \
  $build/reports/grt_congestion_repair.rpt]
estimate_parasitics -global_routing
timing_row $summary "rerouted (func)"

# ============================================================================
# Antennas
# ============================================================================

# Its reroute may leave a gcell or two over capacity at the south pin
# window, where the jumpers add wire (a trial at commit fd172c3 plus the
# weak-driver pass: one track over in one gcell, and the stage stopped on
# GRT-0232). The detailed router clears such a spill, and the route stage
# fails on any violation it leaves.
repair_antennas [lindex $antenna_cell 0] -iterations 3 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
tee -variable antenna_log [list check_antennas -report_file $build/reports/grt_antennas.txt]

estimate_parasitics -global_routing
timing_row $summary "after antenna repair (func)"
read_mode_sdc shift
estimate_parasitics -global_routing
timing_row $summary "after antenna repair (shift)"
read_mode_sdc flow
estimate_parasitics -global_routing

# ============================================================================
# Report
# ============================================================================

# The incremental route prints no congestion table, so the first route's
# figure stands unless a later one gives its own.
set rerouted [route_overflow $route_log]
if {$rerouted >= 0} { set overflow $rerouted }
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets

puts $summary ""
puts $summary [format "%-34s %d" "partition diodes" $diodes]
dict for {kind count} [added_cells] { puts $summary [format "%-34s %d" "$kind cells (all stages)" $count] }
puts $summary [format "%-34s %d" "nets at bus spacing" $spaced_nets]
puts $summary [format "%-34s %d" "bus repeaters" $repeaters]
puts $summary [format "%-34s %d" "weak drivers of long nets" $weak_nets]
puts $summary [format "%-34s %d" "  resized" $weak_resized]
puts $summary [format "%-34s %d" "  buffered beside the driver" $weak_buffered]
puts $summary [format "%-34s %s" "overflow" $overflow]
puts $summary [format "%-34s %s" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %s" "worst SRAM input hold (ns)" \
  [report_sram_hold $build/reports/grt_sram_hold.txt]]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $build/reports/grt.txt]

report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $build/reports/grt_setup_paths.txt
report_checks -path_delay min -scenes [list $slow_corner $fast_corner] -group_path_count 20 \
  -sort_by_slack -digits 3 > $build/reports/grt_hold_paths.txt

if {$overflow != 0} {
  write_db $build/7_grt_failed.odb
  error [format "grt: %s overflows after repair" $overflow]
}
write_db $build/7_grt.odb
