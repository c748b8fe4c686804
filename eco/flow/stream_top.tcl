# ----------------------------------------------------------------------------
# stream_top.tcl : top GDS from its final DEF and the partition's GDS
# ----------------------------------------------------------------------------

# The top's database stays as it is when only the partition changes, so
# its GDS is streamed again from its final DEF with the partition's new GDS
# and abstract. The stream is the final stage's own (flow/final.tcl).

source build/tech/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
if {$level ne "mistassini_dbf"} { error "stream_top: LEVEL must be mistassini_dbf" }
source flow/$level.tcl
file mkdir $build/logs

read_platform_lefs
read_lef build/element_partition/views/element_partition.lef
read_def $build/8_final.def

set lefs [platform_lefs]
set gds_files [list $cell_gds]
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set macro [[$inst getMaster] getName]
  if {[lsearch -exact $sram_macros $macro] >= 0 && [lsearch -exact $used $macro] < 0} { lappend used $macro }
}
foreach macro [lsort $used] { lappend gds_files $sram_gds($macro) }
lappend lefs build/element_partition/views/element_partition.lef
lappend gds_files build/element_partition/8_final.gds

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
puts "stream_top: [file normalize $build/8_final.gds]"
