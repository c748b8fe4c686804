# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, GDS, extraction and timing
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports $build/spef

load_stage $build/7_eco.odb
set ::clock_tree_built 1
read_mode_sdc flow
set block [ord::get_db_block]
set start [clock seconds]

# ============================================================================
# Database, DEF and netlists
# ============================================================================

global_connect
write_db $build/8_final.odb
write_def $build/8_final.def

# Fill has no function and no Liberty cell, so the netlist leaves it out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getName] in $fill_cells || [$master getName] in $decap_cells} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/8_final.v
write_verilog -include_pwr_gnd $build/8_final_physical.v

foreach mode {func shift} {
  read_mode_sdc $mode
  write_sdc -no_timestamp $build/8_final_$mode.sdc
}
read_mode_sdc flow

# ============================================================================
# GDS
# ============================================================================

# The KLayout technology is a run-time copy with this level's LEFs. Its LEF
# paths would count from the DEF's folder, so they are written absolute.
set lefs [platform_lefs]
set gds_files [list $cell_gds]
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set macro [[$inst getMaster] getName]
  if {[lsearch -exact $sram_macros $macro] >= 0 && [lsearch -exact $used $macro] < 0} { lappend used $macro }
}
foreach macro [lsort $used] { lappend gds_files $sram_gds($macro) }
if {$level eq "mistassini_dbf"} {
  lappend lefs build/element_partition/views/element_partition.lef
  lappend gds_files build/element_partition/8_final.gds
}

set handle [open $klayout_tech]
set lyt [read $handle]
close $handle
set lef_entries ""
foreach lef $lefs { append lef_entries "<lef-files>[file normalize $lef]</lef-files>" }
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt
regsub {<map-file>[^<]*</map-file>} $lyt "<map-file>[file normalize $gds_layer_map]</map-file>" lyt
set handle [open $build/klayout.lyt w]
puts -nonewline $handle $lyt
close $handle

exec klayout -b -zz -r flow/stream.py -rd tech=[file normalize $build/klayout.lyt] \
  -rd def_file=[file normalize $build/8_final.def] -rd top=$level \
  -rd gds=[join [lmap file $gds_files {file normalize $file}] " "] \
  -rd out=[file normalize $build/8_final.gds] > $build/logs/stream.log 2>@1

# ============================================================================
# Extraction
# ============================================================================

# The kit's rules hold the nominal process only. Sign-off takes their
# capacitance times 1.12 at the slow corner and 0.88 at the fast one, and
# so does the flow.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# adjust_rc scales the extraction as made, not the last adjustment.
foreach corner $corners {
  set factor [expr {$corner eq $slow_corner ? 1.12 : ($corner eq $fast_corner ? 0.88 : 1.0)}]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build/spef/$corner.spef
}

# A load set after the SPEF is timed wrongly until the SPEF is read again,
# so each mode's SDC is followed by the SPEF.
proc read_spefs {} {
  global corners build
  foreach corner $corners {
    read_spef -corner $corner $build/spef/$corner.spef
  }
}

# ============================================================================
# Final timing
# ============================================================================

set summary [open $build/reports/final.txt w]
timing_header $summary
foreach mode {func shift} {
  read_mode_sdc $mode
  read_spefs
  timing_row $summary "extracted ($mode)"
  report_checks -path_delay max -scenes $slow_corner -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $build/reports/final_setup_paths_$mode.txt
  report_checks -path_delay min -scenes [list $slow_corner $fast_corner] -group_path_count 20 \
    -sort_by_slack -digits 3 > $build/reports/final_hold_paths_$mode.txt
}
read_mode_sdc flow
read_spefs
report_clock_skew -setup -digits 3 > $build/reports/final_skew.txt

puts $summary ""
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $physical} { incr cells }
}
puts $summary [format "%-34s %d" "cells without fill" $cells]
puts $summary [format "%-34s %s" "worst SRAM input hold (ns)" \
  [report_sram_hold $build/reports/final_sram_hold.txt]]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
puts [exec cat $build/reports/final.txt]
