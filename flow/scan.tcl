# ----------------------------------------------------------------------------
# scan.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------

source build/tech/platform.tcl

set level $::env(LEVEL)
set build $::env(BUILD)

# ============================================================================
# Read
# ============================================================================

read_platform_lefs
read_platform_libs

# The top links the hardened partition by its abstract and timing views.
if {$level eq "mistassini_dbf"} {
  set views build/element_partition/views
  read_lef $views/element_partition.lef
  foreach corner $corners {
    read_liberty -corner $corner $views/element_partition_$corner.lib
  }
}

read_verilog $build/1_synth.v
link_design $level
set_platform_dont_use

# ============================================================================
# Scan replacement
# ============================================================================

# Chains never mix clocks: two on clk in a partition, two on clk and one on
# ring_clk at the top. Stitching by location follows global placement.
# scan_replace runs before the power grid, because it crashes on IHP once a
# grid exists.
set flops_before [llength [all_registers -cells]]
set_dft_config -clock_mixing no_mix -max_chains [expr {$level eq "mistassini_dbf" ? 3 : 2}]
report_dft_config
scan_replace

set plain {}
foreach inst [all_registers -cells] {
  set name [get_name [get_property $inst liberty_cell]]
  if {[regexp {^sg13g2_df} $name]} { lappend plain [get_full_name $inst] }
}

set report [open $build/reports/scan.txt w]
puts $report "sequential cells: $flops_before"
puts $report "flops left without a scan twin: [llength $plain]"
foreach name $plain { puts $report "  $name" }
close $report

if {[llength $plain]} {
  error "scan.tcl: [llength $plain] flops were not replaced, see $build/reports/scan.txt"
}

# ============================================================================
# Write
# ============================================================================

write_db $build/2_scan.odb
write_verilog $build/2_scan.v
