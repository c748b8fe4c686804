# ----------------------------------------------------------------------------
# ir_sources.tcl : supply feed points under the chip's TopMetal2 straps
# ----------------------------------------------------------------------------

# Run from the repository root:
#   LEVEL=element_partition [MDBF_BUILD=build] [ODB=...] [OUT=...] \
#     openroad -no_init -exit -threads 1 scripts/ir_sources.tcl
# Writes signoff/<level>.sources.toml for the level's sign-off file to include.

set level $::env(LEVEL)
set root  [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/$level/8_final.odb"}]
set out_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : "signoff/$level.sources.toml"}]

# ============================================================================
# Chip straps
# ============================================================================

# The chip's TopMetal2 straps run east to west, 10 um wide, VDD and VSS in
# turn, 200 um between straps of one net. The chip gives no offset, so the
# first VDD strap is taken as centred 50 um above the block's south edge,
# and the first VSS strap 100 um above that. Every figure is in the block's
# coordinates.
set chip_strap_width   10.0
set chip_strap_pitch   200.0
set chip_vdd_offset    50.0
set chip_vss_offset    [expr {$chip_vdd_offset + $chip_strap_pitch / 2}]
set strap_layer        TopMetal1

# ============================================================================
# Read
# ============================================================================

foreach path [list $root/tech/platform.tcl $odb_file flow/mistassini_dbf.tcl] {
  if {![file exists $path]} { error "ir_sources: missing $path" }
}
source $root/tech/platform.tcl
read_platform_lefs
if {$level eq "mistassini_dbf"} {
  set partition_lef $root/element_partition/views/element_partition.lef
  if {![file exists $partition_lef]} { error "ir_sources: missing $partition_lef" }
  read_lef $partition_lef
}
read_db $odb_file
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $strap_layer]

# The partition takes the chip's straps where they cross it in the top, so
# its own origin is moved by its place in the top's floorplan. Every copy
# sits at the same height, and the straps run east to west, so one copy
# stands for all four.
set top_settings [interp create]
$top_settings eval source flow/mistassini_dbf.tcl
set macro_places [$top_settings eval set macro_places]
set top_die      [$top_settings eval set die_area]
interp delete $top_settings

set origin_y 0.0
if {$level eq "element_partition"} {
  foreach {master instance location orientation} $macro_places {
    if {$instance eq "u_partition0"} { set origin_y [lindex $location 1] }
  }
  if {$origin_y == 0.0} { error "ir_sources: no place for u_partition0 in flow/mistassini_dbf.tcl" }
}
set chip_height [lindex $top_die 3]

# ============================================================================
# Crossings
# ============================================================================

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# Strap centres of one net in the level's own coordinates, over the whole
# top outline
proc chip_straps {offset} {
  global chip_strap_pitch chip_height origin_y
  set centres {}
  for {set y $offset} {$y < $chip_height} {set y [expr {$y + $chip_strap_pitch}]} {
    lappend centres [expr {$y - $origin_y}]
  }
  return $centres
}

set half [expr {$chip_strap_width / 2}]
set counts {}
foreach {net offset} [list VDD $chip_vdd_offset VSS $chip_vss_offset] {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} { error "ir_sources: no net $net in $odb_file" }
  set rows [chip_straps $offset]
  set points {}
  set straps 0

  # Only the level's own wires count. At the top the straps over the
  # partitions are the partitions' pins, which their own sources feed.
  foreach wire [$db_net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDY] <= [$box getDX]} continue
      incr straps
      set x  [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
      set y1 [um [$box yMin]]
      set y2 [um [$box yMax]]
      foreach centre $rows {
        if {$centre + $half <= $y1 || $centre - $half >= $y2} continue
        set y [expr {min(max($centre, $y1), $y2)}]
        lappend points [list [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  if {![llength $points]} { error "ir_sources: no $strap_layer strap of $net crosses a chip strap" }
  set sources($net) $points
  lappend counts $net [llength $points] $straps [llength $rows]
}

# ============================================================================
# Write
# ============================================================================

set handle [open $out_file w]
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# [file tail $out_file] : supply feed points of $level"
puts $handle "# ----------------------------------------------------------------------------"
puts $handle "# Generated by scripts/ir_sources.tcl from $level/[file tail $odb_file]; do not edit."
puts $handle "# Each point is where a chip TopMetal2 strap (width $chip_strap_width um, pitch"
puts $handle "# $chip_strap_pitch um per net, first VDD at y $chip_vdd_offset um and first VSS at"
puts $handle "# y $chip_vss_offset um in the top) crosses a $strap_layer strap of the same net."
if {$level eq "element_partition"} {
  puts $handle "# The partition's origin is at y $origin_y um in the top."
}
puts $handle ""
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  foreach point $sources($net) {
    puts $handle [format {  ["%s", %s, %s],} $strap_layer {*}$point]
  }
  puts $handle "\]"
}
close $handle

foreach {net points straps rows} $counts {
  puts [format "ir_sources: %-3s %4d points, %3d %s straps, %2d chip straps" $net $points $straps $strap_layer $rows]
}
puts "ir_sources: wrote $out_file"
