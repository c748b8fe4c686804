# ----------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay against targets
# ----------------------------------------------------------------------------

# Run from the repository root:
#   LEVEL=element_partition [ODB=...] [CORNER=...] [SPEF=...] openroad -no_init -exit scripts/clock_report.tcl
# The SPEF given, or else the final database's own, is read where it
# exists; other databases are timed with placement estimates. Exits 1 on
# any missed target.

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
source flow/common.tcl
source flow/$level.tcl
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
if {[info exists ::env(SPEF)]} {
  if {![file readable $::env(SPEF)]} { fail "cannot read $::env(SPEF)" }
  read_spef -corner $corner $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} elseif {[file tail $odb] eq "8_final.odb" && [file readable $spef]} {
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
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sram_macros $master] >= 0} {
    foreach name {A_CLK B_CLK} {
      if {[$inst findITerm $name] ne "NULL"} { lappend srams [get_pins [$inst getName]/$name] }
    }
  } elseif {$master eq "element_partition"} {
    lappend partitions [get_pins [$inst getName]/clk]
  }
}

# Registers that a data port reaches or that drive a data port
set quiet_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $quiet_ports || [regexp {^scan_(in|out)} $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } else {
    lappend outputs [$bterm getNet]
  }
}
set port_registers [concat [registers_reached $inputs forward] [registers_reached $outputs backward]]
set boundary_registers [expr {$level eq "mistassini_dbf" ? [partition_registers] : {}}]

# Clock pins of the named instances (database names escape brackets, the
# timer's do not)
proc pins_of {pins names} {
  set wanted [dict create]
  foreach name $names { dict set wanted [string map {\\ ""} $name] 1 }
  set found {}
  foreach pin $pins {
    if {[dict exists $wanted [string map {\\ ""} [get_full_name [$pin instance]]]]} { lappend found $pin }
  }
  return $found
}

# ============================================================================
# Report
# ============================================================================

# Rising-edge arrival of a group. Arrival is the late one, with the SDC's
# derates, and skew is the spread of late arrivals. The last column also
# counts the early derate (latest late less earliest early arrival).
proc group_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} { fail "no clock arrival at [get_full_name $pin]" }
    lappend early $min
    lappend late $max
  }
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  return [list $first $last [expr {$sum / [llength $late]}] [expr {$last - $first}] \
    [expr {$last - [tcl::mathfunc::min {*}$early]}]]
}

proc group_row {name pins} {
  if {![llength $pins]} { return [format "%-26s %6d %9s %9s %9s %9s %9s" $name 0 - - - - -] }
  return [format "%-26s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $name [llength $pins] {*}[group_figures $pins]]
}

puts "clock report of $level at $corner"
puts "database     $odb"
puts "parasitics   $parasitics"
puts ""
foreach clock [lsort [array names flops]] {
  puts [format "%-26s %6s %9s %9s %9s %9s %9s" "$clock sinks" pins "min (ns)" "max (ns)" "mean (ns)" skew "with OCV"]
  puts [group_row "flops" $flops($clock)]
  if {$clock eq "clk"} {
    puts [group_row "SRAM clock pins" $srams]
    if {$level eq "mistassini_dbf"} {
      puts [group_row "partition clock pins" $partitions]
      puts [group_row "partition registers" [pins_of $flops($clock) $boundary_registers]]
    }
    puts [group_row "flops and SRAMs" [concat $flops($clock) $srams]]
  }
  puts [group_row "port registers" [pins_of $flops($clock) $port_registers]]
  puts ""
}

# Partition clock pins one by one, each against the mean of the others
if {$level eq "mistassini_dbf"} {
  puts [format "%-26s %9s %9s %9s %9s" "partition clock pin (ns)" arrival "to others" slew "to others"]
  foreach pin $partitions {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$slew eq ""} { fail "no clock slew at [get_full_name $pin]" }
    set other_arrivals {}
    set other_slews {}
    foreach other $partitions {
      if {$other eq $pin} continue
      lappend other_arrivals [get_property $other arrival_max_rise]
      lappend other_slews [get_property $other slew_max_rise]
    }
    if {![llength $other_arrivals]} { fail "one partition clock pin only" }
    puts [format "%-26s %9.3f %+9.3f %9.3f %+9.3f" [get_full_name $pin] \
      $arrival [expr {$arrival - [tcl::mathop::+ {*}$other_arrivals] / [llength $other_arrivals]}] \
      $slew [expr {$slew - [tcl::mathop::+ {*}$other_slews] / [llength $other_slews]}]]
  }
  puts ""
}

# Clock network cells and nets, with the default activity of the clocks
tee -quiet -variable text {report_power -digits 4}
foreach line [split $text \n] {
  if {[regexp {^(Clock|Total)\s} $line]} { puts "power        $line" }
}
set worst_slew {"" 0.0}
foreach pin [concat $all_flops $srams $partitions] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > [lindex $worst_slew 1]} { set worst_slew [list [get_full_name $pin] $slew] }
}
puts [format "worst clock pin slew %2\$.3f ns at %1\$s" {*}$worst_slew]
puts ""

# ============================================================================
# Targets
# ============================================================================

# Every clk register and SRAM clock pin must lie within the window of the
# reference arrival. The partition's reference is its own mean register
# arrival. The top's is the partitions' mean register arrival, their mean
# pin arrival plus the insertion delay that the partition's view gives.
set misses 0
set checked 0
proc judge {ok text} {
  global misses checked
  incr checked
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "MISS $text"
    incr misses
  }
}

set sinks [concat $flops(clk) $srams]
if {$level eq "element_partition"} {
  set reference [lindex [group_figures $flops(clk)] 2]
  judge [expr {$reference <= $insertion_limit}] \
    [format "insertion delay %.3f ns, at most %.3f" $reference $insertion_limit]
} else {
  lassign [group_figures $partitions] first last pin_mean pin_spread
  set insertion [partition_insertion $corner]
  set reference [expr {$pin_mean + $insertion}]
  set early_pin ""
  set late_pin ""
  foreach pin $partitions {
    if {[get_property $pin arrival_max_rise] == $first} { set early_pin [get_full_name $pin] }
    if {[get_property $pin arrival_max_rise] == $last} { set late_pin [get_full_name $pin] }
  }
  judge [expr {$pin_spread <= $pin_spread_limit}] \
    [format "partition pin spread %.3f ns (%s %.3f to %s %.3f), at most %.3f" \
      $pin_spread $early_pin $first $late_pin $last $pin_spread_limit]
  judge [expr {$pin_mean <= $insertion_limit}] \
    [format "partition pin insertion delay %.3f ns, at most %.3f" $pin_mean $insertion_limit]

  # The partition view's insertion delay is taken at a sharp edge on its
  # clock pin, so the trim keeps the pin slew within this bound.
  set pin_slew_limit 0.12
  set slowest {"" 0.0}
  foreach pin $partitions {
    set slew [get_property $pin slew_max_rise]
    if {$slew > [lindex $slowest 1]} { set slowest [list [get_full_name $pin] $slew] }
  }
  judge [expr {[lindex $slowest 1] <= $pin_slew_limit}] \
    [format "partition pin slew %.3f ns at %s, at most %.3f" [lindex $slowest 1] [lindex $slowest 0] $pin_slew_limit]
  puts [format "reference    %.3f ns: pins %.3f and the view's insertion delay %.3f" \
    $reference $pin_mean $insertion]
  set boundary_pins [pins_of $flops(clk) $boundary_registers]
  if {![llength $boundary_pins]} { fail "no top register talks to a partition" }
  puts [format "partition registers' mean %.3f ns, %+.3f ns from the reference" \
    [lindex [group_figures $boundary_pins] 2] [expr {[lindex [group_figures $boundary_pins] 2] - $reference}]]
}

set earliest ""
set latest ""
set outside 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list [get_full_name $pin] $arrival] }
  if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list [get_full_name $pin] $arrival] }
  if {abs($arrival - $reference) > $clock_window} { incr outside }
}
judge [expr {$outside == 0}] \
  [format "%d of %d clk sinks outside %.3f +- %.3f ns (earliest %s %.3f, latest %s %.3f)" \
    $outside [llength $sinks] $reference $clock_window {*}$earliest {*}$latest]

puts ""
puts "clock_report: $level at $corner, $checked targets checked, $misses missed"
if {$misses} { exit 1 }
