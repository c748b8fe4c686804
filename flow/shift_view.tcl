# ----------------------------------------------------------------------------
# shift_view.tcl : shift-mode timing view of one level and corner
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
set lib    $::env(OUTPUT)
file mkdir [file dirname $lib]

# One corner per session, as for the functional views
load_stage $build/8_final.odb [list $corner]

# Clock ports undriven and no source latency, as in the functional views,
# so that the chip's clock driver is not counted into every arc
set views_sdc 1
set ::clock_tree_built 1
read_mode_sdc shift
read_spef -corner $corner $build/spef/$corner.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_shift_$corner -cell_name $level $lib
