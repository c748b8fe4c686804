# ----------------------------------------------------------------------------
# pdn.tcl : power grid of one level, with grid and SRAM via checks
# ----------------------------------------------------------------------------

source build/tech/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

read_platform_lefs
if {$level eq "mistassini_dbf"} {
  read_lef build/element_partition/views/element_partition.lef
}
read_db $build/3_floorplan.odb
set block [ord::get_db_block]

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Metal5 straps sit between rails, in the middle of a row, because a strap
# over a rail blocks that rail's stacked vias up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  -starts_with POWER -extend_to_boundary
# The rail vias keep five cuts across however wide the TopMetal1 strap is,
# so that the stacks block no more Metal2 and Metal4 tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 5
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grids
# ============================================================================

if {$level eq "element_partition"} {
  # The turned table SRAMs' Metal4 bars run east-west, under the core's
  # TopMetal1 straps, which are joined to them by stacked Via4 and TopVia1.
  # The grid has no straps of its own: its own TopMetal1 straps would cut
  # the core's over the macro and leave it with no path to the pins.
  define_pdn_grid -name table_ram -macro -cells $table_ram -orient {R90 R270} \
    -halo $sram_halo -grid_over_boundary
  add_pdn_connect -grid table_ram -layers {Metal4 TopMetal1}
} else {
  # The flipped capture SRAMs keep their Metal4 bars upright, so Metal5
  # straps cross them and the core's TopMetal1 straps join those.
  define_pdn_grid -name capture_ram -macro -cells $capture_rams -orient {MX} \
    -halo $sram_halo -grid_over_boundary
  add_pdn_stripe -grid capture_ram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch \
    -offset $sram_m5_offset -starts_with POWER
  add_pdn_connect -grid capture_ram -layers {Metal4 Metal5}
  add_pdn_connect -grid capture_ram -layers {Metal5 TopMetal1}
}

pdngen

# pdngen takes each partition for an obstruction and stops the TopMetal1
# straps one spacing short of it. Each strap that ends there is carried on
# onto the partition's own strap, which it overlaps by a strap width.
if {$level eq "mistassini_dbf"} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set reach [ord::microns_to_dbu 10.0]
  set overlap [ord::microns_to_dbu $tm1_width]
  set joined 0
  set unmatched 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "element_partition"} continue
    set box [$inst getBBox]
    lassign [$inst getOrigin] origin_x origin_y
    foreach net {VDD VSS} {
      # The partition's own straps of this net, by x. A top strap that
      # meets none of them stops short, since the rest of the partition's
      # TopMetal1 is an obstruction (run 13: three VSS shorts there).
      set targets {}
      foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne $layer} continue
          lappend targets [list [expr {$origin_x + [$pin_box xMin]}] [expr {$origin_x + [$pin_box xMax]}]]
        }
      }
      foreach wire [[$block findNet $net] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
          if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
          if {[$shape yMax] >= [$box yMin] || [$shape yMax] < [$box yMin] - $reach} continue
          set covered 0
          foreach target $targets {
            lassign $target left right
            if {[$shape xMin] >= $left && [$shape xMax] <= $right} { set covered 1 }
          }
          if {!$covered} {
            incr unmatched
            continue
          }
          odb::dbSBox_create $wire $layer [$shape xMin] [$shape yMax] [$shape xMax] \
            [expr {[$box yMin] + $overlap}] STRIPE
          incr joined
        }
      }
    }
  }
  puts "pdn: $joined straps carried onto the partitions, $unmatched left short"
}

# ============================================================================
# Checks
# ============================================================================

set failures {}

set report [open $build/reports/power_grid.txt w]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/reports/power_grid_$net.txt} message]} {
    lappend failures "check_power_grid $net: $message"
    puts $report [format "%-4s failed (%s)" $net $message]
  } else {
    puts $report [format "%-4s connected" $net]
  }
}

# TopMetal2 belongs to the chip.
set chip_layer [[ord::get_db_tech] findLayer TopMetal2]
set chip_shapes 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $chip_layer} { incr chip_shapes }
    }
  }
}
puts $report [format "%-4s %d shapes" TopMetal2 $chip_shapes]
close $report
if {$chip_shapes} { lappend failures "$chip_shapes grid shapes on TopMetal2" }

# Corners of a master's pin box after the instance's orientation
proc place_box {inst box} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$origin xMin]
  set y0 [$origin yMin]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  switch [$inst getOrient] {
    R0   { set corners [list $x1 $y1 $x2 $y2] }
    MX   { set corners [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY   { set corners [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { set corners [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    R90  { set corners [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2] }
    R270 { set corners [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]] }
    default { error "pdn: no rule for orientation [$inst getOrient]" }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
}

# Vias from Metal4 up, by net: {x1 y1 x2 y2} of each
foreach net {VDD VSS} {
  set vias($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] ne $sram_supply_layer} continue
      lappend vias($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Every Metal4 bar of every SRAM supply pin must be crossed by two straps
# of its net at least, so that no bar hangs on a single via stack.
set report [open $build/reports/sram_vias.txt w]
puts $report [format "%-36s %-10s %5s %6s %14s" instance pin bars vias "fewest per bar"]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
  foreach pin $sram_supply_pins {
    set iterm [$inst findITerm $pin]
    set net [[$iterm getNet] getName]
    set bars 0
    set total 0
    set fewest ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $sram_supply_layer} continue
        lassign [place_box $inst $shape] x1 y1 x2 y2
        set count 0
        foreach via $vias($net) {
          lassign $via vx1 vy1 vx2 vy2
          if {$vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} { incr count }
        }
        incr bars
        incr total $count
        if {$fewest eq "" || $count < $fewest} { set fewest $count }
      }
    }
    puts $report [format "%-36s %-10s %5d %6d %14s" [$inst getName] $pin $bars $total $fewest]
    if {$fewest eq "" || $fewest < 2} {
      lappend failures "[$inst getName]/$pin: a bar has $fewest vias"
    }
  }
}
close $report
puts [exec cat $build/reports/sram_vias.txt]

if {[llength $failures]} {
  foreach failure $failures { puts "pdn: $failure" }
  error "pdn: [llength $failures] grid checks failed"
}

write_db $build/4_pdn.odb
