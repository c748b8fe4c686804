# ----------------------------------------------------------------------------
# handoff_models.tcl : on-chip variation in a hand-off timing model
# ----------------------------------------------------------------------------

# Run from the repository root, once per model:
#   LEVEL=<level> MODE=func|shift CORNER=<corner> INPUT=<lib> OUTPUT=<lib> EARLY=<lib> \
#     [REPORT=<file>] [MDBF_BUILD=build] [THREADS=2] sta -no_init -exit flow/handoff_models.tcl
#
# write_timing_model leaves the SDC's derate out of every arc. The chip
# derates the clock-to-output arcs as cell delays, but not the setup and
# hold figures, and takes early and late clock-to-output from one table.
# OpenSTA merges two unconditional arcs between the same pins, so the early
# clock-to-output goes into a copy of the model for min analysis (EARLY).

set top       mistassini_dbf
set partition element_partition
set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set input     $::env(INPUT)
set root      [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
if {$level ni [list $top $partition]} { error "handoff_models: LEVEL must be $top or $partition" }
if {$mode ni {func shift}} { error "handoff_models: MODE must be func or shift" }
if {![file exists $input]} { error "handoff_models: missing $input" }
source $root/tech/platform.tcl

# ============================================================================
# Liberty
# ============================================================================

# Timing groups: pin, type, clock, line span, transitions
proc timing_groups {lines} {
  set groups {}
  set pin ""
  set depth 0
  set start -1
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    }
    if {$pin ne "" && $start < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set start $number
      set depth 0
      set type ""
      set clock ""
      set transitions {}
    }
    if {$start >= 0} {
      regexp {^\s*timing_type\s*:\s*(\w+);} $line -> type
      regexp {^\s*related_pin\s*:\s*"([^"]+)";} $line -> clock
      if {[regexp {^\s*(?:cell_|)(rise|fall)(?:_constraint|)\(} $line -> transition]
          && ![regexp {_transition\(} $line] && $transition ni $transitions} {
        lappend transitions $transition
      }
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
      if {$depth == 0} {
        lappend groups [list $pin $type $clock $start $number $transitions]
        set start -1
      }
    }
    incr number
  }
  return $groups
}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  return $lines
}

# ============================================================================
# Sessions
# ============================================================================

if {[info exists ::env(SIDE)]} {
  set side   $::env(SIDE)
  set output $::env(FIGURES)

  foreach file [platform_libs $corner] { read_liberty $file }
  set spefs {}
  if {$level eq $top} {
    read_verilog $root/$top/8_final.v
    lappend spefs {} $root/$top/spef/$corner.spef
    if {$side eq "views"} {
      read_liberty $root/$partition/views/${partition}_$corner.lib
    } else {
      read_verilog $root/$partition/8_final.v
      set handle [open $root/$top/8_final.v]
      set copies [regexp -all -inline "\\m$partition\\s+(\\S+)\\s*\\(" [read $handle]]
      close $handle
      if {![llength $copies]} { error "handoff_models: $root/$top/8_final.v has no $partition instance" }
      foreach {match copy} $copies { lappend spefs $copy $root/$partition/spef/$corner.spef }
    }
  } else {
    read_verilog $root/$partition/8_final.v
    lappend spefs {} $root/$partition/spef/$corner.spef
  }
  link_design -no_black_boxes $level

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set ::views_sdc 1
  read_sdc constraints/$level.sdc
  set_clock_latency -source 0 [all_clocks]
  foreach {path spef} $spefs {
    if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
  }

  # Reference registers of the port budgets
  set references {}
  foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock label
    dict set references $clock [get_pins $label]
  }

  # Model arcs
  set arcs {}
  foreach group [timing_groups [read_lines $input]] {
    lassign $group pin type clock start end transitions
    switch $type {
      setup_rising { set kind setup }
      hold_rising  { set kind hold }
      rising_edge  { set kind output }
      default      { continue }
    }
    lappend arcs [list $pin $kind $clock $transitions]
  }

  proc figures {handle tag references arcs} {
    dict for {clock pin} $references {
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      puts $handle [list - reference $clock $early $late $tag]
    }
    foreach arc $arcs {
      lassign $arc name kind clock transitions
      set port [get_ports $name]
      set edge [expr {[[sta::find_clock $clock] time rise] * 1e9}]
      foreach transition $transitions {
        if {$kind eq "output"} {
          foreach delay {max min} {
            set path [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to $port -path_delay $delay]
            if {![llength $path]} {
              error "handoff_models: no $delay path from $clock to $name ($transition)"
            }
            set arrival [expr {[$path data_arrival_time] * 1e9 - $edge}]
            puts $handle [list $name $delay $clock $transition $arrival $tag]
          }
        } else {
          set delay [expr {$kind eq "setup" ? "max" : "min"}]
          set path [find_timing_paths -${transition}_from $port -rise_to [get_clocks $clock] -path_delay $delay]
          if {![llength $path]} {
            error "handoff_models: no $kind path from $name ($transition) to $clock"
          }
          set launch [get_property $path startpoint_clock]
          set launch [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}]
          puts $handle [list $name $kind $clock $transition [get_property $path slack] $tag $launch]
        }
      }
    }
  }

  set handle [open $output w]
  figures $handle derated $references $arcs
  if {$side eq "views"} {
    unset_timing_derate
    figures $handle underated $references $arcs
  }
  close $handle
  exit
}

# ============================================================================
# Figures
# ============================================================================

set output $::env(OUTPUT)
set early_output $::env(EARLY)
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "[file rootname $output].corrections"}]
set work [file dirname $report]
file mkdir $work

# The partition's own netlists are what its model was written from, so
# one session gives both. The top's model was written through the
# partition views, and its derated figures come from the flat netlists.
set sides [expr {$level eq $top ? {views block} : {views}}]
foreach side $sides {
  set ::env(SIDE) $side
  set ::env(FIGURES) $work/[file tail [file rootname $output]]_$side.figures
  set log $work/[file tail [file rootname $output]]_$side.log
  if {[catch {exec sta -no_init -exit -threads $threads [info script] > $log 2>@1}]} {
    puts [exec tail -n 8 $log]
    error "handoff_models: $side session failed, see $log"
  }
}
unset ::env(SIDE) ::env(FIGURES)

# Figures per session and derate
set figures {}
foreach side $sides {
  foreach line [read_lines $work/[file tail [file rootname $output]]_$side.figures] {
    if {[lindex $line 0] eq "-"} {
      lassign $line - - clock early late tag
      dict set figures $side $tag reference $clock [list $early $late]
      continue
    }
    lassign $line name kind clock transition value tag launch
    if {![string is double -strict $value]} { error "handoff_models: unparsed figure in $side: $line" }
    dict set figures $side $tag $name $kind $clock $transition $value
    if {$kind in {setup hold}} { dict set figures $side $tag launch $name $kind $clock $transition $launch }
  }
}
set block_side [expr {$level eq $top ? "block" : "views"}]

proc figure {side tag args} {
  upvar figures figures
  if {![dict exists $figures $side $tag {*}$args]} {
    error "handoff_models: no $tag figure for [join $args { }] in the $side session"
  }
  return [dict get $figures $side $tag {*}$args]
}

# Setup and hold: underated slack less derated slack. A budget counts from
# a reference register's arrival, which the chip brings with its own
# budget, so that arrival's change under the derate is taken out again.
proc check_shift {name kind clock transition} {
  upvar figures figures block_side block_side
  set model [figure views underated $name $kind $clock $transition]
  set block [figure $block_side derated $name $kind $clock $transition]
  set launch [figure $block_side derated launch $name $kind $clock $transition]
  if {$launch ne "-"} {
    lassign [figure views underated reference $launch] model_early model_late
    lassign [figure $block_side derated reference $launch] block_early block_late
    if {$kind eq "setup"} {
      set model [expr {$model + $model_late}]
      set block [expr {$block + $block_late}]
    } else {
      set model [expr {$model - $model_early}]
      set block [expr {$block - $block_early}]
    }
  }
  return [expr {$model - $block}]
}

# Clock-to-output before the chip's derate scales it: late from the flat
# netlists, early from the block's early arrival over the early derate
proc output_shifts {name clock transition} {
  upvar figures figures block_side block_side
  set model_late   [figure views underated $name max $clock $transition]
  set model_early  [figure views underated $name min $clock $transition]
  set derated_late  [figure views derated $name max $clock $transition]
  set derated_early [figure views derated $name min $clock $transition]
  set block_late   [figure $block_side derated $name max $clock $transition]
  set block_early  [figure $block_side derated $name min $clock $transition]
  set late  [expr {($block_late - $derated_late) * $model_late / $derated_late}]
  set early [expr {$block_early * $model_early / $derated_early - $model_late}]
  return [list $late $early]
}

# ============================================================================
# Corrected model
# ============================================================================

proc shift_values {line amount} {
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    error "handoff_models: unparsed table line: $line"
  }
  set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $amount}]}]
  return $head[join $shifted ,]$tail
}

# Table shifts in one timing group
proc shift_group {lines amounts} {
  set result {}
  set table ""
  foreach line $lines {
    if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> name]} { set table $name }
    if {[regexp {^\s*values\(} $line] && [dict exists $amounts $table]} {
      set line [shift_values $line [dict get $amounts $table]]
    }
    lappend result $line
  }
  return $result
}

set lines [read_lines $input]
set groups [timing_groups $lines]
set late_lines {}
set early_lines {}
set rows {}
set next 0
foreach group $groups {
  lassign $group name type clock start end transitions
  set between [lrange $lines $next [expr {$start - 1}]]
  lappend late_lines {*}$between
  lappend early_lines {*}$between
  set body [lrange $lines $start $end]
  set next [expr {$end + 1}]
  switch $type {
    setup_rising - hold_rising {
      set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      set shifts {}
      foreach transition {rise fall} {
        if {$transition in $transitions} {
          dict set shifts ${transition}_constraint [check_shift $name $kind $clock $transition]
        }
      }
      set body [shift_group $body $shifts]
      lappend late_lines {*}$body
      lappend early_lines {*}$body
      lappend rows [list $name $kind $clock $shifts]
    }
    rising_edge {
      set late {}
      set early {}
      foreach transition $transitions {
        lassign [output_shifts $name $clock $transition] late_shift early_shift
        dict set late cell_$transition $late_shift
        dict set early cell_$transition $early_shift
      }
      lappend late_lines {*}[shift_group $body $late]
      lappend early_lines {*}[shift_group $body $early]
      lappend rows [list $name late $clock $late]
      lappend rows [list $name early $clock $early]
    }
    min_clock_tree_path - max_clock_tree_path {
      lappend late_lines {*}$body
      lappend early_lines {*}$body
    }
    default {
      error "handoff_models: $name has a $type arc, which this script does not correct"
    }
  }
}
set rest [lrange $lines $next end]
lappend late_lines {*}$rest
lappend early_lines {*}$rest

# The early copy is a library of its own name, so that a session can read
# both.
set library [file tail [file rootname $early_output]]
if {![regexp {^library\s*\(\s*\S+\s*\)} [lindex $early_lines 0]]} {
  error "handoff_models: no library line at the head of $input"
}
lset early_lines 0 [regsub {^library\s*\(\s*\S+\s*\)} [lindex $early_lines 0] "library ($library)"]

foreach file [list $output $early_output] text [list $late_lines $early_lines] {
  set handle [open $file w]
  puts $handle [join $text \n]
  close $handle
}

# ============================================================================
# Report
# ============================================================================

set handle [open $report w]
puts $handle [format "# %s %s %s, ns added to the model's tables" $level $mode $corner]
puts $handle [format "%-22s %-6s %-9s %9s %9s" pin arc clock rise fall]
foreach row $rows {
  lassign $row name kind clock shifts
  set values {}
  foreach transition {rise fall} {
    set table [lsearch -inline -glob [dict keys $shifts] *$transition*]
    lappend values [expr {$table eq "" ? "-" : [format %.4f [dict get $shifts $table]]}]
  }
  puts $handle [format "%-22s %-6s %-9s %9s %9s" $name $kind $clock {*}$values]
}
close $handle

set summary {}
foreach row $rows {
  lassign $row name kind clock shifts
  foreach value [dict values $shifts] {
    if {![dict exists $summary $kind]} { dict set summary $kind [list $value $value 0] }
    lassign [dict get $summary $kind] low high count
    dict set summary $kind [list [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
  }
}
puts [format "%-8s %6s %10s %10s" arc tables "min (ns)" "max (ns)"]
dict for {kind values} $summary {
  lassign $values low high count
  puts [format "%-8s %6d %10.3f %10.3f" $kind $count $low $high]
}
puts "handoff_models: $level $mode $corner, [llength $rows] arcs corrected into $output and $early_output, per pin in $report"
