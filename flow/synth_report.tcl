# ----------------------------------------------------------------------------
# synth_report.tcl : cell count and slow-corner timing after synthesis
# ----------------------------------------------------------------------------

source build/tech/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set slow  $slow_corner

# ============================================================================
# Read
# ============================================================================

foreach file [platform_libs $slow] { read_liberty $file }

# The top reads the partition's slow view once it exists.
set partition_lib build/element_partition/views/element_partition_$slow.lib
if {$level eq "mistassini_dbf" && [file exists $partition_lib]} {
  read_liberty $partition_lib
}

read_verilog $build/1_synth.v
link_design $level

set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc

# ============================================================================
# Cell count
# ============================================================================

# Logic cells leave out buffers, ties, macros and hardened blocks, as the
# planned sizes do.
set count(logic)  0
set count(buffer) 0
set count(tie)    0
set count(flop)   0
set count(gate)   0
set count(macro)  0
set area(logic)   0.0
set area(buffer)  0.0
set area(macro)   0.0
set area(flop)    0.0

foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set cell [get_property $inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    incr count(macro)
    continue
  }
  set name [get_name $cell]
  set cell_area [get_property $cell area]
  if {![string match sg13g2_* $name]} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + $cell_area}]
  } elseif {[string match sg13g2_buf_* $name]} {
    incr count(buffer)
    set area(buffer) [expr {$area(buffer) + $cell_area}]
  } elseif {[string match sg13g2_tie* $name]} {
    incr count(tie)
  } else {
    incr count(logic)
    set area(logic) [expr {$area(logic) + $cell_area}]
    if {[regexp {^sg13g2_s?df} $name]} {
      incr count(flop)
      set area(flop) [expr {$area(flop) + $cell_area}]
    }
    if {$name eq $clock_gate_cell} { incr count(gate) }
  }
}

set planned [expr {$level eq "mistassini_dbf" ? 13000 : 18000}]
set report [open $build/reports/synth_cells.txt w]
puts $report [format "%-34s %10s %14s" Item Count "Area (um2)"]
puts $report [format "%-34s %10d %14.0f" "logic cells, no buffers or ties" $count(logic) $area(logic)]
puts $report [format "%-34s %10d %14.0f" "  of which flops" $count(flop) $area(flop)]
puts $report [format "%-34s %10d %14s" "  of which clock gates" $count(gate) ""]
puts $report [format "%-34s %10d %14.0f" "buffers" $count(buffer) $area(buffer)]
puts $report [format "%-34s %10d %14s" "ties" $count(tie) ""]
puts $report [format "%-34s %10d %14.0f" "macros and hardened blocks" $count(macro) $area(macro)]
puts $report [format "%-34s %10d %14s" "planned logic cells" $planned ""]
puts $report [format "%-34s %10.1f %14s" "logic cells against plan (%)" [expr {100.0 * $count(logic) / $planned}] ""]
close $report

# ============================================================================
# Timing
# ============================================================================

# Before placement the reset and enable nets are unbuffered, so the
# asynchronous group shows their fanout, not the logic. Register paths are
# judged by the clock groups.
set report [open $build/reports/synth_slack.txt w]
puts $report [format "%-14s %12s" "Path group" "Worst (ns)"]
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
  set path [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  if {[llength $path]} {
    puts $report [format "%-14s %12.3f" $group [get_property [lindex $path 0] slack]]
  }
}
close $report

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end > $build/reports/synth_endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 3 > $build/reports/synth_paths.txt

puts [exec cat $build/reports/synth_cells.txt]
puts [exec cat $build/reports/synth_slack.txt]
