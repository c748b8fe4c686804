# ----------------------------------------------------------------------------
# eco_functional.tcl : functional patch on the released routed partition
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set base  $::env(BASE)
source flow/$level.tcl
file mkdir $build/reports
set prefix $build/reports/eco_functional

# Patch data from flow/eco_patch.py: patch_nets, patch_gates, patch_changed,
# patch_flops and patch_swept
source $build/eco_patch.tcl

load_stage $base/8_final.odb
set ::clock_tree_built 1
set_platform_rc
set db [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

proc read_mode {mode} {
  global corners base
  read_mode_sdc $mode
  foreach corner $corners {
    read_spef -corner $corner $base/spef/$corner.spef
  }
}

# Database names escape the brackets of flattened names, and bus ports'
# bits are plain.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { error "eco_functional: no net $name" }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { error "eco_functional: no instance $name" }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Of the nets that carry one signal, the one whose driver is nearest with
# a load to spare under the fanout limit
proc signal_loads {net} {
  global antenna_cell
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne [lindex $antenna_cell 0]} { incr loads }
  }
  return $loads
}

proc nearest_with_room {names point} {
  global max_fanout
  set best ""
  foreach name $names {
    set net [find_net $name]
    if {[signal_loads $net] >= $max_fanout} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gap [distance [centre_of [$iterm getInst]] $point]
      if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
  }
  if {$best eq ""} { error "eco_functional: no net with room among [llength $names]" }
  return [lindex $best 0]
}

# Every net's pins with their cells' masters and places. A net whose entry
# changes loses its wires and is routed again.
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

set summary [open $prefix.txt w]
timing_header $summary
read_mode shift
timing_row $summary "released, extracted (shift)"
read_mode flow
timing_row $summary "released, extracted (func)"

# ============================================================================
# Released state
# ============================================================================

set is_fill [dict create]
foreach name [concat $fill_cells $decap_cells] { dict set is_fill $name 1 }
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_fill [[$inst getMaster] getName]]} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set before [net_signatures]

set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
set_platform_route_adjustment
foreach {layer value} $level_route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}
grt::have_routes
global_route -start_incremental
est::set_parasitics_src placement

# ============================================================================
# Patch
# ============================================================================

foreach name $patch_nets {
  odb::dbNet_create $block [db_name $name]
}

set new_cells {}
foreach gate $patch_gates {
  lassign $gate name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend new_cells $inst
}

foreach change $patch_changed {
  lassign $change name pin net
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net]
}

set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master data output reset
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm Q] connect [find_net $output]
  lappend new_cells $inst
  lappend new_flops $inst
}

# Swept cones, with the nets that they leave unconnected
set swept_nets {}
foreach name $patch_swept {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend swept_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
}
set nets_removed 0
foreach net [lsort -unique $swept_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# A released net that the patch takes over the fanout limit keeps its own
# loads, and the new ones hang on a buffer of their own.
set fanout_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [signal_loads $net] <= $max_fanout} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $new_cells} { lappend new_loads $iterm }
  }
  if {![llength $new_loads]} continue
  set name eco_fanout_[llength $fanout_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend new_cells $buffer
  lappend fanout_buffers $buffer
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the cells that share its nets, with
# nets of more than 16 pins (reset, scan enable) left out. Cells whose
# neighbours are new themselves follow in later passes.
set unplaced $new_cells
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        if {[$neighbour getPlacementStatus] eq "UNPLACED"} continue
        lappend points [centre_of $neighbour]
      }
    }
    if {![llength $points]} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "eco_functional: [llength $unplaced] new cells have no placed neighbour" }

# Each new cell then moves to the mean of all its neighbours, new ones
# included, until the cone settles. A cell placed once at the mean of its
# inputs alone left nets of 300 to 550 um in the read-back cone.
# With weights, a net counts as many times as its weight says.
proc relax {cells passes {weights {}}} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 16} continue
        set weight [expr {[dict exists $weights [$net getName]] ? [dict get $weights [$net getName]] : 1.0}]
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [centre_of [$other getInst]] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set total [expr {$total + $weight}]
        }
      }
      if {$total == 0.0} continue
      $inst setLocation [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
    }
  }
}

# Nets weighted by the setup slack at their driver: ten at 0.3 ns or less
# of slack, one from 0.6 ns on. The clear of a flag starts at the
# configuration inputs, which arrive 3.0 ns into the cycle, while its set
# has the whole cycle, so a flag is drawn to the decode of its clear.
proc slack_weights {cells} {
  set weights [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set slack [get_property $pin slack_max]
      set weight [expr {1.0 + 9.0 * min(1.0, max(0.0, (0.6 - $slack) / 0.3))}]
      dict set weights [$net getName] $weight
    }
  }
  return $weights
}

# A gate input on a released net may take any net that carries the same
# signal (flow/eco_patch.py lists them). The decodes of the configuration
# address reach the read-back cone through buffer trees six deep, so the
# choice weighs each copy's arrival with 1.5 ps per um to the gate, and
# takes only a net with room under the fanout limit.
proc nearest_equal {iterm} {
  global patch_equivalents max_fanout
  set net [$iterm getNet]
  set name [string map {\\ ""} [$net getName]]
  if {![dict exists $patch_equivalents $name]} return
  set point [centre_of [$iterm getInst]]
  set best ""
  foreach candidate [concat [list $name] [dict get $patch_equivalents $name]] {
    set other [find_net $candidate]
    set loads [signal_loads $other]
    if {$other ne $net && $loads >= $max_fanout} continue
    if {$other eq $net && $loads > $max_fanout} continue
    set driver [$other getFirstOutput]
    if {$driver eq "NULL"} continue
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set gap [expr {$arrival + 0.0015 * [ord::dbu_to_microns [distance [centre_of [$driver getInst]] $point]]}]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $other $gap] }
  }
  if {$best ne "" && [lindex $best 0] ne $net} {
    $iterm disconnect
    $iterm connect [lindex $best 0]
  }
}

relax $new_cells 20
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { nearest_equal $iterm }
  }
}
relax $new_cells 20

# Fill is taken out only around the new cells, and put back after.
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
set fill_removed [remove_fill_near $new_cells 12.0]

# The bands in front of the SRAM pins stay clear, as in the flow's ECO
# rounds, by blockages while the new cells are legalized.
set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
set depth [ord::microns_to_dbu $pin_edge_keepout]
set pin_edge {R0 south MX north R90 east R270 west MY south R180 north}
set held {}
foreach sram [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$sram getMaster] getName]] < 0} continue
  set box [$sram getBBox]
  lassign [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]] x1 y1 x2 y2
  switch [dict get $pin_edge [$sram getOrient]] {
    east  { lassign [list [$box xMax] [expr {[$box xMax] + $depth}]] x1 x2 }
    west  { lassign [list [expr {[$box xMin] - $depth}] [$box xMin]] x1 x2 }
    north { lassign [list [$box yMax] [expr {[$box yMax] + $depth}]] y1 y2 }
    south { lassign [list [expr {[$box yMin] - $depth}] [$box yMin]] y1 y2 }
  }
  lappend held [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}

# Released cells are locked, so that legalization moves only new ones.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock
# ============================================================================

# A flag hangs on the nearest leaf of the ungated clock with room for one
# more load, whose sinks lie well inside the partition's sink window. The
# output registers' leaves are gated by hold_done, and a flag there would
# miss a clear in seven of eight cycles.
proc ungated {inst} {
  global clock_gate_cell
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [expr {[llength [$net getBTerms]] > 0}] }
    if {[[$driver getMaster] getName] eq $clock_gate_cell} { return 0 }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

proc clock_loads {net} {
  global antenna_cell
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq [lindex $antenna_cell 0]} continue
    lappend loads $iterm
  }
  return $loads
}

# Arrivals on placement estimates throughout, so that the reference and
# each trial are taken alike
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_name [[$pin instance] cell]] in [concat $clock_gate_cell $sram_macros]} continue
  if {[[sta::sta_to_db_pin $pin] getInst] in $new_flops} continue
  lappend arrivals [get_property $pin arrival_max_rise]
}
set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set leaf_window [expr {$clock_window - 0.05}]

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads [clock_loads [$output getNet]]
  set sinks [lmap iterm $loads {expr {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne $clock_gate_cell ? $iterm : ""}}]
  set sinks [lsearch -all -inline -not -exact $sinks ""]
  if {![llength $sinks] || [llength $sinks] != [llength $loads]} continue
  if {![ungated $inst]} continue
  set inside 1
  foreach iterm $sinks {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    if {abs($arrival - $reference) > $leaf_window} { set inside 0 }
  }
  if {!$inside} continue
  lappend leaves [list $inst [expr {$max_fanout - [llength $loads]}]]
}

# A hook-up is tried on placement estimates and kept when the flag's clock
# and the leaf's other sinks stay 0.03 ns inside the window. A new leaf
# buffer beside the flop, driven from an ungated leaf's own input, is the
# fallback: it is listed, and its size is the one that puts the flag
# nearest the reference (a buf_16 with three loads was 0.2 ns early).
proc clock_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc hookup_inside {flop leaf} {
  global reference clock_window
  estimate_parasitics -placement
  foreach iterm [concat [list [$flop findITerm CLK]] [clock_loads [[$leaf findITerm X] getNet]]] {
    if {abs([clock_arrival $iterm] - $reference) > $clock_window - 0.03} { return 0 }
  }
  return 1
}

# A new leaf aims 0.08 ns late. The clear of a flag starts at the
# configuration inputs, 3.0 ns into the cycle, and the placement estimate
# read run 38's clear paths 0.39 ns better than the extraction, so the flags
# take useful skew that the window leaves room for.
set clock_late_target 0.08
set reach_leaf [ord::microns_to_dbu 200.0]
set new_leaves {}
set clock_hookups {}
foreach flop $new_flops {
  set candidates {}
  foreach entry $leaves {
    lassign $entry leaf room
    if {$room < 1} continue
    set gap [distance [centre_of $leaf] [centre_of $flop]]
    if {$gap <= $reach_leaf} { lappend candidates [list $leaf $gap] }
  }
  set chosen ""
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
    set leaf [lindex $candidate 0]
    [$flop findITerm CLK] connect [[$leaf findITerm X] getNet]
    if {[hookup_inside $flop $leaf]} {
      set chosen $leaf
      break
    }
    [$flop findITerm CLK] disconnect
  }
  if {$chosen eq ""} {
    set parents [lrange [lsort -integer -index 1 [lmap entry $leaves {list [lindex $entry 0] \
      [distance [centre_of [lindex $entry 0]] [centre_of $flop]]}]] 0 2]
    if {![llength $parents]} { error "eco_functional: no ungated clock leaf inside the sink window" }
    set name eco_clkbuf_leaf_[llength $new_leaves]
    set chosen [odb::dbInst_create $block [[lindex $parents 0 0] getMaster] $name]
    [$chosen findITerm X] connect [odb::dbNet_create $block ${name}_net]
    [$flop findITerm CLK] connect [[$chosen findITerm X] getNet]
    $chosen setLocation {*}[$flop getLocation]
    $chosen setPlacementStatus PLACED
    set best ""
    foreach parent $parents {
      [$chosen findITerm A] connect [[[lindex $parent 0] findITerm A] getNet]
      foreach size $clock_buffers {
        $chosen swapMaster [$db findMaster $size]
        estimate_parasitics -placement
        set offset [expr {[clock_arrival [$flop findITerm CLK]] - $reference}]
        set miss [expr {abs($offset - $clock_late_target)}]
        if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss [lindex $parent 0] $size $offset] }
      }
      [$chosen findITerm A] disconnect
    }
    lassign $best miss parent size offset
    [$chosen findITerm A] connect [[$parent findITerm A] getNet]
    $chosen swapMaster [$db findMaster $size]
    if {abs($offset) > $clock_window - 0.03} {
      error "eco_functional: new leaf for [$flop getName] lies [format %.3f $offset] ns from the reference"
    }
    lappend new_cells $chosen
    lappend new_leaves $chosen
    lappend leaves [list $chosen $max_fanout]
  }
  lappend clock_hookups [list [$flop getName] [$chosen getName] \
    [format %.3f [expr {[clock_arrival [$flop findITerm CLK]] - $reference}]]]
  puts "eco_functional: clock of [join [lindex $clock_hookups end] { from }] ns"
  set index [lsearch -exact [lmap entry $leaves {lindex $entry 0}] $chosen]
  lset leaves $index 1 [expr {[lindex $leaves $index 1] - 1}]
}

# ============================================================================
# Scan
# ============================================================================

# The flags go into the chain of the nearest scan flop whose output feeds
# the next flop's scan input directly, between the two, in one run.
set anchor [centre_of [lindex $new_flops 0]]
set best ""
foreach inst [$block getInsts] {
  if {$inst in $new_flops} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$output getNet] eq "NULL"} continue
  set next ""
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next eq ""} continue
  set gap [distance [centre_of $inst] $anchor]
  if {$best eq "" || $gap < [lindex $best 1]} { set best [list $inst $gap $next] }
}
if {$best eq ""} { error "eco_functional: no scan flop to stitch the flags after" }
lassign $best previous gap next
set scan_net [[$previous findITerm Q] getNet]
$next disconnect
foreach flop $new_flops {
  [$flop findITerm SCD] connect $scan_net
  [$flop findITerm SCE] connect [nearest_with_room $patch_scan_enable_nets [centre_of $flop]]
  [$flop findITerm RESET_B] connect [nearest_with_room $patch_reset_nets [centre_of $flop]]
  set scan_net [[$flop findITerm Q] getNet]
}
$next connect $scan_net
set stitched [list [$previous getName] [[$next getInst] getName]]

# Chains as they now run, from each scan_in port through the scan inputs,
# across buffers and inverters, to its scan_out port
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

set chain_report {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { error "eco_functional: chain $chain forks or stops after $length flops" }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} break
    incr length
    set last [$item getName]
    set net [[$item findITerm Q] getNet]
  }
  lappend chain_report [list $chain $length $last]
}
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "last flop"]
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry chain length last
  puts $report [format "%-6s %-10s %6d  %s" $chain clk $length $last]
}
close $report

# ============================================================================
# Repair
# ============================================================================

# Only what the patch made or reconnected may change. Released cells, and
# nets whose pins are as released, are held.
set after [net_signatures]
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} { lappend held_cells [$inst getName] }
}
set held_nets {}
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} { lappend held_nets $name }
}
foreach name $held_cells { [$block findInst $name] setDoNotTouch 1 }
foreach name $held_nets { [$block findNet $name] setDoNotTouch 1 }
estimate_parasitics -placement
timing_row $summary "patched, estimated (func)"

# New and repair cells go next to their nets, with the released cells
# locked.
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

# Setup first, in two rounds, since legalization lengthens some of the
# nets that the first round sized for. The margin covers the difference
# between the estimates and the extraction that follows, 0.39 ns on the
# flags' clear paths in run 38, which repaired to 0.2 ns.
foreach margin {0.5 0.4} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffer_removal
  if {$margin == 0.5} {
    set movable {}
    foreach inst [$block getInsts] {
      if {![dict exists $masters [$inst getName]] && ![dict exists $is_fill [[$inst getMaster] getName]]} {
        lappend movable $inst
      }
    }
    relax $movable 20 [slack_weights $movable]
  }
  legalize_new
  timing_row $summary "setup repair $margin, placed (func)"
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
read_mode_sdc shift
repair_timing -hold -hold_margin $hold_margin
read_mode_sdc flow
set placed_new [legalize_new]
timing_row $summary "hold repair, placed (func)"
foreach name $held_cells { [$block findInst $name] setDoNotTouch 0 }
foreach name $held_nets { [$block findNet $name] setDoNotTouch 0 }
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
estimate_parasitics -placement
timing_row $summary "placed, estimated (func)"
# Setup slack at each register that the change adds or alters
proc change_endpoints {file} {
  global patch_flops patch_changed
  set handle [open $file w]
  foreach entry [concat $patch_flops $patch_changed] {
    set pin [get_pins "[lindex $entry 0]/D"]
    puts $handle [format "%-44s %8.3f" [lindex $entry 0] [get_property $pin slack_max]]
  }
  close $handle
}
change_endpoints ${prefix}_endpoints_placed.txt
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  report_checks -path_delay max -group_path_count 5 -digits 3 -fields {cap slew fanout} > ${prefix}_placed_paths.txt
  close $summary
  puts [exec cat $prefix.txt]
  exit 0
}

# ============================================================================
# Route
# ============================================================================

set after [net_signatures]
set rerouted_names [dict create]
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set rerouted_names $name 1
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}
foreach inst $placed_new {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
global_route -end_incremental

set route_args [list -output_drc ${prefix}_drc.rpt -verbose 1]
filler_placement $fill_cells
global_connect
detailed_route {*}$route_args

# Antenna rounds route only what the diodes change.
for {set rounds 0} {$rounds < 3} {incr rounds} {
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

set rerouted [dict size $rerouted_names]
set routed_rounds 0

# The state that the repair on the route's extraction (flow/eco_routed.tcl)
# needs: the held cells and nets, and the released cells' masters and places.
set handle [open $build/eco_released.tcl w]
puts $handle "# Written by flow/eco_functional.tcl; read by flow/eco_routed.tcl."
puts $handle [list set held_cells $held_cells]
puts $handle [list set held_nets $held_nets]
puts $handle [list set masters $masters]
puts $handle [list set places $places]
puts $handle [list set rerouted_names $rerouted_names]
close $handle

write_db $build/7_eco_routed.odb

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
if {[file exists ${prefix}_drc.rpt]} {
  set handle [open ${prefix}_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $handle
}
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { incr signal_nets }
}

puts $summary ""
puts $summary [format "%-34s %d" "cells added" [llength $added]]
puts $summary [format "%-34s %d" "cells removed" [llength $removed]]
puts $summary [format "%-34s %d" "released cells resized" [llength $resized]]
puts $summary [format "%-34s %d" "released cells moved" [llength $moved]]
puts $summary [format "%-34s %d of %d (%.2f%%)" "nets rerouted" $rerouted $signal_nets \
  [expr {100.0 * $rerouted / $signal_nets}]]
puts $summary [format "%-34s %d" "nets removed" $nets_removed]
puts $summary [format "%-34s %d" "fanout buffers" [llength $fanout_buffers]]
puts $summary [format "%-34s %d" "fill cells taken out" $fill_removed]
puts $summary [format "%-34s %s" "scan flops stitched between" $stitched]
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "antenna repair rounds" $rounds]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary

set cells [open ${prefix}_cells.txt w]
puts $cells "# cells added"
foreach entry [lsort -index 0 $added] { puts $cells [format "added    %-40s %s" {*}$entry] }
foreach entry [lsort -index 0 $removed] { puts $cells [format "removed  %-40s %s" {*}$entry] }
foreach name [lsort $resized] { puts $cells "resized  $name" }
foreach name [lsort $moved] { puts $cells "moved    $name" }
foreach entry $clock_hookups { puts $cells [format "clock    %-40s %-24s %+.3f ns from the reference" {*}$entry] }
foreach leaf $new_leaves { puts $cells "leaf     [$leaf getName]" }
close $cells
puts [exec cat $prefix.txt]
