# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of one level and corner
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level  $::env(LEVEL)
set build  $::env(BUILD)
set corner $::env(CORNER)
set views  $build/views
file mkdir $views

# Only this corner's libraries are loaded. With several, write_timing_model
# gives the fast view the slow corner's clock-to-output, which hides hold
# misses at the top.
load_stage $build/8_final.odb [list $corner]

# The SDC leaves the clock port undriven in this session, because
# write_timing_model would add that driver to every arc.
set views_sdc 1
set ::clock_tree_built 1
read_mode_sdc flow
read_spef -corner $corner $build/spef/$corner.spef

# Timing view
set_clock_latency -source 0 [all_clocks]
set lib $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib

# The input figures hold only up to the edge that the SDC gives the data
# inputs, so that edge becomes the pins' max_transition.
if {[info exists data_input_slew]} {
  set limited {}
  foreach port $data_inputs {
    lappend limited [get_full_name $port]
  }
  set handle [open $lib]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set output {}
  set pin ""
  set count 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    lappend output $line
    if {[regexp {^\s*direction : input;} $line] && $pin in $limited} {
      lappend output "      max_transition : $data_input_slew;"
      incr count
      set pin ""
    }
  }
  if {$count != [llength $limited]} {
    error "views: max_transition written on $count of [llength $limited] data inputs"
  }
  set handle [open $lib w]
  puts $handle [join $output \n]
  close $handle
}

# Abstract, once, with the slow view
if {$corner ne $slow_corner} { exit }
set lef $views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# TopMetal1 holds only the supply straps, which are pins. The bloated
# obstruction covers them too, and the top's straps laid over them would
# then short to it, so the obstruction keeps only the gaps between straps.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set space [$layer getSpacing]
set die [$block getDieArea]
set straps {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer || [$box getDY] != [$die dy]} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
set rects {}
set start [$die xMin]
foreach strap [lsort -integer -index 0 -unique $straps] {
  lassign $strap left right
  if {$left - $space > $start} {
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $start] \
      [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [expr {$left - $space}]] \
      [ord::dbu_to_microns [$die yMax]]]
  }
  set start [expr {$right + $space}]
}
if {$start < [$die xMax]} {
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $start] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

set handle [open $lef]
set lines [split [read -nonewline $handle] \n]
close $handle
set output {}
set section ""
set replaced 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} { set section obs }
  if {$section in {obs top} && [regexp {^\s*LAYER } $line]} {
    set section [expr {[string trim $line] eq "LAYER TopMetal1 ;" ? "top" : "obs"}]
    lappend output $line
    if {$section eq "top"} {
      lappend output {*}$rects
      set replaced 1
    }
    continue
  }
  if {$section eq "top" && [regexp {^\s*RECT } $line]} continue
  if {[string trim $line] eq "END"} { set section "" }
  lappend output $line
}
if {!$replaced} { error "views: no TopMetal1 obstruction in $lef" }
set handle [open $lef w]
puts $handle [join $output \n]
close $handle

# Antenna data on the pins, from this database. The database's Tcl commands
# give no antenna areas of a master pin, so a Python session reads them.
exec openroad -python -no_init -exit -threads $::env(THREADS) flow/pin_antennas.py >@ stdout 2>@ stderr
