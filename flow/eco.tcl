# ----------------------------------------------------------------------------
# eco.tcl : repair on extracted parasitics of the routed database
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

# Up to three rounds: the first repairs the routed database, and each later
# one what the round before left on the extraction of its result, since a
# changed net's estimate reads better than its route (run 15's top: 0.4 ns
# on one configuration-bus net).
set round $::env(ECO_ROUND)
set input_odb [expr {$round == 1 ? "7_route.odb" : "7_eco_[expr {$round - 1}].odb"}]
set prefix $build/reports/eco_$round
load_stage $build/$input_odb
set ::clock_tree_built 1
set_platform_rc
set block [ord::get_db_block]
set start [clock seconds]

# SPEF written by extract.tcl from the same database. A mode's SDC is read
# before the SPEF, because a load set after it is timed wrongly.
proc read_mode {mode} {
  global corners build round
  read_mode_sdc $mode
  foreach corner $corners {
    read_spef -corner $corner $build/eco/spef_$round/$corner.spef
  }
}

# Pins over their slew and load limits, and nets over the fanout limit
# (the timer's own fanout count crashes on this database, so odb counts it)
proc electrical_row {handle step} {
  global max_fanout antenna_cell
  set counts [dict create slew 0 capacitance 0]
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} [string trim $line] -> kind]} { set section $kind }
    if {$section ne "" && [regexp {\(VIOLATED\)$} [string trim $line]]} { dict incr counts $section }
  }
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne [lindex $antenna_cell 0]} { incr loads }
    }
    if {$loads > $max_fanout} { incr fanout }
  }
  puts $handle [format "%-34s %10d %10d %10d" $step [dict get $counts slew] \
    [dict get $counts capacitance] $fanout]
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
electrical_row $electrical "routed, extracted"

# ============================================================================
# State before the repair
# ============================================================================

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

set before [net_signatures]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Partition clock pins
# ============================================================================

# The trunk to the partition pins is matched on placement estimates, but
# the global route can detour one branch (run 22: the east branch's nets
# 27% higher in resistance, pins 0.069 ns apart on the extraction). When
# the pins are further apart than the limit less 0.02 ns, every trunk stage
# whose input net does not lead to the latest pin tries each clock buffer
# size on the routed wires, and the set with the smallest spread is kept.
# The stages on the latest pin's own nets keep their size, since a resize
# would route those nets again and move the arrival that the others are
# matched to. A set may not raise the slew at a partition pin over 0.12 ns
# at slow, because the view's insertion delay does not follow that slew.
# Delaying the early pins moves the partitions' reference later, so a
# clk balance stage is then resized to keep the top's registers on it
# (run 22's trial without that step put 46 top sinks outside the window).
# A choice may cost setup WNS only while it stays above 0.05 ns, since the
# round's repair follows. Only the nets of resized cells are routed again,
# with the round's other changes. Choices are made on the slow corner's
# arrivals.
proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread_of {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc arrivals_of {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

set taps {}
set tap_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $sram_macros [$master getName]] >= 0} continue
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps [$iterm getInst]
      lappend tap_pins [get_pins [$inst getName]/clk]
    }
  }
}

set trim_sizes {}
foreach name $clock_buffers {
  if {$name ni $dont_use} { lappend trim_sizes $name }
}
set trim_resized 0
set trim_nets [dict create]

# Nets of a resized trunk or balance stage keep their guides, so that only
# the detailed route is redone on them. A new global route of a trunk net
# moved its pin by up to 0.05 ns in run 22's trial. The nets into the
# partition pins are short and are routed again in full.
proc trim_resize {inst size} {
  global trim_resized trim_nets
  if {[[$inst getMaster] getName] eq $size} return
  replace_cell [$inst getName] $size
  incr trim_resized
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    set partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "element_partition"} { set partition 1 }
    }
    if {!$partition} { dict set trim_nets [$net getName] 1 }
  }
}

proc trim_row {handle step} {
  global tap_pins boundary_pins insertion clock_window sinks
  set pins [arrivals_of $tap_pins]
  set reference [expr {[mean_of $pins] + $insertion}]
  set outside 0
  foreach arrival [arrivals_of $sinks] {
    if {abs($arrival - $reference) > $clock_window} { incr outside }
  }
  puts $handle [format "%-30s %9.3f %9.3f %9.3f %+9.3f %8d %9s" $step \
    [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [spread_of $pins] \
    [expr {[mean_of [arrivals_of $boundary_pins]] - $reference}] $outside [lindex [timing_figures] 0]]
  flush $handle
  return [list [spread_of $pins] [expr {[mean_of [arrivals_of $boundary_pins]] - $reference}] $outside]
}

if {[llength $taps]} {
  set trim_report [open ${prefix}_clock_trim.txt w]
  set insertion [partition_insertion $slow_corner]
  set boundary_pins {}
  foreach name [partition_registers] {
    foreach pin_name {CLK A_CLK B_CLK} {
      set iterm [[$block findInst $name] findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend boundary_pins [get_pins $name/$pin_name] }
    }
  }
  set sinks {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_name [[$pin instance] cell]] in [list $clock_gate_cell element_partition]} continue
    lappend sinks $pin
  }
  puts $trim_report [format "%-30s %9s %9s %9s %9s %8s %9s" step "pin min" "pin max" spread \
    "top regs" outside "setup WNS"]
  lassign [trim_row $trim_report "extracted"] spread offset outside
  set setup_floor [expr {min([lindex [timing_figures] 0] - 0.005, 0.05)}]

  # Early branches
  if {$spread > $pin_spread_limit - 0.02} {
    set arrivals [arrivals_of $tap_pins]
    set latest [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]
    set late_nets {}
    set net [[sta::sta_to_db_pin [lindex $tap_pins $latest]] getNet]
    while {$net ne "NULL"} {
      lappend late_nets $net
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![string match clkbuf_trunk_* [$driver getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    set stages {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_trunk_* [$inst getName]]} continue
      if {[[$inst findITerm A] getNet] in $late_nets} continue
      lappend stages $inst
    }
    set was [lmap stage $stages {[$stage getMaster] getName}]
    set choices [list {}]
    foreach stage $stages {
      set grown {}
      foreach choice $choices {
        foreach option $trim_sizes { lappend grown [concat $choice [list $option]] }
      }
      set choices $grown
    }
    if {[llength $choices] > 256} { error "eco: [llength $stages] trunk stages off the latest pin's path" }
    set best [list $spread $was]
    foreach choice $choices {
      foreach stage $stages size $choice { replace_cell [$stage getName] $size }
      set pins [arrivals_of $tap_pins]
      if {[mean_of $pins] > $insertion_limit} continue
      set slews [lmap pin $tap_pins {get_property $pin slew_max_rise}]
      if {[tcl::mathfunc::max {*}$slews] > 0.12} continue
      if {[lindex [timing_figures] 0] < $setup_floor} continue
      if {[spread_of $pins] < [lindex $best 0] - 0.01} { set best [list [spread_of $pins] $choice] }
    }
    foreach stage $stages size $was {
      replace_cell [$stage getName] $size
    }
    foreach stage $stages size [lindex $best 1] {
      trim_resize $stage $size
    }
    lassign [trim_row $trim_report "early branches resized"] spread offset outside
  }

  # Balance stage
  if {abs($offset) > 0.05 || $outside > 0} {
    set stages {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_balance_* [$inst getName]]} { lappend stages $inst }
    }
    set best [list [expr {abs($offset)}] $outside "" ""]
    foreach stage $stages {
      set was [[$stage getMaster] getName]
      foreach size $trim_sizes {
        if {$size eq $was} continue
        replace_cell [$stage getName] $size
        lassign [trim_row $trim_report "  [$stage getName] $size"] spread_now offset_now outside_now
        if {[lindex [timing_figures] 0] < $setup_floor} continue
        if {$outside_now > [lindex $best 1]} continue
        if {abs($offset_now) < [lindex $best 0] - 0.01 || $outside_now < [lindex $best 1]} {
          set best [list [expr {abs($offset_now)}] $outside_now $stage $size]
        }
      }
      replace_cell [$stage getName] $was
    }
    lassign $best best_offset best_outside stage size
    if {$stage ne ""} {
      trim_resize $stage $size
    }
    lassign [trim_row $trim_report "balance stage resized"] spread offset outside
  }
  close $trim_report
}

# ============================================================================
# Global routes
# ============================================================================

# A level routes the nets that a round changes in one of three ways
# (eco_route):
#   changed   only those nets, over the guides and wires of the others
#   diodes    the same, after every net with a diode is routed again globally
#   scratch   every net, from a full global route
# The diodes way is for guides that predate the route stage's antenna
# diodes, which stopped a repair (RSZ-0074). Note that the end of an
# incremental global route drops the wires of each net that it routes, so
# that way also detail-routes every diode net again (1,542 nets at the top).
# The top's partition-pin diodes are placed before its global route, so its
# guides reach them. A full global route also follows the last round's
# antenna moves (run 15's partition stopped with GRT-0703 on them).
if {![info exists eco_route]} {
  set eco_route diodes
}
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
set_platform_route_adjustment
foreach {layer value} $level_route_adjustment {
  set_global_routing_layer_adjustment $layer $value
}

# The router reads the database's guides only when a command asks for its
# routes, so an incremental route started before that holds none. The
# resizer then has no route to merge when it removes a buffer whose pins
# lie in two gcells (GRT-0703 on a bus repeater), nor to build a buffer
# tree on (RSZ-0074), so the guides are read first.
if {$eco_route ne "scratch"} {
  grt::have_routes
}
switch $eco_route {
  scratch {
    global_route -congestion_iterations 50 -allow_congestion
  }
  diodes {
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
  changed {}
  default {
    error "eco: eco_route is $eco_route, not changed, diodes or scratch"
  }
}
global_route -start_incremental

# Every net keeps its extracted parasitics, and only the nets that a
# repair makes or changes are estimated, from placement.
est::set_parasitics_src placement
remove_fillers

# ============================================================================
# Macro outputs
# ============================================================================

# Placement buffers them already. A round buffers only what the routes
# have made far or broken since.
set macro_buffers [buffer_macro_outputs eco$round 1]
timing_row $summary "macro outputs buffered (func)"

# ============================================================================
# Repair
# ============================================================================

# Sign-off extracts with the kit's rules at the slow corner's larger RC,
# so slew and load are repaired with a margin of a fifth. The setup margin
# is 0.1 ns, or the level's own figure, because the ECO's estimates of the
# nets that it changes read better than the extraction that follows (run
# 14's partition: 0.05 ns). It is the ECO's own, since the ECO starts from
# the extraction and the stage margins cover what routing takes.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.1
}
set margin $eco_setup_margin
# scan_en and test_mode are held at 0 in the flow's timing, and a net held
# constant is not repaired (run 15's top: a scan-enable net of 1,400 um at
# 2.58 ns of slew), so the case analysis is lifted for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
timing_row $summary "repair_design (func)"
electrical_row $electrical "repair_design"

# Buffering is allowed here, unlike the earlier stages, because the few
# endpoints left are driven over long wires (run 14: a gain-sum flop
# driving 269 fF at 0.86 ns slew), which sizing alone cannot mend.
# A round repeated after a fault in the resizer repairs by sizing and pin
# swaps alone (ECO_SIZING_ONLY, set by make). Run 16's top faulted in its
# third round, in buffer removal (signal 11) and, with that skipped, on a
# buffer tree built from global routes (RSZ-0074).
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY)}]
set repair_options [expr {$sizing_only ? {-skip_buffering -skip_buffer_removal} : {}}]
if {!$sizing_only && [info exists eco_skip_buffer_removal] && $eco_skip_buffer_removal} {
  lappend repair_options -skip_buffer_removal
}
repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$repair_options

# Rebuffering can string buffers one after another on a side path (run 15's
# top: 25 in a row, 2.7 ns, on an update-engine product bit). Runs of four
# or more new buffers, each driving only the next, are removed, and sizing
# alone repairs what they were for. Shorter runs are ordinary buffering
# (run 15's partition lost 0.34 ns when pairs were removed too).
#
# A run is taken out by its connections: the last buffer's loads go back to
# the run's input net, and the buffers and their nets are deleted. The
# resizer's remove_buffers asks the incremental global route to merge the
# routes of the nets that it joins, and in run 32's top rounds 2, 3 and 4
# the router held no entry for the net ahead of a run (GRT-0013 on _02473_
# and _00775_, whose guides were in the database), so those rounds stopped
# and were repeated with sizing alone. Here the input net's pins change, so
# it is routed again like every net that a round changes (below), and the
# router is not asked to merge.
set next [dict create]
set pointed [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] || ![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1 || [llength [$output getBTerms]]} continue
  set load [lindex $loads 0]
  if {[dict exists $masters [$load getName]] || ![string match rebuffer* [$load getName]]} continue
  dict set next [$inst getName] [$load getName]
  dict set pointed [$load getName] 1
}
set chains {}
dict for {head following} $next {
  if {[dict exists $pointed $head]} continue
  set run [list $head]
  set name $head
  while {[dict exists $next $name]} {
    set name [dict get $next $name]
    lappend run $name
  }
  if {[llength $run] >= 4} { lappend chains $run }
}
set chain_buffers 0
foreach run $chains {
  set head [$block findInst [lindex $run 0]]
  set tail [$block findInst [lindex $run end]]
  set input [[$head findITerm A] getNet]
  set output [[$tail findITerm X] getNet]
  set nets [lmap name $run {[[$block findInst $name] findITerm X] getNet}]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $tail} { lappend loads $iterm }
  }
  set ports [$output getBTerms]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $input
  }
  foreach name $run {
    odb::dbInst_destroy [$block findInst $name]
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  incr chain_buffers [llength $run]
}
if {$chain_buffers > 0} {
  puts "eco: [llength $chains] rebuffer runs of $chain_buffers buffers removed"
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $margin
timing_row $summary "setup and hold repair (func)"
electrical_row $electrical "timing repair"

# Scan paths last. The SPEF is not read again after the shift SDC, since
# it would put the old networks back on the nets just split, and the port
# loads that it would set right do not bear on hold inside.
read_mode_sdc shift
repair_timing -hold -hold_margin $hold_margin
timing_row $summary "hold repair (shift)"
read_mode_sdc flow
timing_row $summary "after repair (func)"

# ============================================================================
# Keep-out bands
# ============================================================================

# Legalization does not honour the bands in front of the SRAM pins, where
# the tie repair puts the SRAMs' own tie cells (run 13: one in each table
# SRAM's band). Each cell found there goes to the nearest side of the band
# that is clear of every macro and its halo, and is legalized with the new
# cells.
proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# A macro's halo has no rows, so a cell put there would be legalized back
# into the band.
set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# The band runs on past the macro's ends by the halo, as the target check
# takes it. Databases floorplanned before run 15 have a blockage only along
# the macro (run 14: a tie cell and a gate just past the band's ends), so
# the band is taken from the macro, and a blockage over it holds the
# legalizer off while the moved cells are placed.
set pin_edge {R0 south MX north R90 east R270 west MY south R180 north}
set depth [ord::microns_to_dbu $pin_edge_keepout]
set moved {}
set extended {}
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
  lappend extended [list $bx1 $by1 $bx2 $by2]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![boxes_overlap $cell [list $bx1 $by1 $bx2 $by2]]} continue
    lassign $cell x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set best ""
    foreach {x y} [list [expr {$bx1 - $width}] $y1 $bx2 $y1 $x1 [expr {$by1 - $height}] $x1 $by2] {
      set target [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set clear 1
      foreach macro $macro_boxes {
        if {[boxes_overlap $target $macro]} { set clear 0 }
      }
      if {!$clear} continue
      set distance [expr {abs($x - $x1) + abs($y - $y1)}]
      if {$best eq "" || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
    }
    if {$best eq ""} { error "eco: no place outside the keep-out for [$inst getName]" }
    $inst setLocation [lindex $best 0] [lindex $best 1]
    lappend moved [$inst getName]
  }
}

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Cells that kept their master and place are locked, so that legalization
# moves only the new, resized and moved ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getName] in $moved} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set held {}
foreach box $extended {
  lappend held [odb::dbBlockage_create $block {*}$box]
}
detailed_placement
foreach blockage $held {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A net whose pins changed loses its wires and is marked for the
# incremental global route by connecting one of its pins again. The clock
# trim's nets keep their guides.
set after [net_signatures]
set rerouted 0
set guides_kept 0
dict for {name items} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $items} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
  if {[dict exists $trim_nets $name]} {
    incr guides_kept
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms]} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# The incremental route would find a resized cell's pins at the access
# points that the router stored for its old master, a gcell away from the new
# pins. Those of every new, resized or moved cell are cleared, so that the
# route locates its pins on the cell as it now is.
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# ============================================================================
# Route
# ============================================================================

global_route -end_incremental

# A level can be routed again in full, global route included. Run 14's
# top kept the guides and took 37 minutes, stalling on its antenna round,
# and run 15's stalled at 227 markers, where the route stage took 8 minutes
# from a full global route. Both had routed the diode nets again first. A
# round that changed nothing keeps its wires.
proc destroy_signal_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_from_scratch {report} {
  destroy_signal_wires
  pin_access
  global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { incr unrouted }
}

set route_args [list -output_drc ${prefix}_drc.rpt -verbose 1]
set routed [expr {$rerouted > 0 || [llength $moved] > 0}]
if {$routed} {
  if {$eco_route eq "scratch"} {
    route_from_scratch ${prefix}_congestion.rpt
    repair_antennas [lindex $antenna_cell 0] -iterations 3 -ratio_margin 30
    detailed_placement
  }
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

# Antenna rounds keep the wires and route only what the diodes change, as
# in the route stage. A route from scratch gave 25 to 28 new antenna nets
# each time (run 15's top), and an incremental round with a tenth of
# margin cleared 28 in 8 minutes.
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

if {!$routed && !$rounds} {
  filler_placement $fill_cells
}
global_connect
check_placement -verbose

write_db $build/7_eco_$round.odb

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
set repair_kind full
if {"-skip_buffer_removal" in $repair_options} { set repair_kind "without buffer removal" }
if {$sizing_only} { set repair_kind "sizing and pin swaps alone, after a fault" }
puts $summary [format "%-34s %s" "setup repair" $repair_kind]
puts $summary [format "%-34s %d" "cells added" $added]
puts $summary [format "%-34s %d" "rebuffer runs removed (buffers)" $chain_buffers]
puts $summary [format "%-34s %d" "of which macro-output buffers" $macro_buffers]
puts $summary [format "%-34s %d" "cells resized" $resized]
puts $summary [format "%-34s %d" "of which clock trim" $trim_resized]
puts $summary [format "%-34s %d" "clock trim nets on kept guides" $guides_kept]
puts $summary [format "%-34s %d" "cells moved out of keep-outs" [llength $moved]]
puts $summary [format "%-34s %d" "nets rerouted" $rerouted]
puts $summary [format "%-34s %d" "nets without wires at the route" $unrouted]
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "antenna repair rounds" $rounds]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
close $electrical
puts [exec cat $prefix.txt ${prefix}_electrical.txt]
