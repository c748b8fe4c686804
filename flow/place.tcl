# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and placed-timing checks
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

# ============================================================================
# Read
# ============================================================================

read_platform_lefs
if {$level eq "mistassini_dbf"} {
  read_lef build/element_partition/views/element_partition.lef
}
read_platform_libs
if {$level eq "mistassini_dbf"} {
  foreach corner $corners {
    read_liberty -corner $corner build/element_partition/views/element_partition_$corner.lib
  }
}
read_db $build/4_pdn.odb

# A name in the SDC that matches nothing is only a warning to the timer.
tee -variable sdc_log [list read_sdc constraints/$level.sdc]
set_platform_rc
set_platform_dont_use
set block [ord::get_db_block]
set failures {}

foreach line [split $sdc_log \n] {
  if {[regexp {not found} $line]} { lappend failures "constraint matches nothing: $line" }
}

# ============================================================================
# Input diodes
# ============================================================================

# Each partition input gets a diode on one of the two rows above its pin,
# the rows taken in turn so that pins 0.96 um apart fit. A parent's wire on
# the pin then meets the diode from the pin's own layer up (run 18's top,
# with the abstract's gate areas in view: four broadcast inputs over 200 on
# Metal3). The diodes are fixed before global placement, which leaves room
# for them. Added later and legalized, they lay 70 um from their pins
# (median), since the port buffers fill the rows there. The clock input gets none,
# because the tree builder crashed on a diode on the clock net (segfault in
# its macro latency balancing).
set input_diodes {}
if {$level eq "element_partition"} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set diode_master [[ord::get_db] findMaster [lindex $antenna_cell 0]]
  set half_width [expr {[$diode_master getWidth] / 2}]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] [$row getOrient] [[$row getBBox] xMin] [$row getSpacing]]
  }
  set rows [lrange [lsort -integer -index 0 -unique $rows] 0 1]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in $clock_ports} continue
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
  }

  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin centre bterm
    set index [llength $input_diodes]
    lassign [lindex $rows [expr {$index % 2}]] row_y orient row_x site
    set x [expr {$row_x + ($centre - $half_width - $row_x) / $site * $site}]
    set inst [odb::dbInst_create $block $diode_master input_antenna_$index]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lappend input_diodes [list $inst $bterm]
  }
  global_connect
}

# ============================================================================
# Bus region
# ============================================================================

# Global placement takes a region only as a power domain's group, so the
# region gets a domain of its own. The domain has no supply of its own,
# and every later stage sees an ordinary region.
set region_cells 0
if {[info exists bus_region] && [llength $bus_region]} {
  lassign $bus_region take leave box
  set region [odb::dbRegion_create $block bus_region]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region bus_group]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set member 0
    foreach pattern $take { if {[string match $pattern $name]} { set member 1 } }
    foreach pattern $leave { if {[string match $pattern $name]} { set member 0 } }
    if {!$member} continue
    $group addInst $inst
    incr region_cells
  }
  [odb::dbPowerDomain_create $block bus_domain] setGroup $group
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_gate_cell
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_cell} {
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} { return "" }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "place: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops by the port that clocks them
set scan_enable [port_net scan_en]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lappend flops($source) $inst
}
foreach source [array names flops] {
  if {![dict exists $scan_chains $source]} {
    lappend failures "[llength $flops($source)] scan flops clocked from '$source', which has no chain"
  }
}

# Stitching runs in vertical slices, one a chain, each a snake of rows from
# the south edge. A synchronizer's first stage is always followed by its
# second, so no chain ends on a first stage and only the second stage reads
# a first stage's output.
set band [ord::microns_to_dbu 20.0]
set chain_report {}
dict for {source chains} $scan_chains {
  if {![info exists flops($source)]} {
    lappend failures "no scan flops clocked from $source"
    continue
  }
  set units {}
  foreach inst $flops($source) {
    set name [$inst getName]
    if {[regexp {stage2} $name]} {
      set first [$block findInst [regsub {stage2} $name stage1]]
      if {$first ne "NULL"} continue
    }
    set unit [list $inst]
    if {[regexp {stage1} $name]} {
      set second [$block findInst [regsub {stage1} $name stage2]]
      if {$second ne "NULL"} { lappend unit $second }
    }
    lappend units [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $unit]
  }
  set units [lsort -integer -index 0 $units]
  set count [llength $chains]
  set size [expr {int(ceil([llength $units] / double($count)))}]

  for {set slice 0} {$slice < $count} {incr slice} {
    set chain [lindex $chains $slice]
    set members [lrange $units [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member x y unit
      set row [expr {$y / $band}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set order {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $member 2]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set enable [$inst findITerm SCE]
      if {[$enable getNet] eq "NULL"} { $enable connect $scan_enable }
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_scan]
      }
      set previous [$output getNet]
    }

    # The RTL ties each scan output low until stitching. The port moves to
    # the last flop's output net, and a tie cell left driving nothing goes.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[[$driver getMaster] getName] eq [lindex $tie_lo 0]} { odb::dbInst_destroy $driver }
        }
        odb::dbNet_destroy $old_net
      }
    }

    set last [lindex $order end]
    if {[regexp {stage1} [$last getName]]} {
      lappend failures "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    lappend chain_report [format "%-6s %-10s %6d  %s" $chain $source [llength $order] [$last getName]]
  }
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "last flop"]
puts $report [join $chain_report \n]
close $report

# ============================================================================
# Repair and legalization
# ============================================================================

# A single tie cell drove every tied pin of both table SRAMs, 680 um apart,
# and antenna repair then put 3,666 diodes on that one net (run 11). Each
# tied pin gets a tie cell of its own beside it.
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Ports get their buffers once the chains have reached them. Macro outputs
# are buffered here too, so that every stage times the paths that the
# routed block will have (run 24: 119 buffers at the partition and 93 at the
# top were first added by the ECO, where they gained the top 0.225 ns).
buffer_ports
estimate_parasitics -placement
set macro_buffers [buffer_macro_outputs place]
estimate_parasitics -placement

# scan_en and test_mode are held constant in the flow's timing, and repair
# left scan_en as one net to 2,300 scan flops (80 ns of slew at sign-off,
# run 11). They are repaired for slew, capacitance and fanout with the case
# analysis lifted, and held again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The input diodes join their pins' nets only now. Buffering moves every
# load of a net, so joined before buffer_ports and repair_design they would
# end up behind a port or fanout buffer (scan_en's in a trial).
foreach pair $input_diodes {
  lassign $pair inst bterm
  [$inst findITerm [lindex $antenna_cell 1]] connect [$bterm getNet]
}

detailed_placement
lassign [repair_weak_drivers place] weak_nets weak_resized weak_buffered
detailed_placement
estimate_parasitics -placement

# Setup repair against the stage's margin, so that the clock tree and the
# routes start with the slack they are expected to take away.
set margin [setup_margin place]
set wns_before [sta::worst_slack_scene [sta::find_scene $slow_corner] max]
# Without -skip_buffering the repair strung some 30 buf_1 cells in series on
# 20 um multiplier nets and ended 0.5 ns worse than it started; repair_design
# has already buffered for fanout and slew.
repair_timing -setup -setup_margin $margin -repair_tns 20 -skip_buffering
detailed_placement

# Legalization moves the repaired cells, so a second round recovers part of
# what it cost (-0.42 to -0.34 ns on the partition).
estimate_parasitics -placement
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
detailed_placement
optimize_mirroring
global_connect
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
estimate_parasitics -placement

# ============================================================================
# Timing
# ============================================================================

set slow [sta::find_scene $slow_corner]
set fast [sta::find_scene $fast_corner]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]

report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $build/reports/place_setup_paths.txt
report_checks -path_delay min -scenes $fast_corner -group_path_count 20 -sort_by_slack \
  -digits 3 > $build/reports/place_hold_paths.txt

# Hold at every SRAM input that a register drives, at both corners. Tied
# inputs (BIST, write masks, delay selects) are counted only.
set tie_masters [list [[ord::get_db] findMaster [lindex $tie_lo 0]] \
  [[ord::get_db] findMaster [lindex $tie_hi 0]]]
set hold_report [open $build/reports/place_sram_hold.txt w]
puts $hold_report [format "%-36s %-20s %10s %10s" instance pin slow fast]
set tied 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set constant 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getMaster] in $tie_masters} { set constant 1 }
    }
    if {$constant} {
      incr tied
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set row {}
    foreach scene [list $slow_corner $fast_corner] {
      tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -to $pin -format end -digits 3]
      set slack -
      foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> value]} {
          set slack $value
        }
      }
      lappend row $slack
    }
    puts $hold_report [format "%-36s %-20s %10s %10s" [$inst getName] [[$iterm getMTerm] getName] {*}$row]
  }
}
puts $hold_report "\ninputs tied to a constant: $tied"
close $hold_report

# ============================================================================
# Checks
# ============================================================================

tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
  lappend failures "$count unconstrained endpoints (see the log)"
}

# Macros inside the die, on the manufacturing grid, and clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName] lies outside the die"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
      break
    }
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set core [$block getCoreArea]
set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set row_um2 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_um2 [expr {$row_um2 + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_um2 0.0
set macro_um2 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
    incr cells
  }
}

set report [open $build/reports/place.txt w]
puts $report [format "%-32s %d" "cells" $cells]
puts $report [format "%-32s %d" "cells in the bus region" $region_cells]
puts $report [format "%-32s %.0f" "cell area (um2)" $cell_um2]
puts $report [format "%-32s %.1f" "core utilization (%)" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
puts $report [format "%-32s %.1f" "row utilization (%)" [expr {100.0 * $cell_um2 / $row_um2}]]
puts $report [format "%-32s %d" "macro-output buffers" $macro_buffers]
puts $report [format "%-32s %d" "weak drivers of long nets" $weak_nets]
puts $report [format "%-32s %d" "  resized" $weak_resized]
puts $report [format "%-32s %d" "  buffered beside the driver" $weak_buffered]
puts $report [format "%-32s %.3f" "setup WNS before repair (ns)" [expr {$wns_before * 1e9}]]
puts $report [format "%-32s %.3f" "setup WNS at $slow_corner (ns)" [expr {$wns * 1e9}]]
puts $report [format "%-32s %.3f" "setup TNS at $slow_corner (ns)" [expr {$tns * 1e9}]]
puts $report [format "%-32s %.3f" "placement margin (ns)" $margin]
puts $report [format "%-32s %.3f" "WNS less margin (ns)" [expr {$wns * 1e9 - $margin}]]
puts $report [format "%-32s %.3f" "hold WNS at $slow_corner (ns)" [expr {[sta::worst_slack_scene $slow min] * 1e9}]]
puts $report [format "%-32s %.3f" "hold WNS at $fast_corner (ns)" [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
puts $report ""
puts $report "checks failed: [llength $failures]"
foreach failure $failures { puts $report "  $failure" }
close $report
puts [exec cat $build/reports/place.txt]

if {[llength $failures]} {
  write_db $build/5_place_failed.odb
  error "place: [llength $failures] checks failed, see $build/reports/place.txt"
}

write_db $build/5_place.odb
