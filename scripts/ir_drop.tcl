# ----------------------------------------------------------------------------
# ir_drop.tcl : static IR drop of one level against its share
# ----------------------------------------------------------------------------

# Run from the repository root:
#   LEVEL=element_partition [MDBF_BUILD=build] [ODB=...] [SOURCES=...] [VCD=... VCD_SCOPE=...] \
#     [REPORTS=...] openroad -no_init -exit -threads 4 scripts/ir_drop.tcl
# Exits 1 on a missing input, a source off the grid, or a drop over the share.

set level  $::env(LEVEL)
set root   [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set odb_file     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$root/$level/8_final.odb"}]
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "signoff/$level.sources.toml"}]
set reports      [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/$level/reports"}]

# ============================================================================
# Shares
# ============================================================================

# Static drop per rail, as a share of the nominal supply at the typical
# corner (1.2% is 14.4 mV)
set supply_volts 1.2
set corner       typ_1p20V_25C
array set share_pct {
  element_partition 1.2
  mistassini_dbf    0.8
}

# Without a workload trace every net toggles in one clock cycle of five.
# Activity carried from the inputs through the timer instead compounds in
# the arithmetic, and gave the placed partition several times the power.
set net_activity 0.2

# Each source is a square as wide as the chip strap over it.
set source_size 10.0

# ============================================================================
# Inputs
# ============================================================================

set inputs [list $root/tech/platform.tcl $odb_file $sources_file constraints/$level.sdc \
  $root/$level/spef/$corner.spef]
if {$level eq "mistassini_dbf"} {
  lappend inputs $root/element_partition/views/element_partition.lef
}
if {[info exists ::env(VCD)]} { lappend inputs $::env(VCD) }
set missing {}
foreach path $inputs {
  if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} { error "ir_drop: missing [join $missing {, }]" }
file mkdir $reports

# Feed points by net, in um
proc read_sources {path} {
  set handle [open $path]
  set points {}
  set net ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\]} $line]} { set net "" }
    if {$net ne "" && [regexp {\[\s*"(\w+)"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\]} $line -> layer x y]} {
      dict lappend points $net [list $layer $x $y]
    }
  }
  close $handle
  return $points
}
set sources [read_sources $sources_file]
foreach net {VDD VSS} {
  if {![dict exists $sources $net]} { error "ir_drop: $sources_file gives no sources for $net" }
}

# ============================================================================
# Design and power
# ============================================================================

source $root/tech/platform.tcl
read_platform_lefs
if {$level eq "mistassini_dbf"} {
  read_lef $root/element_partition/views/element_partition.lef
}
read_platform_libs [list $corner]
read_db $odb_file

set ::SIGNOFF_MODE func
read_sdc constraints/$level.sdc
read_spef -corner $corner $root/$level/spef/$corner.spef

if {[info exists ::env(VCD)]} {
  read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
  set activity "from [file tail $::env(VCD)]"
} else {
  set_power_activity -global -activity $net_activity
  set activity "every net at $net_activity per cycle, clocks aside"
}

# Fill, decap and antenna cells sit on the grid but draw nothing, so the
# worst drop is read at the other instances.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells || $master in $decap_cells || $master eq [lindex $antenna_cell 0]} {
    dict set physical [string map {\\ {}} [$inst getName]] 1
  }
}

# A hardened partition has no power in its timing view. At the top it
# draws nothing, since its current comes in through its own crossings.
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "element_partition"} { incr partitions }
}

# ============================================================================
# Analysis
# ============================================================================

set failures {}
set rows {}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner

foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set vsrc $reports/ir_$net.vsrc
  set handle [open $vsrc w]
  set layers {}
  foreach point [dict get $sources $net] {
    lassign $point layer x y
    lappend layers $layer
    puts $handle [format "%.3f,%.3f,%.3f,%.4f" $x $y $source_size $volts]
  }
  close $handle
  set layers [lsort -unique $layers]

  set voltage_file $reports/ir_$net.voltage.csv
  file delete $voltage_file
  tee -variable log [list analyze_power_grid -net $net -corner $corner \
    -vsrc $vsrc -voltage_file $voltage_file]

  # The solver invents its own feed when no source lands on a node.
  if {[regexp {PSM-007[0-9]\]} $log]} {
    lappend failures "$net: sources do not land on the grid, see the log"
  }
  if {![file exists $voltage_file]} {
    lappend failures "$net: analyze_power_grid wrote no voltages"
    continue
  }

  # Worst drop over the instances' supply pins
  set handle [open $voltage_file]
  gets $handle header
  set columns [split $header ,]
  set inst_column [lsearch -regexp $columns {(?i)instance}]
  set volt_column [lsearch -regexp $columns {(?i)^\s*voltage}]
  set x_column [lsearch -regexp $columns {(?i)x\s*loc}]
  set y_column [lsearch -regexp $columns {(?i)y\s*loc}]
  if {$inst_column < 0 || $volt_column < 0} {
    close $handle
    lappend failures "$net: unexpected header in $voltage_file: $header"
    continue
  }
  set worst -1.0
  set where ""
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[dict exists $physical [string map {\\ {}} [lindex $fields $inst_column]]]} continue
    set value [lindex $fields $volt_column]
    if {![string is double -strict $value]} continue
    incr count
    set drop [expr {abs($value - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [lindex $fields $inst_column] [lindex $fields $x_column] [lindex $fields $y_column]]
    }
  }
  close $handle
  if {$count == 0} {
    lappend failures "$net: no instance voltages in $voltage_file"
    continue
  }

  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set limit_mv [expr {10.0 * $share_pct($level) * $supply_volts}]
  set verdict [expr {$drop_pct <= $share_pct($level) ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    lappend failures [format "%s: %.2f mV (%.3f%%) over the %.1f%% share at %s" \
      $net [expr {1e3 * $worst}] $drop_pct $share_pct($level) [lindex $where 0]]
  }
  lappend rows [format "%-4s %8d %-10s %9.2f %9.3f %9.2f %-5s %s" $net \
    [llength [dict get $sources $net]] [join $layers ,] [expr {1e3 * $worst}] $drop_pct $limit_mv \
    $verdict $where]
}

# ============================================================================
# Report
# ============================================================================

set report $reports/ir_drop.txt
set handle [open $report w]
puts $handle "level          $level"
puts $handle "database       [file tail $odb_file] ([clock format [file mtime $odb_file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
puts $handle "corner         $corner, $supply_volts V"
puts $handle "activity       $activity"
puts $handle "power          [format %.2f [expr {1e3 * [lindex [sta::design_power [sta::find_scene $corner]] 3]}]] mW"
if {$level eq "mistassini_dbf"} {
  puts $handle "partitions     $partitions, drawing nothing here"
}
puts $handle ""
puts $handle [format "%-4s %8s %-10s %9s %9s %9s %-5s %s" net sources layer "drop mV" "drop %" "limit mV" "" "worst instance, x, y (um)"]
puts $handle [join $rows \n]
puts $handle ""
puts $handle "checks failed: [llength $failures]"
foreach failure $failures { puts $handle "  $failure" }
close $handle
puts [exec cat $report]

if {[llength $failures]} {
  error "ir_drop: [llength $failures] checks failed, see $report"
}
