# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay of one level
# ----------------------------------------------------------------------------

# Run from the repository root:
#   LEVEL=element_partition [ODB=...] [CORNER=...] openroad -no_init -exit scripts/clock_report.tcl
# The SPEF of the final database is read where it exists; other databases
# are timed with placement estimates.

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

if {![info exists ::env(LEVEL)] || $::env(LEVEL) ni {element_partition mistassini_dbf}} {
  fail "LEVEL must be element_partition or mistassini_dbf"
}
set level $::env(LEVEL)
set build build/$level
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build/8_final.odb"}]

if {[catch {source build/tech/platform.tcl} message]} { fail "no set-up: $message" }
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
if {$corner ni $corners} { fail "unknown corner $corner" }
if {![file readable $odb]} { fail "cannot read $odb" }

# ============================================================================
# Read
# ============================================================================

read_platform_lefs
if {$level eq "mistassini_dbf"} {
  read_lef build/element_partition/views/element_partition.lef
}
read_platform_libs [list $corner]
if {$level eq "mistassini_dbf"} {
  read_liberty -corner $corner build/element_partition/views/element_partition_$corner.lib
}
if {[catch {read_db $odb} message]} { fail "cannot read $odb: $message" }
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$odb holds [$block getName], not $level" }

set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_platform_rc
set spef $build/spef/$corner.spef
if {[file tail $odb] eq "8_final.odb" && [file readable $spef]} {
  read_spef -corner $corner $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Sinks
# ============================================================================

# Register clock pins of each clock, without the clock gates, which are no
# sinks of the tree
set skip [concat $clock_gate_cell $sram_macros element_partition]
set all_flops {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops($name) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name [[$pin instance] cell]] in $skip} continue
    lappend flops($name) $pin
    lappend all_flops $pin
  }
}
if {![llength $all_flops]} { fail "no register clock pins in $odb" }

# Flops on clock nets wider than the fanout limit mean that no tree was
# built.
set untreed 0
foreach pin $all_flops {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  if {[llength [[$iterm getNet] getITerms]] > $max_fanout + 1} { incr untreed }
}
if {$untreed > [llength $all_flops] / 10} {
  fail "$untreed of [llength $all_flops] register clock pins are on nets of more than $max_fanout loads: $odb has no clock tree"
}

set srams {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
  foreach name {A_CLK B_CLK} {
    if {[$inst findITerm $name] ne "NULL"} { lappend srams [get_pins [$inst getName]/$name] }
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "element_partition"} {
    lappend partitions [get_pins [$inst getName]/clk]
  }
}

# Registers that a data port reaches or that drive a data port, traced
# through combinational cells
set quiet_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set port_flops {}
set seen {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $quiet_ports || [regexp {^scan_(in|out)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}

while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $seen f[$net getId]]} continue
  dict set seen f[$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend port_flops [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
    }
  }
}

while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $seen b[$net getId]]} continue
  dict set seen b[$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend port_flops [string map {\\ ""} [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
    }
  }
}
set port_flops [lsort -unique $port_flops]

# ============================================================================
# Report
# ============================================================================

# Rising-edge clock arrival of a group: earliest, latest, mean and spread
proc group_row {name pins} {
  if {![llength $pins]} { return [format "%-26s %6d %9s %9s %9s %9s" $name 0 - - - -] }
  set early {}
  set late {}
  set sum 0.0
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    lappend early $min
    lappend late $max
    set sum [expr {$sum + ($min + $max) / 2.0}]
  }
  set first [tcl::mathfunc::min {*}$early]
  set last [tcl::mathfunc::max {*}$late]
  return [format "%-26s %6d %9.3f %9.3f %9.3f %9.3f" $name [llength $pins] $first $last \
    [expr {$sum / [llength $pins]}] [expr {$last - $first}]]
}

puts "clock report of $level at $corner"
puts "database     $odb"
puts "parasitics   $parasitics"
puts ""
foreach clock [lsort [array names flops]] {
  set port_pins {}
  foreach pin $flops($clock) {
    if {[get_full_name [$pin instance]] in $port_flops} { lappend port_pins $pin }
  }
  puts [format "%-26s %6s %9s %9s %9s %9s" "$clock sinks" pins "min (ns)" "max (ns)" "mean (ns)" "spread"]
  puts [group_row "flops" $flops($clock)]
  if {$clock eq "clk"} {
    puts [group_row "SRAM clock pins" $srams]
    if {$level eq "mistassini_dbf"} { puts [group_row "partition clock pins" $partitions] }
    puts [group_row "flops and SRAMs" [concat $flops($clock) $srams]]
  }
  puts [group_row "port registers" $port_pins]
  puts ""
}
report_clock_skew -setup -digits 3
report_clock_latency -digits 3
