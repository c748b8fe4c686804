# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair and hold repair
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

load_stage $build/5_place.odb
read_mode_sdc flow
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]
set start [clock seconds]

set summary [open $build/reports/cts.txt w]
timing_header $summary
estimate_parasitics -placement
timing_row $summary "placed, ideal clocks"

# Clock port net above a net, through the tree's buffers and the delay
# cells that balance it; empty behind a clock gate
proc ungated_root {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 2000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$net getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { return "" }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# A buffer between the loads of a net and the net, at x y (dbu)
proc buffer_loads {loads master x y name} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  return $buffer
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc unique_name {prefix} {
  return ${prefix}_[llength [[ord::get_db_block] getInsts]]
}

# ============================================================================
# Clock ports
# ============================================================================

# Placement buffers long nets, the clock ports' too (run 18's top: clk
# drove one buffer 664 um east of the port). They are taken out so that
# the tree starts at the port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [$block findBTerm [get_name $source]]
  }
}
set port_buffers {}
foreach bterm $clock_ports {
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      lappend port_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {[llength $port_buffers]} { remove_buffers {*}$port_buffers }

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder puts macros on a tree of their own, which clocks the
# SRAMs well ahead of the registers that talk to them. Their clock pins are
# taken off before the tree and hung on register leaves afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks [list $iterm [ungated_root [$iterm getNet]]]
    $iterm disconnect
  }
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The builder puts the partitions on its macro tree with the SRAMs, where
# run 18's tree left their pins 0.10 ns apart and one at 1.16 ns of slew.
# Their pins are taken off and get a trunk of their own after the tree.
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $sram_macros [$master getName]] >= 0} continue
  set iterm [$inst findITerm clk]
  lappend partition_pins $iterm
  $iterm disconnect
}

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the tree too, so clusters hold 8 sinks
# at most.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets

# Leaves of the register tree: nets driven by a tree buffer whose loads are
# flops and the tree's dummy loads (clock gates count as sequential too)
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![regexp {^clkload} [$inst getName]]} {
      set master [$inst getMaster]
      if {![$master isSequential] || [$master getName] eq $clock_gate_cell} { set registers 0 }
    }
  }
  if {$driver eq "" || !$registers} continue
  if {[[[$driver getInst] getMaster] getName] ni $clock_buffers} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  lassign [$driver getAvgXY] found x y
  lappend leaves [list $net $root $x $y]
}

proc leaf_loads {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

set handle [open $build/reports/cts_sram_clocks.txt w]
puts $handle [format "%-28s %-8s %-40s %6s %10s" instance pin "leaf net" loads "wire (um)"]
foreach entry $sram_clocks {
  lassign $entry iterm root
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set near ""
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
    if {[leaf_loads $net] >= $max_fanout} continue
    if {$near eq "" || $distance < [lindex $near 1]} { set near [list $net $distance] }
  }
  if {$nearest eq ""} {
    write_db $build/6_cts_failed.odb
    error "cts: no register leaf of $root for [[$iterm getInst] getName]"
  }

  # A leaf with room more than 100 um away drives the SRAM pin through the
  # whole wire (run 18's top: 694 um to the reference SRAM, 0.34 ns of slew
  # at slow), and with every leaf full there is none. A copy of the nearest
  # leaf buffer is then hung on that leaf's own parent net, beside the SRAM,
  # and drives the SRAM pin alone.
  set best $near
  if {$near eq "" || [lindex $near 1] > [ord::microns_to_dbu 100.0]} {
    set leaf_driver [[net_driver [lindex $nearest 0]] getInst]
    set parent [[$leaf_driver findITerm A] getNet]
    if {[leaf_loads $parent] < $max_fanout} {
      set name [unique_name clkbuf_sram]
      set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm X] connect $net
      set best [list $net 0]
    }
  }
  if {$best eq ""} {
    write_db $build/6_cts_failed.odb
    error "cts: no room on the register tree for [[$iterm getInst] getName]"
  }
  lassign $best net distance
  $iterm connect $net
  puts $handle [format "%-28s %-8s %-40s %6d %10.1f" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$net getName] [leaf_loads $net] \
    [ord::dbu_to_microns $distance]]
}
close $handle

# ============================================================================
# Clock nets over the fanout limit
# ============================================================================

# Below a clock gate with few sinks the builder drives every cluster from
# one root buffer (run 13: 16 loads on two gated roots). Such a net is
# split into groups of loads along x, each behind a buffer of the driver's
# type at the group's centre.
proc split_clock_net {net} {
  global max_fanout clock_buffers
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set master [[$driver getInst] getMaster]
  if {[$master getName] ni $clock_buffers} {
    set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
  }
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  if {$groups > $max_fanout} { error "cts: [$net getName] has too many loads to split" }
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    buffer_loads [lmap load $group {lindex $load 0}] $master \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [unique_name clkbuf_split]
  }
}

set split_nets {}
foreach net [$block getNets] {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] - 1 <= $max_fanout} continue
  set driver [lindex $drivers 0]
  if {[$net getSigType] ne "CLOCK" && ![regexp {^clkbuf} [$driver getName]] \
      && [[$driver getMaster] getName] ne $clock_gate_cell} continue
  lappend split_nets [$net getName]
}
foreach name $split_nets {
  split_clock_net [$block findNet $name]
}

# ============================================================================
# Clock port buffers
# ============================================================================

# Each clock port drives one buffer beside it and nothing else. At the top
# the register tree and the partition trunk then share that stage. In the
# partition the pin sees one buffer instead of a 960 um wire to the tree's
# root (run 16), so the top's driver does not change the insertion delay
# that the view gives.
set root_buffer [[ord::get_db] findMaster $clock_root_buffer]
set core [$block getCoreArea]
foreach bterm $clock_ports {
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  set port_buffer([$bterm getName]) \
    [buffer_loads [net_loads [$bterm getNet]] $root_buffer $x $y clkbuf_port_[$bterm getName]]
}

# ============================================================================
# Partition trunk
# ============================================================================

# The partition pins get a binary tree from the clk port buffer, run along
# the strip's top row below them. Sibling branches have the same length and
# the same number of stages, so the pins are matched by construction.
set trunk_stages 0

proc trunk_stage {net x y} {
  global root_buffer trunk_stages
  set block [ord::get_db_block]
  set name [unique_name clkbuf_trunk]
  set buffer [odb::dbInst_create $block $root_buffer $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  incr trunk_stages
  return $branch
}

# Pins sorted by x, each {iterm x}; x is the centre of their span
proc trunk_branch {net x pins} {
  global trunk_y trunk_spacing
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  set groups [list [lrange $pins 0 $half-1] [lrange $pins $half end]]
  set stages 1
  foreach group $groups {
    set centre [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0}]
    set stages [expr {max($stages, int(ceil(abs($centre - $x) / $trunk_spacing)))}]
  }
  foreach group $groups {
    set centre [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2.0}]
    set branch $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set branch [trunk_stage $branch [expr {$x + ($centre - $x) * $stage / $stages}] $trunk_y]
    }
    trunk_branch $branch $centre $group
  }
}

if {[llength $partition_pins]} {
  set pins {}
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $iterm $x]
  }
  set pins [lsort -integer -index 1 $pins]
  set trunk_y 0
  foreach row [$block getRows] {
    set trunk_y [expr {max($trunk_y, [[$row getBBox] yMin])}]
  }
  set trunk_spacing [ord::microns_to_dbu $trunk_step]

  # Feed from the port buffer to the centre of the pins' span
  lassign [[$port_buffer(clk) findITerm X] getAvgXY] found start_x start_y
  set centre [expr {([lindex $pins 0 1] + [lindex $pins end 1]) / 2.0}]
  set length [expr {abs($centre - $start_x) + abs($trunk_y - $start_y)}]
  set stages [expr {int(ceil($length / $trunk_spacing))}]
  set net [[$port_buffer(clk) findITerm X] getNet]
  set register_side [net_loads $net]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_stage $net [expr {$start_x + ($centre - $start_x) * $stage / $stages}] \
      [expr {$start_y + ($trunk_y - $start_y) * $stage / $stages}]]
  }
  trunk_branch $net $centre $pins
}

detailed_placement

# ============================================================================
# Skew
# ============================================================================

# The SDC is read again once the tree exists: clocks are propagated and the
# port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode_sdc flow
estimate_parasitics -placement

# Register and SRAM clock pins of clk, with their late arrival at slow
proc clock_sinks {} {
  global clock_gate_cell
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_name [[$pin instance] cell]] in [list $clock_gate_cell element_partition]} continue
    lappend sinks [list $pin [get_property $pin arrival_max_rise]]
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# The builder times its delay buffers with its own wire model. In run 29
# it put two ahead of the weight gates, whose X1 gate and wide gated trees
# already made their registers the latest, and 6 of them fell outside the
# window once extracted (run 30 passed by 0.004 ns on the same registers).
# While the latest sink lies more than the window less the level's drift
# guard after the mean, the delay buffer on its path is taken out if every
# sink behind it stays inside that target. The guard keeps room for the
# drift from placement estimates to extraction.
set trimmed 0
if {[info exists clock_drift_guard]} {
  set tree_window [expr {$clock_window - $clock_drift_guard}]
  for {set round 1} {$round <= 3} {incr round} {
    set sinks [clock_sinks]
    set mean [mean_arrival [lmap entry $sinks {lindex $entry 0}]]
    set behind [dict create]
    set last [lindex $sinks 0]
    set last_path {}
    foreach entry $sinks {
      lassign $entry pin arrival
      set net [[sta::sta_to_db_pin $pin] getNet]
      set path {}
      while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[string match delaybuf* [$inst getName]]} {
          dict lappend behind [$inst getName] $arrival
          lappend path [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
      }
      if {$arrival > [lindex $last 1] || $entry eq [lindex $sinks 0]} {
        set last $entry
        set last_path $path
      }
    }
    if {[lindex $last 1] - $mean <= $tree_window} break
    set removed ""
    foreach name $last_path {
      set stage [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {[tcl::mathfunc::min {*}[dict get $behind $name]] - $stage < $mean - $tree_window} continue
      set removed $name
      break
    }
    if {$removed eq ""} break
    puts [format "cts: %s taken out, latest %.3f ns against mean %.3f" $removed [lindex $last 1] $mean]
    remove_buffers $removed
    estimate_parasitics -placement
    incr trimmed
  }
}

# Sinks are grouped by the cell that drives them. A group whose pins all
# arrive more than the level's window before the latest sink gets one
# buffer stage, about 0.11 ns at slow: in front of its driver when that
# drives sinks alone, otherwise in front of the group. A group that the
# stage would make the latest is left as it is.
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set pad_delay 0.11
set pad_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [dict create]
  set sinks_of [dict create]
  set latest 0.0
  foreach entry [clock_sinks] {
    lassign $entry pin arrival
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} continue
    dict lappend arrivals $driver $arrival
    dict lappend sinks_of $driver $iterm
    set latest [expr {max($latest, $arrival)}]
  }
  set padded 0
  dict for {driver times} $arrivals {
    if {[tcl::mathfunc::max {*}$times] + $pad_delay > $latest} continue
    if {[tcl::mathfunc::min {*}$times] >= $latest - $clock_window} continue
    set inst [$driver getInst]
    set leaf 1
    foreach load [net_loads [$driver getNet]] {
      set master [[$load getInst] getMaster]
      if {!([$master isSequential] || [$master isBlock]) || [$master getName] eq $clock_gate_cell} { set leaf 0 }
    }
    set loads [dict get $sinks_of $driver]
    if {$leaf} {
      set loads [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
    }
    lassign [$inst getLocation] x y
    buffer_loads $loads $pad_buffer $x $y [unique_name clkbuf_pad]
    incr padded
  }
  incr pad_buffers $padded
  estimate_parasitics -placement
  if {!$padded} break
}

# ============================================================================
# Balance against the partitions
# ============================================================================

# Top registers that talk to a partition are balanced to the partitions'
# mean register arrival, their mean pin arrival plus the insertion delay
# that the partition's view gives. A buffer goes in after the clk port
# buffer, on the trunk or on the register side, whichever is early, until
# the two are within 0.05 ns or the next stage would overshoot.
set balance_stages 0
if {[llength $partition_pins]} {
  set insertion [partition_insertion $slow_corner]
  set boundary {}
  foreach name [partition_registers] {
    foreach pin_name {CLK A_CLK B_CLK} {
      set iterm [[$block findInst $name] findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend boundary [get_pins $name/$pin_name] }
    }
  }
  set pin_list [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/clk}]
  set port_net [[$port_buffer(clk) findITerm X] getNet]
  set trunk_side {}
  foreach load [net_loads $port_net] {
    if {$load ni $register_side} { lappend trunk_side $load }
  }
  lassign [$port_buffer(clk) getLocation] x y
  set last 0.0
  for {set stage 0} {$stage < 16} {incr stage} {
    set offset [expr {[mean_arrival $boundary] - [mean_arrival $pin_list] - $insertion}]
    if {abs($offset) <= 0.05 || $offset * $last < 0} break
    set last $offset
    if {$offset > 0} {
      set buffer [buffer_loads $trunk_side $root_buffer $x $y [unique_name clkbuf_balance]]
      set trunk_side [list [$buffer findITerm A]]
    } else {
      set buffer [buffer_loads $register_side $root_buffer $x $y [unique_name clkbuf_balance]]
      set register_side [list [$buffer findITerm A]]
    }
    incr balance_stages
    estimate_parasitics -placement
  }
}

detailed_placement
estimate_parasitics -placement
set tree_cells [dict get [added_cells] clock]
timing_row $summary "tree built"
report_clock_skew -setup -digits 3 > $build/reports/cts_skew.txt

set margin [setup_margin cts]
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
timing_row $summary "setup repair (func)"

# Hold at slow and fast together, every SRAM input included
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
timing_row $summary "hold repair (func)"

# Shift hold: scan paths are timed only with scan_en at 1.
read_mode_sdc shift
estimate_parasitics -placement
timing_row $summary "shift, before repair"
repair_timing -hold -hold_margin $hold_margin
timing_row $summary "hold repair (shift)"

read_mode_sdc flow
detailed_placement
estimate_parasitics -placement
timing_row $summary "legalized (func)"
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

timing_row $summary "final (func)"
read_mode_sdc shift
estimate_parasitics -placement
timing_row $summary "final (shift)"
read_mode_sdc flow
estimate_parasitics -placement

set added [added_cells]
puts $summary ""
puts $summary [format "%-34s %d" "clock tree cells" $tree_cells]
puts $summary [format "%-34s %s" "clock nets split for fanout" [llength $split_nets]]
puts $summary [format "%-34s %d" "partition trunk stages" $trunk_stages]
puts $summary [format "%-34s %d" "latency buffers removed" $trimmed]
puts $summary [format "%-34s %d" "skew pad buffers" $pad_buffers]
puts $summary [format "%-34s %d" "balance stages" $balance_stages]
dict for {kind count} $added {
  if {$kind ne "clock"} { puts $summary [format "%-34s %d" "$kind buffers (all stages)" $count] }
}
puts $summary [format "%-34s %s" "worst SRAM input hold (ns)" \
  [report_sram_hold $build/reports/cts_sram_hold.txt]]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $build/reports/cts.txt]

report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $build/reports/cts_setup_paths.txt
report_checks -path_delay min -scenes [list $slow_corner $fast_corner] -group_path_count 20 \
  -sort_by_slack -digits 3 > $build/reports/cts_hold_paths.txt

write_db $build/6_cts.odb
