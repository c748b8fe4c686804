# ----------------------------------------------------------------------------
# check_targets.tcl : floorplan and scan targets of a placed level
# ----------------------------------------------------------------------------

# Run from the repository root:
#   LEVEL=element_partition [ODB=...] openroad -no_init -exit scripts/check_targets.tcl
# Exits 1 on the first run with any miss, after listing every miss.

set level $::env(LEVEL)
set build build/$level
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/5_place.odb"}]
set floorplan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/3_floorplan.odb"}]

source build/tech/platform.tcl
source flow/$level.tcl

set misses {}
set checked 0

# A miss whose key (targets_CATEGORY_LEVEL) stands in signoff/pending is
# printed as pending and does not fail the run.
set pending {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(targets_\S+)} $line -> key]} { lappend pending $key }
  }
  close $stream
}

proc miss {category text} {
  global misses pending level
  if {[lsearch -exact $pending "targets_${category}_$level"] >= 0} {
    puts "PENDING $text"
  } else {
    lappend misses $text
  }
}

proc um {dbu} {
  global block
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# ============================================================================
# Targets
# ============================================================================

# Block outline about 3:2 with the long edge south, partitions starting at
# 52% and channels of at most 30 um (Mistassini-DBF block specification,
# section 8).
set utilization_window  {50.0 54.0}
set channel_limit       30.0
set aspect_window       {1.3 1.7}
set chain_limit         2000

array set top_layer {
  element_partition Metal5
  mistassini_dbf    TopMetal1
}
array set max_chains {
  element_partition 2
  mistassini_dbf    3
}

# ============================================================================
# Floorplan utilization
# ============================================================================

if {$level eq "element_partition"} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set block [[$floorplan_db getChip] getBlock]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} { continue }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  lassign $utilization_window low high
  incr checked
  if {$utilization < $low || $utilization > $high} {
    miss utilization [format "utilization at floorplan %.1f%% outside %.1f to %.1f%%" $utilization $low $high]
  }
  puts [format "utilization at floorplan   %.1f%%" $utilization]

  # Rows nearest the planned start utilization on the core's width
  set row_ys {}
  foreach row [$block getRows] {
    lappend row_ys [[$row getBBox] yMin]
  }
  set row_ys [lsort -integer -unique $row_ys]
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set rows [llength $row_ys]
  set planned_rows [expr {$used / ($planned_utilization / 100.0) / [um [$core dx]] / $row_height}]
  incr checked
  if {abs($rows - $planned_rows) > 0.5} {
    miss outline [format "%d rows, %.0f put the core at %.1f%%" $rows $planned_rows $planned_utilization]
  }
  puts [format "rows                      %d (%.2f at %.1f%%)" $rows $planned_rows $planned_utilization]
  odb::dbDatabase_destroy $floorplan_db
}

read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]

# ============================================================================
# Outline and macros
# ============================================================================

if {$level eq "mistassini_dbf"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign $aspect_window low high
  incr checked
  if {$aspect < $low || $aspect > $high} {
    miss outline [format "outline aspect %.2f outside %.1f to %.1f (long edge south)" $aspect $low $high]
  }
}

set placed_macros {}
foreach {master pattern location orientation} $macro_places {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} { continue }
    incr found
    incr checked
    lappend placed_macros $inst
    if {[$inst getOrient] ne $orientation} {
      miss macros "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    if {![$inst isFixed]} {
      miss macros "[$inst getName] is not fixed"
    }
  }
  if {$found != 1} {
    miss macros "$found instances of $master match $pattern, expected 1"
  }
}

# channels between partitions, west to east
if {$level eq "mistassini_dbf"} {
  set edges {}
  foreach inst $placed_macros {
    if {[[$inst getMaster] getName] eq "element_partition"} {
      set box [$inst getBBox]
      lappend edges [list [um [$box xMin]] [um [$box xMax]]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    set channel [expr {[lindex $edges $i 0] - [lindex $edges [expr {$i - 1}] 1]}]
    incr checked
    if {$channel > $channel_limit + 1e-6} {
      miss outline [format "channel %d is %.2f um, limit %.1f um" $i $channel $channel_limit]
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# No standard cell inside a macro's halo, and none in the band in front of a
# table SRAM's pin edge.
lassign $macro_halo halo_x halo_y
set dbu [$block getDbUnitsPerMicron]
foreach macro $placed_macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  if {[info exists table_ram] && [[$macro getMaster] getName] eq $table_ram && [info exists pin_edge_keepout]} {
    set band [expr {round($pin_edge_keepout * $dbu)}]
    switch [$macro getOrient] {
      R90  { set x1 [expr {[$box xMax] + $band}] }
      R270 { set x0 [expr {[$box xMin] - $band}] }
    }
  }
  incr checked
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} { continue }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      miss keepout "[$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# ============================================================================
# Pins: sides, order and layers
# ============================================================================

proc expand {names} {
  set out {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} { lappend out "$base\[$bit\]" }
    } else {
      lappend out $name
    }
  }
  return $out
}

# the edge that the pin shape touches
proc pin_place {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] <= [$die yMin]} { return [list south $x $layer] }
      if {[$box yMax] >= [$die yMax]} { return [list north $x $layer] }
      if {[$box xMin] <= [$die xMin]} { return [list west $y $layer] }
      if {[$box xMax] >= [$die xMax]} { return [list east $y $layer] }
      return [list inside $x $layer]
    }
  }
  return {}
}

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $top_layer($level)] getRoutingLevel]
set listed {}
foreach {field edge layers first pitch} $pin_fields {
  set previous {}
  foreach name [expand [join $pin_order($field)]] {
    lappend listed $name
    set bterm [$block findBTerm $name]
    incr checked
    if {$bterm eq "NULL"} {
      miss pins "pin $name of field $field does not exist"
      continue
    }
    set place [pin_place $bterm]
    if {$place eq ""} {
      miss pins "pin $name is not placed"
      continue
    }
    lassign $place side position layer
    if {$side ne $edge} {
      miss pins "pin $name is on the $side edge, planned $edge"
    }
    if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
      miss layers "pin $name is on $layer, above $top_layer($level)"
    }
    if {$previous ne ""} {
      set step [expr {$position - $previous}]
      if {($pitch > 0 && $step <= 0) || ($pitch < 0 && $step >= 0)} {
        miss pins "pin $name is out of the planned order in field $field"
      }
    }
    set previous $position
  }
}

# every signal port is in a field
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    miss pins "port [$bterm getName] is in no planned pin field"
  }
}
incr checked

# ============================================================================
# Routing layers
# ============================================================================

incr checked
if {[info exists route_top_layer] && $route_top_layer ne $top_layer($level)} {
  miss layers "flow routes signals up to $route_top_layer, planned $top_layer($level)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  # A routed database's wires are read through a decoder, since dbWire
  # has no list of its shapes.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] <= $highest} { continue }
    miss layers "net [$net getName] is routed on [$layer getName]"
    break
  }
}

# ============================================================================
# Scan chains
# ============================================================================

# A chain is followed from its scan_in port through each flop's scan input
# (SCD) to the next, across buffers and inverters, until it reaches its
# scan_out port.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach next [scan_loads [$out getNet]] { lappend found $next }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { incr scan_flops }
  }
}

set chains 0
dict for {clock numbers} $scan_chains {
  foreach chain $numbers {
    incr chains
    incr checked
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      miss chains "chain $chain has no scan_in port"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$length <= $scan_flops} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        miss chains "chain $chain forks or stops after $length flops at net [$net getName]"
        break
      }
      lassign [lindex $loads 0] kind item
      if {$kind eq "port"} {
        if {[$item getName] ne "scan_out\[$chain\]"} {
          miss chains "chain $chain ends on [$item getName]"
        }
        set ended 1
        break
      }
      incr length
      set last $item
      set clock_net [[$item findITerm CLK] getNet]
      if {$clock_net ne "NULL"} { dict set clocks [$clock_net getName] 1 }
      set net [[$item findITerm Q] getNet]
      if {$net eq "NULL"} {
        miss chains "chain $chain stops at [$item getName], whose Q is open"
        break
      }
    }
    incr chained $length
    if {$ended && $length == 0} { miss chains "chain $chain holds no flop" }
    if {$length > $chain_limit} { miss chains "chain $chain holds $length flops, limit $chain_limit" }
    if {$last ne "" && [regexp {(reset_sync|sync2|u_sync)[^/]*[./]stage1} [$last getName]]} {
      miss chains "chain $chain ends on a synchronizer's first stage [$last getName]"
    }
    puts [format "chain %-3d %-10s %5d flops" $chain $clock $length]
  }
}
incr checked
if {$chains != $max_chains($level)} {
  miss chains "$chains chains listed, planned $max_chains($level)"
}
if {$chained != $scan_flops} {
  miss chains "$chained of $scan_flops scan flops are on a chain"
}

# ============================================================================
# Verdict
# ============================================================================

foreach text $misses { puts "MISS $text" }
puts "$checked targets checked on $level, [llength $misses] missed"
if {[llength $misses] > 0} { exit 1 }
