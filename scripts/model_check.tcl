# ----------------------------------------------------------------------------
# model_check.tcl : timing model of a level against its flat timing
# ----------------------------------------------------------------------------

# Run from the repository root:
#   [LEVEL=mistassini_dbf|element_partition] [MODE=func|shift] [MDBF_BUILD=build] \
#     [MODEL_DIR=...] [CORNERS=...] [REPORTS=...] [TOLERANCE=0.05] \
#     sta -no_init -exit -threads 2 scripts/model_check.tcl
# MODEL_DIR defaults to the level's flow views; give build/handoff/<level>/lib
# to check the hand-off models. MODE=shift reads the <level>_shift models
# and times both sessions in shift. Exits 1 when a port's model slack is above
# its flat slack by more than TOLERANCE (ns), when a port or its timing is in
# one session only, or when a session fails or leaves an unparsed line.

set top       mistassini_dbf
set partition element_partition
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $top}]
if {$level ni [list $top $partition]} { error "model_check: LEVEL must be $top or $partition" }
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} { error "model_check: MODE must be func or shift" }
set model_name [expr {$mode eq "func" ? $level : "${level}_$mode"}]

set root      [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set reports   [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/model_check/$model_name"}]
set model_dir [expr {[info exists ::env(MODEL_DIR)] ? $::env(MODEL_DIR) : "$root/$level/views"}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.05}]
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $reports

set supplies {VDD VSS}

# Clocks with a reference register, and the ports of the sample reports
if {$level eq $top} {
  set clocks  {clk ring_clk}
  set samples {{beam0_i[0]} {elem00_i[0]}}
} else {
  set clocks  {clk}
  set samples {{bcast_data[0]} {elem0_i[0]}}
}

if {![file exists $root/tech/platform.tcl]} { error "model_check: missing $root/tech/platform.tcl" }
source $root/tech/platform.tcl

proc read_table {file} {
  set table {}
  set handle [open $file]
  foreach line [split [read -nonewline $handle] \n] {
    if {[regexp {^#} $line]} continue
    if {[llength $line] != 4} { error "model_check: unparsed line in $file: $line" }
    lassign $line port check slack clock
    if {$slack ne "untimed" && ![string is double -strict $slack]} {
      error "model_check: unparsed slack in $file: $line"
    }
    dict set table $port $check [dict create slack $slack clock $clock]
  }
  close $handle
  return $table
}

# ============================================================================
# Sessions and comparison
# ============================================================================

# The flat session comes first at each corner, because the model session
# takes its clock reference arrivals. Each runs in a process of its own.
if {![info exists ::env(SIDE)]} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $slow_corner $fast_corner]}]
  set failed 0
  foreach corner $corners {
    set crashed 0
    foreach side {flat model} {
      file delete $reports/${side}_$corner.txt
      set ::env(SIDE) $side
      set ::env(CORNER) $corner
      if {[catch {exec sta -no_init -exit -threads $threads [info script] > $reports/${side}_$corner.log 2>@1}]} {
        puts "model_check: $side session at $corner failed:"
        puts [exec tail -n 8 $reports/${side}_$corner.log]
        set crashed 1
        break
      }
    }
    unset -nocomplain ::env(SIDE) ::env(CORNER)
    if {$crashed} {
      set failed 1
      continue
    }

    set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]
    set early_lib $model_dir/${model_name}_early_$corner.lib
    puts "$label model: $model_dir/${model_name}_$corner.lib[expr {[file exists $early_lib] ? ", min analysis from $early_lib" : ""}]"
    set flat  [read_table $reports/flat_$corner.txt]
    set model [read_table $reports/model_$corner.txt]
    if {![dict size $flat] || ![dict size $model]} {
      puts "model_check: no port slacks at $corner, see $reports"
      set failed 1
      continue
    }

    # Per port
    set ports [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
    set rows {}
    set faults {}
    set bounded {}
    set supply_pins {}
    foreach port $ports {
      foreach check {setup hold} {
        set values {}
        foreach side {model flat} {
          set table [set $side]
          lappend values [expr {[dict exists $table $port $check] ? [dict get $table $port $check slack] : "absent"}]
        }
        lassign $values model_slack flat_slack
        # write_timing_model gives the supply ports of the database as
        # pins without timing, and the flat netlist has no supply ports.
        if {$port in $supplies && $model_slack eq "untimed" && $flat_slack eq "absent"} {
          lappend supply_pins "$port $check"
          continue
        }
        if {"absent" in $values} {
          lappend faults "$port $check: absent from the [expr {$model_slack eq "absent" ? "model" : "flat"}] session"
          continue
        }
        if {$model_slack eq "untimed" && $flat_slack eq "untimed"} {
          lappend rows [list $port $check untimed untimed -]
          continue
        }
        if {"untimed" in $values} {
          lappend faults "$port $check: untimed in the [expr {$model_slack eq "untimed" ? "model" : "flat"}] session only"
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]

        # A reset pin is bounded from the pin to its synchronizers without
        # clock latency, which no arc of a model can carry, so it is listed
        # and not judged.
        if {[dict get $flat $port $check clock] eq "-"} {
          lappend bounded [format "%s %s: model %.3f ns, flat %.3f ns" $port $check $model_slack $flat_slack]
          continue
        }
        lappend rows [list $port $check $model_slack $flat_slack $difference]
        if {$difference > $tolerance} {
          lappend faults [format "%s %s: model %.3f ns, flat %.3f ns, %.3f ns optimistic" \
            $port $check $model_slack $flat_slack $difference]
        }
      }
    }

    set handle [open $reports/model_check_$corner.txt w]
    puts $handle [format "%-22s %-6s %10s %10s %10s" port check model flat difference]
    foreach row $rows {
      lassign $row port check model_slack flat_slack difference
      if {$difference ne "-"} {
        set model_slack [format %.3f $model_slack]
        set flat_slack [format %.3f $flat_slack]
        set difference [format %.3f $difference]
      }
      puts $handle [format "%-22s %-6s %10s %10s %10s" $port $check $model_slack $flat_slack $difference]
    }
    close $handle

    # Per group, the worst slack of each session and the largest difference
    set groups {}
    foreach row $rows {
      lassign $row port check model_slack flat_slack difference
      if {$difference eq "-"} continue
      regsub {\[\d+\]$} $port {[*]} group
      set key [list $group $check]
      if {![dict exists $groups $key]} {
        dict set groups $key [list $model_slack $flat_slack $difference 0]
      }
      lassign [dict get $groups $key] worst_model worst_flat largest count
      dict set groups $key [list [expr {min($worst_model, $model_slack)}] \
        [expr {min($worst_flat, $flat_slack)}] [expr {max($largest, $difference)}] [incr count]]
    }
    puts [format "%-16s %-22s %-6s %5s %10s %10s %12s" corner group check ports "model (ns)" "flat (ns)" "largest diff"]
    foreach check {setup hold} {
      foreach key [lsort -index 0 [dict keys $groups]] {
        if {[lindex $key 1] ne $check} continue
        lassign [dict get $groups $key] worst_model worst_flat largest count
        puts [format "%-16s %-22s %-6s %5d %10.3f %10.3f %12.3f" $corner [lindex $key 0] $check $count \
          $worst_model $worst_flat $largest]
      }
    }
    set untimed 0
    foreach row $rows { if {[lindex $row 4] eq "-"} { incr untimed } }
    foreach line $bounded { puts "$label bounded from the pin, not judged: $line" }
    if {[llength $supply_pins]} {
      puts "$label supply pins without timing in the model, absent from the flat netlist: [join $supply_pins {, }]"
    }
    puts "$label: [llength $rows] port checks compared, $untimed untimed in both, [llength $bounded] not judged,\
      [llength $faults] faults at a tolerance of $tolerance ns"
    foreach fault $faults { puts "model_check: $label $fault" }
    if {[llength $faults]} { set failed 1 }
  }
  exit $failed
}

set side   $::env(SIDE)
set corner $::env(CORNER)

# ============================================================================
# Port slacks
# ============================================================================

# Worst slack of each port at setup and hold, with the clock of its budget
# ("-" for a port bounded from the pin alone)
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    if {$direction ni {input output} || [llength [get_clocks -quiet $name]]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set property [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
    foreach check {setup hold} delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay]
      if {![llength $path]} {
        lappend slacks $name $check untimed -
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} { error "model_check: unparsed slack '$slack' at $name" }
      set clock [get_property $path $property]
      set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
      lappend slacks $name $check $slack $clock
    }
  }
  return $slacks
}

# ============================================================================
# Flat session
# ============================================================================

# As scripts/flat_timing.tcl builds it, but with the clock ports undriven as
# in the session that wrote the model, since the chip brings its own driver.
if {$side eq "flat"} {
  set partition_netlist $root/$partition/8_final.v
  set partition_spef    $root/$partition/spef/$corner.spef
  set inputs [list $partition_netlist $partition_spef]
  if {$level eq $top} {
    set top_netlist $root/$top/8_final.v
    set top_spef    $root/$top/spef/$corner.spef
    lappend inputs $top_netlist $top_spef
  }
  foreach path $inputs {
    if {![file exists $path]} { error "model_check: missing $path" }
  }

  foreach file [platform_libs $corner] { read_liberty $file }
  if {$level eq $top} { read_verilog $top_netlist }
  read_verilog $partition_netlist
  link_design -no_black_boxes $level

  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  set ::views_sdc 1
  read_sdc constraints/$level.sdc

  if {$level eq $top} {
    read_spef $top_spef
    set handle [open $top_netlist]
    set copies [regexp -all -inline "\\m$partition\\s+(\\S+)\\s*\\(" [read $handle]]
    close $handle
    foreach {match copy} $copies { read_spef -path $copy $partition_spef }
    if {![llength $copies]} { error "model_check: $top_netlist has no $partition instance" }
  } else {
    read_spef $partition_spef
  }

  # The budgets count from the clock's arrival at a reference register
  # near the mean, early and late, which the model session takes over.
  set references {}
  foreach clock $clocks {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} { error "model_check: no single reference register for $clock" }
    set pin [get_pins [lindex [split [lindex $names 0] ,] 1]]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "model_check: no clock arrival at [get_full_name $pin]"
    }
    lappend references $clock $early $late
  }

  set handle [open $reports/flat_$corner.txt w]
  foreach {clock early late} $references {
    puts $handle "# reference $clock $early $late"
  }
  foreach {port check slack clock} [port_slacks] {
    puts $handle [list $port $check $slack $clock]
  }
  close $handle

  lassign $samples from to
  set sample $reports/flat_${corner}_sample.txt
  report_checks -from [get_ports $from] -path_delay min_max -format full_clock_expanded -digits 3 > $sample
  report_checks -to [get_ports $to] -path_delay min_max -format full_clock_expanded -digits 3 >> $sample
  exit
}

# ============================================================================
# Model session
# ============================================================================

set model_lib $model_dir/${model_name}_$corner.lib
set early_lib $model_dir/${model_name}_early_$corner.lib
if {![file exists $model_lib]} { error "model_check: missing $model_lib" }

# Wrapper with one instance of the model, its ports named as the block's
set handle [open $model_lib]
set text [read $handle]
close $handle
set bits {}
set directions {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+);} $text] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend bits $base $index
  } else {
    dict set bits $name {}
  }
  dict set directions [lindex [split $name \[] 0] $direction
}
if {![dict size $bits]} { error "model_check: no pins in $model_lib" }

set declarations {}
set connections {}
dict for {name indices} $bits {
  set range ""
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set wrapper $reports/model_wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module model_top ([join [dict keys $bits] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $level u_model (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

# A hand-off model comes with an early copy for min analysis.
read_liberty $cell_lib($corner)
if {[file exists $early_lib]} {
  read_liberty -max $model_lib
  read_liberty -min $early_lib
  puts "model_check: $early_lib read for min analysis"
} else {
  read_liberty $model_lib
}
read_verilog $wrapper
link_design -no_black_boxes model_top

# The model's clock pins are driven without delay, so the budgets of its
# ports count from the clock edge. They are moved here to the flat
# session's reference arrivals, late for setup and early for hold, as that
# session takes them.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::views_sdc 1
read_sdc constraints/$level.sdc

set handle [open $reports/flat_$corner.txt]
foreach line [split [read -nonewline $handle] \n] {
  if {[regexp {^# reference (\S+) (\S+) (\S+)$} $line -> clock early late]} {
    set reference($clock) [list $early $late]
  }
}
close $handle
if {[array size reference] != [llength $clocks]} { error "model_check: no clock references in $reports/flat_$corner.txt" }

set handle [open $reports/model_$corner.txt w]
foreach {port check slack clock} [port_slacks] {
  if {$slack ne "untimed" && $clock ne "-"} {
    lassign $reference($clock) early late
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    switch $input,$check {
      1,setup { set slack [expr {$slack - $late}] }
      1,hold  { set slack [expr {$slack + $early}] }
      0,setup { set slack [expr {$slack + $late}] }
      0,hold  { set slack [expr {$slack - $early}] }
    }
  }
  puts $handle [list $port $check $slack $clock]
}
close $handle

lassign $samples from to
set sample $reports/model_${corner}_sample.txt
report_checks -from [get_ports $from] -path_delay min_max -format full_clock_expanded -digits 3 > $sample
report_checks -to [get_ports $to] -path_delay min_max -format full_clock_expanded -digits 3 >> $sample
