# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its four partitions
# ----------------------------------------------------------------------------

# Run from the repository root:
#   [MDBF_BUILD=build] [REPORTS=...] sta -no_init -exit -threads 4 scripts/flat_timing.tcl
# Inputs default to MDBF_BUILD/<level>/8_final.v and spef/<corner>.spef. A copy
# can take its own SPEF from PARTITION_SPEF_<instance>, for example
# PARTITION_SPEF_u_partition2. Exits 1 on negative setup slack at slow or
# hold slack at fast, a copy's clk insertion more than 0.05 ns from the
# partition's view or hand-off models, a missing file, a link error, more
# unannotated drivers with loads than MAX_UNANNOTATED (default 10), or an
# unparsed report.

set root    [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/flat"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set max_unannotated [expr {[info exists ::env(MAX_UNANNOTATED)] ? $::env(MAX_UNANNOTATED) : 10}]
set top       mistassini_dbf
set partition element_partition
file mkdir $reports

if {![file exists $root/tech/platform.tcl]} { error "flat_timing: missing $root/tech/platform.tcl" }
source $root/tech/platform.tcl

# ============================================================================
# Sessions
# ============================================================================

# Each corner is timed in a session of its own. With several corners loaded,
# the propagated clock latencies of one corner leak into the other's checks.
if {![info exists ::env(CORNER)]} {
  set failed {}
  foreach corner [list $slow_corner $fast_corner] {
    set ::env(CORNER) $corner
    set log $reports/flat_$corner.log
    file delete $reports/flat_$corner.summary
    if {[catch {exec sta -no_init -exit -threads $threads [info script] > $log 2>@1}]} {
      lappend failed $corner
    }
    unset ::env(CORNER)
  }

  puts [format "%-16s %-6s %10s %10s  %s" corner check "worst (ns)" "TNS (ns)" "worst boundary paths (slack in ns)"]
  foreach corner [list $slow_corner $fast_corner] {
    set summary $reports/flat_$corner.summary
    if {![file exists $summary]} {
      puts "$corner: no summary, see $reports/flat_$corner.log"
      if {$corner ni $failed} { lappend failed $corner }
      continue
    }
    set handle [open $summary]
    set text [read -nonewline $handle]
    close $handle
    puts $text

    # Setup at slow and hold at fast must not be negative.
    if {![regexp {^\S+\s+(setup|hold)\s+(\S+)} $text -> check worst] || ![string is double -strict $worst]} {
      puts "flat_timing: unparsed summary line in $summary"
      lappend violated $corner
    } elseif {$worst < 0} {
      puts "flat_timing: $check at $corner is $worst ns"
      lappend violated $corner
    }
  }
  if {[llength $failed]} {
    foreach corner $failed {
      puts "flat_timing: $corner failed:"
      puts [exec tail -n 5 $reports/flat_$corner.log]
    }
    exit 1
  }
  if {[info exists violated]} {
    exit 1
  }
  exit 0
}

set corner $::env(CORNER)
set check [expr {$corner eq $fast_corner ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

# ============================================================================
# Inputs
# ============================================================================

set top_netlist       $root/$top/8_final.v
set partition_netlist $root/$partition/8_final.v
set top_spef          $root/$top/spef/$corner.spef
set partition_spef    $root/$partition/spef/$corner.spef

set missing {}
foreach path [list $top_netlist $partition_netlist $top_spef] {
  if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} { error "flat_timing: missing [join $missing {, }]" }

# Partition copies by their instances in the top's netlist
set handle [open $top_netlist]
set copies {}
foreach {match name} [regexp -all -inline "\\m$partition\\s+(\\S+)\\s*\\(" [read $handle]] {
  lappend copies $name
}
close $handle
if {![llength $copies]} { error "flat_timing: $top_netlist has no $partition instance" }

foreach copy $copies {
  set spef($copy) $partition_spef
  if {[info exists ::env(PARTITION_SPEF_$copy)]} { set spef($copy) $::env(PARTITION_SPEF_$copy) }
  if {![file exists $spef($copy)]} { lappend missing "$spef($copy) (for $copy)" }
}
if {[llength $missing]} { error "flat_timing: missing [join $missing {, }]" }

# ============================================================================
# Design
# ============================================================================

foreach file [platform_libs $corner] { read_liberty $file }
read_verilog $top_netlist
read_verilog $partition_netlist
if {[catch {link_design -no_black_boxes $top} message]} {
  error "flat_timing: link error: $message"
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$top.sdc

# The SPEF is read after the SDC, so that the ports' set_load is timed with it.
read_spef $top_spef
foreach copy $copies {
  read_spef -path $copy $spef($copy)
}

# A driver whose net has no load has nothing to extract, such as unused
# SRAM outputs, and is counted apart. Partly annotated nets (a diode pin
# missing from the extracted network, for one) are listed, not limited.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing -> listed]} {
  error "flat_timing: unparsed parasitic annotation report:\n$listing"
}
set unannotated {}
set partial {}
set idle 0
set section ""
foreach line [split $listing \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} continue
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "" : [$pin net]}]
    if {$net eq "NULL"} { set net "" }
  }
  if {$section eq "none" && ($net eq "" ||
      ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    incr idle
    continue
  }
  if {$section eq "partial"} {
    lappend partial $name
  } else {
    lappend unannotated $name
  }
}
set handle [open $reports/flat_${corner}_annotation.txt w]
puts $handle "unannotated drivers with loads: [llength $unannotated]"
foreach name $unannotated { puts $handle "  $name" }
puts $handle "partly annotated drivers: [llength $partial]"
foreach name $partial { puts $handle "  $name" }
puts $handle "drivers without loads: $idle"
close $handle
if {[llength $unannotated] > $max_unannotated} {
  puts [join $unannotated \n]
  error "flat_timing: [llength $unannotated] unannotated drivers with loads, more than $max_unannotated"
}

# ============================================================================
# Slack
# ============================================================================

# with_output_to_variable runs its body in a procedure of its own, so the
# command is built here, with its arguments.
with_output_to_variable slack_text [list report_worst_slack -$delay -digits 3]
with_output_to_variable tns_text [list report_tns -$delay -digits 3]
if {![regexp "worst slack $delay (\\S+)" $slack_text -> wns] || ![string is double -strict $wns]} {
  error "flat_timing: unparsed report_worst_slack: $slack_text"
}
if {![regexp "tns $delay (\\S+)" $tns_text -> tns] || ![string is double -strict $tns]} {
  error "flat_timing: unparsed report_tns: $tns_text"
}

report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 3 > $reports/flat_${corner}_paths.txt

# ============================================================================
# Boundary paths
# ============================================================================

# Registers and macros by level
set top_registers {}
foreach copy $copies { set registers($copy) {} }
foreach register [all_registers] {
  set name [get_full_name $register]
  set owner ""
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { set owner $copy }
  }
  if {$owner eq ""} {
    lappend top_registers $register
  } else {
    lappend registers($owner) $register
  }
}
set partition_registers {}
foreach copy $copies { lappend partition_registers {*}$registers($copy) }

# Category, from, to
set categories [list \
  "top to partition" $top_registers $partition_registers \
  "partition to top" $partition_registers $top_registers \
  "partition to port" $partition_registers [all_outputs]]
foreach copy $copies {
  set others {}
  foreach other $copies {
    if {$other ne $copy} { lappend others {*}$registers($other) }
  }
  lappend categories "$copy to partition" $registers($copy) $others
}

set lines {}
set paths_file $reports/flat_${corner}_boundary.txt
file delete $paths_file
foreach {category from to} $categories {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 5 -sort_by_slack]
  if {![llength $ends]} {
    if {![string match "u_partition*" $category] && $category ne "partition to port"} {
      error "flat_timing: no $check path from $category"
    }
    lappend lines [format "%-20s none" $category]
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  if {![string is double -strict $slack]} { error "flat_timing: unparsed slack '$slack' on $category" }
  lappend lines [format "%-20s %8.3f  %s -> %s" $category $slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  set handle [open $paths_file a]
  puts $handle "# $category"
  close $handle
  report_checks -from $from -to $to -path_delay $delay -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $paths_file
}

# ============================================================================
# Partition clock insertion
# ============================================================================

# Each copy's insertion, from its clk pin to its register clock pins, is set
# against the clock tree paths of the partition's view and hand-off models.
# Those paths are taken at a sharp edge on the pin and without the derate,
# so the derates are lifted here and any difference is the pin's own edge.
# The hierarchical pin has no arrival, so the pin buffer's input stands for
# it, which leaves out about 1 ps of wire that the view counts.
set insertion_tolerance 0.05

proc clock_tree_paths {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "flat_timing: $file has no clk pin" }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "flat_timing: $file gives no rising $kind at clk"
    }
    lappend values $value
  }
  return $values
}

set models [list view $root/$partition/views/${partition}_$corner.lib]
set handoff $root/handoff/$partition/lib
if {[file isdirectory $handoff]} {
  lappend models hand-off $handoff/${partition}_$corner.lib \
    "hand-off early" $handoff/${partition}_early_$corner.lib
  set handoff_note "hand-off models read from $handoff"
} else {
  set handoff_note "hand-off models not read, no $handoff"
}
foreach {model file} $models {
  if {![file exists $file]} { error "flat_timing: missing $file ($model)" }
  set paths($model) [clock_tree_paths $file]
}

# Pin buffer and pin slew, with the derates still set
foreach copy $copies {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $copy/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[get_property [$pin instance] ref_name] eq [lindex $antenna_cell 0]} continue
    lappend loads $pin
  }
  if {[llength $loads] != 1} {
    error "flat_timing: $copy/clk drives [llength $loads] cells, expected its pin buffer alone"
  }
  set clock_pin($copy) [lindex $loads 0]
  set pin_slew($copy) [get_property $clock_pin($copy) slew_max_rise]
  set sink_pins($copy) {}
}

foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string first "$copy/" $name] == 0} { lappend sink_pins($copy) $pin }
  }
}

unset_timing_derate
set insertion_file $reports/flat_${corner}_insertion.txt
set handle [open $insertion_file w]
puts $handle "clk insertion of each partition copy at $corner, rising, without derate (ns)"
puts $handle "flat figures from the pin buffer's input ([get_full_name $clock_pin([lindex $copies 0])] and the like)"
puts $handle ""
puts $handle [format "%-14s %9s %9s %9s %9s %9s" copy "pin slew" registers min mean max]
set insertion_lines {}
foreach copy $copies {
  if {![llength $sink_pins($copy)]} { error "flat_timing: no clk register in $copy" }
  set pin_early [get_property $clock_pin($copy) arrival_min_rise]
  set pin_late [get_property $clock_pin($copy) arrival_max_rise]
  set early {}
  set late {}
  foreach pin $sink_pins($copy) {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e3} {
      error "flat_timing: no clock arrival at [get_full_name $pin]"
    }
    lappend early [expr {$min - $pin_early}]
    lappend late [expr {$max - $pin_late}]
  }
  set flat($copy) [list [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [tcl::mathfunc::max {*}$late]]
  puts $handle [format "%-14s %9.3f %9d %9.3f %9.3f %9.3f" $copy $pin_slew($copy) [llength $late] {*}$flat($copy)]
  lappend insertion_lines [format "%-20s pin slew %.3f, insertion %.3f to %.3f, mean %.3f" \
    "$copy clk" $pin_slew($copy) [lindex $flat($copy) 0] [lindex $flat($copy) 2] [lindex $flat($copy) 1]]
}

# The model's insertion figure, the mean of its two paths, stands for the
# mean register arrival at the top, so the flat mean is held to it too.
puts $handle ""
puts $handle [format "%-16s %-14s %9s %9s %9s   %s" model copy "min" "mean" "max" "flat less model"]
set insertion_misses {}
foreach {model file} $models {
  lassign $paths($model) model_min model_max
  set model_mean [expr {($model_min + $model_max) / 2.0}]
  set worst {"" "" 0.0 0.0 0.0}
  foreach copy $copies {
    set differences {}
    foreach figure {min mean max} value $flat($copy) reference [list $model_min $model_mean $model_max] {
      set difference [expr {$value - $reference}]
      lappend differences $difference
      if {abs($difference) > abs([lindex $worst 2])} {
        set worst [list $copy $figure $difference $value $reference]
      }
    }
    puts $handle [format "%-16s %-14s %+9.3f %+9.3f %+9.3f" $model $copy {*}$differences]
  }
  lassign $worst copy figure difference value reference
  lappend insertion_lines [format "%-20s min %.3f, mean %.3f, max %.3f; worst %+.3f (%s %s), at most %.3f" \
    $model $model_min $model_mean $model_max $difference $copy $figure $insertion_tolerance]
  if {abs($difference) > $insertion_tolerance} {
    lappend insertion_misses [format "%s %s: %s clk insertion %s %.3f ns against %.3f, %+.3f ns, more than %.3f apart" \
      $model [file tail $file] $copy $figure $value $reference $difference $insertion_tolerance]
  }
}
puts $handle ""
puts $handle $handoff_note
close $handle
lappend insertion_lines $handoff_note

# ============================================================================
# Summary
# ============================================================================

set handle [open $reports/flat_$corner.summary w]
puts $handle [format "%-16s %-6s %10.3f %10.3f  %s" $corner $check $wns $tns [lindex $lines 0]]
foreach line [lrange $lines 1 end] {
  puts $handle [format "%-16s %-6s %10s %10s  %s" "" "" "" "" $line]
}
puts $handle [format "%-16s %-6s %10s %10s  %s" "" "" "" "" "[llength $unannotated] unannotated drivers with loads, [llength $partial] partly annotated, $idle without loads, [llength $copies] copies"]
foreach line $insertion_lines {
  puts $handle [format "%-16s %-6s %10s %10s  %s" "" "" "" "" $line]
}
close $handle
puts [exec cat $reports/flat_$corner.summary]

foreach text $insertion_misses {
  puts "flat_timing: $text"
}
if {[llength $insertion_misses]} { exit 1 }
