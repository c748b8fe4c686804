# ----------------------------------------------------------------------------
# targets_bad.tcl : placed partition with three planted floorplan faults
# ----------------------------------------------------------------------------

# Writes build/targets_bad/5_place.odb from the placed partition with a table
# SRAM turned to R0, one element pin moved to the north edge and one scan
# flop taken off its chain, and build/targets_bad/3_floorplan.odb from the
# floorplan with two rows added on top. scripts/check_targets.tcl must
# report all four.

read_db build/element_partition/5_place.odb
set block [ord::get_db_block]

# table SRAM unrotated
foreach inst [$block getInsts] {
  if {[string match *tap0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# element pin on the north edge
set bterm [$block findBTerm {elem0_i[0]}]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [$box xMin] [expr {[$die yMax] - $height}] [$box xMax] [$die yMax]
  $moved setPlacementStatus FIRM
}

# scan input of one flop left open
set done 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL" && !$done} {
    $scan_input disconnect
    set done 1
  }
}

file mkdir build/targets_bad
write_db build/targets_bad/5_place.odb

# two rows over the planned count
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db build/element_partition/3_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set top_y 0
foreach row [$floorplan_block getRows] {
  if {[[$row getBBox] yMax] > $top_y} {
    set top_y [[$row getBBox] yMax]
    set top_row $row
  }
}
set site [$top_row getSite]
set origin [$top_row getOrigin]
foreach index {1 2} {
  odb::dbRow_create $floorplan_block extra_row_$index $site [lindex $origin 0] \
    [expr {$top_y + ($index - 1) * [$site getHeight]}] R0 HORIZONTAL [$top_row getSiteCount] [$site getWidth]
}
odb::write_db $floorplan_db build/targets_bad/3_floorplan.odb
