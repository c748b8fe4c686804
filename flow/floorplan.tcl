# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and rows of one level
# ----------------------------------------------------------------------------

source build/tech/platform.tcl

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

# The scan netlist once it exists, the synthesized one before
if {[file exists $build/2_scan.odb]} {
  read_db $build/2_scan.odb
} else {
  read_verilog $build/1_synth.v
  link_design $level
}
read_sdc constraints/$level.sdc
set_platform_rc
set block [ord::get_db_block]

# ============================================================================
# Outline and rows
# ============================================================================

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Rows stay only where the level's own cells go.
if {[info exists row_top]} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > [ord::microns_to_dbu $row_top]} { odb::dbRow_destroy $row }
  }
}
make_platform_tracks

# ============================================================================
# Macros
# ============================================================================

# Pin edge of an SRAM placed in each orientation (its pins are on its own
# south edge)
set pin_edge {R0 south MX north R90 east R270 west MY south R180 north}

set placed {}
foreach {master pattern location orientation} $macro_places {
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $master $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  # place_macro checks a turned macro against its upright size, so the
  # database places it: the location is the lower-left corner after turning.
  $inst setOrient $orientation
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "floorplan: macro [$inst getName] ([[$inst getMaster] getName]) has no place"
  }
}

# ============================================================================
# Halos and keep-outs
# ============================================================================

cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# Cells stay clear of the band in front of each SRAM's pins, which the
# Metal2 escapes and the read-data registers' wires need. The band runs on
# past the macro's ends by the halo, since rows remain there outside the
# halo's width (run 14: a tie cell and a gate placed just past the ends).
foreach inst $placed {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  set band [ord::microns_to_dbu $pin_edge_keepout]
  set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
  set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
  lassign [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]] x1 y1 x2 y2
  switch [dict get $pin_edge [$inst getOrient]] {
    east  { set area [list [$box xMax] $y1 [expr {[$box xMax] + $band}] $y2] }
    west  { set area [list [expr {[$box xMin] - $band}] $y1 [$box xMin] $y2] }
    north { set area [list $x1 [$box yMax] $x2 [expr {[$box yMax] + $band}]] }
    south { set area [list $x1 [expr {[$box yMin] - $band}] $x2 [$box yMin]] }
  }
  odb::dbBlockage_create $block {*}$area
}

# The kit's cells tie their own wells: its library has no well-tap or
# end-cap cell, which is checked here so that a new library cannot slip by.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      error "floorplan: [$master getName] is a [$master getType] cell, and no tap rule is set"
    }
  }
}

# ============================================================================
# Pins
# ============================================================================

# One name per bit, MSB first
proc expand_pins {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> bus high low]} {
      for {set i $high} {$i >= $low} {incr i -1} { lappend bits "$bus\[$i\]" }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# place_pin reports every pin it centres on its track.
suppress_message PPL 70

set pinned {}
foreach {field edge layers first pitch} $pin_fields {
  set names [expand_pins [concat {*}$pin_order($field)]]
  set position $first
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "floorplan: pin $name of field $field is not a port of $level"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    set size $pin_size
    if {$edge in {west east}} { set size [lreverse $pin_size] }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend pinned $name
    set position [expr {$position + $pitch}]
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $pinned [$bterm getName]] < 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: [lrange $unplaced 0 19]"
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}
set utilization [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-24s %s" "die (um)" $die_area]
puts $report [format "%-24s %s" "core (um)" [list \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]]
puts $report [format "%-24s %.0f" "core area (um2)" $core_um2]
puts $report [format "%-24s %.0f" "cell area (um2)" $cell_um2]
puts $report [format "%-24s %.0f" "macro area (um2)" $macro_um2]
puts $report [format "%-24s %.0f" "row area (um2)" $row_um2]
if {[info exists planned_utilization]} {
  puts $report [format "%-24s %.1f (planned %.1f)" "core utilization (%)" $utilization $planned_utilization]
} else {
  puts $report [format "%-24s %.1f" "core utilization (%)" $utilization]
}
puts $report [format "%-24s %.1f" "row utilization (%)" [expr {100.0 * $cell_um2 / $row_um2}]]
puts $report [format "%-24s %d" "rows" [llength [$block getRows]]]

# Register-to-register slack without wires. Other groups are left out,
# and so is an endpoint whose worst path runs through a net of more than
# 64 loads, because high-fanout nets such as the reset get their buffers
# only at placement. At the top the synchronized reset reaches the
# partitions' rst_n pins in group clk over one net of 1,094 loads, while
# the datapath nets on the worst paths of both levels have 10 at most.
set floorplan_fanout_limit 64
set ends [find_timing_paths -path_delay max -path_group clk -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack -scenes $slow_corner]
if {![llength $ends]} { error "floorplan: no setup path in group clk" }
set wns ""
set left_out 0
foreach end $ends {
  set buffered 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ni {output inout}} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 > $floorplan_fanout_limit} {
      set buffered 1
      break
    }
  }
  if {!$buffered} {
    set wns [get_property $end slack]
    break
  }
  incr left_out
}
if {$wns eq ""} { error "floorplan: every one of [llength $ends] setup paths runs through a net of more than $floorplan_fanout_limit loads" }
set margin [setup_margin floorplan]
puts $report [format "%-32s %.3f" "setup WNS at $slow_corner (ns)" $wns]
puts $report [format "%-32s %.3f" "WNS less margin (ns)" [expr {$wns - $margin}]]
puts $report [format "%-32s %d" "endpoints left out (fanout)" $left_out]
puts $report ""
puts $report [format "%-40s %-34s %-22s %s" instance master "lower left (um)" orientation]
foreach inst $placed {
  set box [$inst getBBox]
  puts $report [format "%-40s %-34s %-22s %s" [$inst getName] [[$inst getMaster] getName] \
    [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] [$inst getOrient]]
}
puts $report ""
puts $report [format "%-12s %-6s %-8s %-12s %s" field edge pins first last]
foreach {field edge layers first pitch} $pin_fields {
  set count [llength [expand_pins [concat {*}$pin_order($field)]]]
  puts $report [format "%-12s %-6s %-8d %-12.2f %.2f" $field $edge $count $first \
    [expr {$first + ($count - 1) * $pitch}]]
}
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/3_floorplan.odb
