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
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 binds the tree too, so clusters hold 8 sinks
# at most.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $max_fanout \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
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
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} continue
    if {[leaf_loads $net] >= $max_fanout} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  # With every leaf full, a copy of the nearest leaf buffer is hung on that
  # leaf's own parent net, beside the SRAM, and drives the SRAM pin alone.
  if {$best eq ""} {
    foreach leaf $leaves {
      lassign $leaf net leaf_root x y
      if {$leaf_root ne $root} continue
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best eq ""} {
      write_db $build/6_cts_failed.odb
      error "cts: no register leaf of $root for [[$iterm getInst] getName]"
    }
    set leaf_driver ""
    foreach candidate [[lindex $best 0] getITerms] {
      if {[$candidate isOutputSignal]} { set leaf_driver [$candidate getInst] }
    }
    set parent [[$leaf_driver findITerm A] getNet]
    if {[leaf_loads $parent] >= $max_fanout} {
      write_db $build/6_cts_failed.odb
      error "cts: no room on the register tree for [[$iterm getInst] getName]"
    }
    set name clkbuf_sram_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    set best [list $net 0]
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
  set block [ord::get_db_block]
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
    set name clkbuf_split_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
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

detailed_placement
set tree_cells [dict get [added_cells] clock]

# ============================================================================
# Timing repair with propagated clocks
# ============================================================================

# The SDC is read again once the tree exists: clocks are propagated and the
# port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_mode_sdc flow
estimate_parasitics -placement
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
