# ----------------------------------------------------------------------------
# correlate_setup.tcl : layer RC and stage margins against extraction
# ----------------------------------------------------------------------------

# Run from the repository root:
#   [LEVEL=element_partition] [MDBF_BUILD=build] [ODB=...] [SPEF=...] [ROUTED_ODB=...] [PATHS_ONLY=1] \
#     [REPORTS=...] [RC_FILE=...] [SETUP_MARGIN="floorplan 0.6 place 0.6 ..."] \
#     openroad -no_init -exit -threads 4 scripts/correlate_setup.tcl
# RC_FILE and SETUP_MARGIN stand in for the set-up's layer RC and margins, to
# try corrected values without rebuilding the platform. Paths are judged at
# the partition only, margins at both levels. Exits 2 when a path misses by
# more than the tolerance, 4 when a margin is optimistic, 6 for both, and 1
# when an input, a net, a path or a stage figure is missing.

set level   [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "element_partition"}]
set root    [expr {[info exists ::env(MDBF_BUILD)] ? $::env(MDBF_BUILD) : "build"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$root/$level/correlation"}]
file mkdir $reports

if {$level ni {element_partition mistassini_dbf}} { error "correlate_setup: unknown level $level" }
set judge_paths [expr {$level eq "element_partition"}]

# The routed database before the ECO rounds is extracted by a second run of
# this script, because one OpenROAD session holds a single database.
set routed_only [info exists ::env(ROUTED_ONLY)]

# PATHS_ONLY measures the paths alone, for a database that the flow's
# stages did not make (a functional ECO), whose stage margins belong to the
# database that it started from.
set paths_only [info exists ::env(PATHS_ONLY)]

# ============================================================================
# Acceptance
# ============================================================================

set path_count     200
set tolerance      0.05
set stages         {floorplan place cts global_route detail_route}
set stage_reports  {floorplan floorplan.txt place place.txt cts cts.txt global_route grt.txt detail_route route.txt}

# ============================================================================
# Inputs
# ============================================================================

if {![file exists $root/tech/platform.tcl]} { error "correlate_setup: missing $root/tech/platform.tcl" }
source $root/tech/platform.tcl

# The platform names its run-time copies under build/, which is this build
# root only in the flow's own checkout.
foreach name {tracks_tcl rc_tcl rcx_rules} {
  set $name [regsub {^build/} [set $name] "$root/"]
}

set routed_odb [expr {[info exists ::env(ROUTED_ODB)] ? $::env(ROUTED_ODB) : "$root/$level/7_route.odb"}]
if {$routed_only} {
  set odb_file $routed_odb
} elseif {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
} elseif {[file exists $root/$level/8_final.odb]} {
  set odb_file $root/$level/8_final.odb
} else {
  set odb_file $root/$level/7_route.odb
}

set rc_file [expr {[info exists ::env(RC_FILE)] ? $::env(RC_FILE) : $rc_tcl}]
if {[info exists ::env(SETUP_MARGIN)]} { set setup_margin $::env(SETUP_MARGIN) }

# The flow's SPEF belongs to its final database; a routed database alone is
# extracted here with the same rules.
if {$routed_only} {
  set spef_file $reports/routed_$slow_corner.spef
  set extract 1
} elseif {[info exists ::env(SPEF)]} {
  set spef_file $::env(SPEF)
  set extract 0
} elseif {[file tail $odb_file] eq "8_final.odb" && [file exists $root/$level/spef/$slow_corner.spef]} {
  set spef_file $root/$level/spef/$slow_corner.spef
  set extract 0
} else {
  set spef_file $reports/extracted_$slow_corner.spef
  set extract 1
}

set views $root/element_partition/views
set missing {}
foreach path [concat [list $odb_file] [expr {$paths_only ? {} : [list $routed_odb]}] [list $rc_file constraints/$level.sdc]] {
  if {![file exists $path]} { lappend missing $path }
}
if {$level eq "mistassini_dbf"} {
  foreach path [list $views/element_partition.lef $views/element_partition_$slow_corner.lib] {
    if {![file exists $path]} { lappend missing $path }
  }
}
if {![file exists $rcx_rules]} { lappend missing $rcx_rules }
if {!$extract && ![file exists $spef_file]} { lappend missing $spef_file }
foreach {stage name} $stage_reports {
  if {$paths_only} break
  if {![file exists $root/$level/reports/$name]} { lappend missing $root/$level/reports/$name }
}
foreach stage $stages {
  if {![dict exists $setup_margin $stage]} { lappend missing "setup margin for $stage" }
}
if {[llength $missing]} { error "correlate_setup: missing [join $missing {, }]" }

# ============================================================================
# Design
# ============================================================================

read_platform_lefs
if {$level eq "mistassini_dbf"} { read_lef $views/element_partition.lef }
read_platform_libs [list $slow_corner]
if {$level eq "mistassini_dbf"} {
  read_liberty -corner $slow_corner $views/element_partition_$slow_corner.lib
}
read_db $odb_file
set block [ord::get_db_block]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc

# The kit's rules hold the nominal process. The slow corner's extraction
# takes their capacitance times 1.12, as the flow's and sign-off's do.
if {$extract} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
  write_spef $spef_file
}
# A SPEF net or pin that the database does not hold is only a warning to
# read_spef, and its parasitics would be lost.
tee -variable spef_log [list read_spef $spef_file]
set spef_warnings [regexp -all -line -inline {^\[WARNING.*} $spef_log]
if {[llength $spef_warnings]} {
  error "correlate_setup: [llength $spef_warnings] warnings reading [file tail $spef_file], first: [lindex $spef_warnings 0]"
}
tee -quiet -variable annotation {report_parasitic_annotation}
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : "unknown"}]

proc worst_setup {} {
  global slow_corner
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $slow_corner] max]}]
}

set extracted_wns [worst_setup]

if {$routed_only} {
  set handle [open $reports/routed_wns.txt w]
  puts $handle [format %.6f $extracted_wns]
  close $handle
  exit 0
}

# ============================================================================
# Worst paths with extracted parasitics
# ============================================================================

# Path ends die with the next timing update, so each is copied out at once:
# slack, arrival at the endpoint and the pins in between.
proc collect_paths {count} {
  set ends [find_timing_paths -path_delay max -path_group clk -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set paths {}
  foreach end $ends {
    set pins {}
    set points [get_property $end points]
    foreach point $points { lappend pins [get_full_name [get_property $point pin]] }
    lappend paths [list [get_property $end slack] [get_property [lindex $points end] arrival] $pins]
  }
  return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

proc pin_or_port {name} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL"} { return $pin }
  set port [get_ports -quiet $name]
  if {![llength $port]} { error "correlate_setup: no pin or port $name" }
  return $port
}

# Arrival at the end of exactly these pins, or "" when no such path is timed
proc path_arrival {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] { lappend through -through [pin_or_port $pin] }
  set ends [find_timing_paths -from [pin_or_port [lindex $pins 0]] {*}$through \
    -to [pin_or_port [lindex $pins end]] -path_delay max -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

set rows {}
set outside 0
set worst_ratio 1.0
set lost 0
if {$judge_paths} {
  set extracted_paths [collect_paths $path_count]
  if {[llength $extracted_paths] < $path_count} {
    error "correlate_setup: only [llength $extracted_paths] setup paths in group clk"
  }
}

# ============================================================================
# Same paths with the set-up's layer RC
# ============================================================================

if {$judge_paths} {
  # The routed database keeps its global routes when the flow saved them;
  # otherwise they are made again with the flow's layers and adjustments.
  source $rc_file
  if {![grt::have_routes]} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_platform_route_adjustment
    global_route -allow_congestion
  }
  estimate_parasitics -global_routing
  set estimated_wns [worst_setup]

  set index 0
  foreach path $extracted_paths {
    lassign $path slack arrival pins
    incr index
    set estimate [path_arrival $pins]
    if {$estimate eq ""} {
      incr lost
      lappend rows [format "%4d %8.3f %9.3f %9s %7s  %s" $index $slack $arrival - - [lindex $pins end]]
      continue
    }
    set ratio [expr {$estimate / $arrival}]
    if {abs($ratio - 1.0) > abs($worst_ratio - 1.0)} { set worst_ratio $ratio }
    set mark ""
    if {abs($ratio - 1.0) > $tolerance} {
      incr outside
      set mark " *"
    }
    lappend rows [format "%4d %8.3f %9.3f %9.3f %7.4f  %s%s" $index $slack $arrival $estimate $ratio \
      [lindex $pins end] $mark]
  }
}

# ============================================================================
# Stage margins
# ============================================================================

# Setup WNS at slow as each stage recorded it: the place report's own line,
# and the last functional row of the step tables of the later stages.
proc stage_wns {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set wns ""
  foreach line [split $text \n] {
    if {[regexp {^setup WNS at \S+ \(ns\)\s+(-?[0-9.]+)} $line -> value]} { set wns $value }
    if {[regexp {\((func|flow)\)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\d+$} $line -> mode value]} {
      set wns $value
    }
  }
  return $wns
}

set margin_rows {}
set optimistic 0
set unrecorded 0
set routed_wns ""
if {!$paths_only} {

# Routed database before the ECO rounds, extracted at slow by a second run
set routed_wns_file $reports/routed_wns.txt
file delete $routed_wns_file
set command [list env ROUTED_ONLY=1 LEVEL=$level MDBF_BUILD=$root REPORTS=$reports ROUTED_ODB=$routed_odb \
  openroad -no_init -exit -threads [sta::thread_count] [info script]]
if {[catch {exec {*}$command >@ stdout 2>@ stderr}] || ![file exists $routed_wns_file]} {
  error "correlate_setup: extraction of [file tail $routed_odb] failed"
}
set handle [open $routed_wns_file]
set routed_wns [string trim [read $handle]]
close $handle

# Each stage is judged against the routed figure, since the ECO rounds
# repair what routing left and no stage predicts them.
foreach {stage name} $stage_reports {
  set wns [stage_wns $root/$level/reports/$name]
  set margin [dict get $setup_margin $stage]
  if {$wns eq ""} {
    incr unrecorded
    lappend margin_rows [format "%-14s %8s %8.3f %14s %8.3f %8.3f  %s" $stage - $margin - $routed_wns \
      $extracted_wns "not recorded in $name"]
    continue
  }
  set predicted [expr {$wns - $margin}]
  set verdict "not optimistic"
  if {$predicted > $routed_wns + 0.0005} {
    incr optimistic
    set verdict "OPTIMISTIC by [format %.3f [expr {$predicted - $routed_wns}]] ns"
  }
  lappend margin_rows [format "%-14s %8.3f %8.3f %14.3f %8.3f %8.3f  %s" $stage $wns $margin $predicted \
    $routed_wns $extracted_wns $verdict]
}
}

# ============================================================================
# Layer RC from the extracted nets
# ============================================================================

# Routed length per layer (um) and via count of every signal net. The
# report crashes on -net *, so the nets are named, and it gives the layers
# only with -verbose. The database escapes bus brackets (foo\[3\]), which the
# timer's name match takes literally, so the names are given without the
# backslashes. Nets are keyed the same way in the SPEF totals.
proc layer_lengths {file} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} { lappend names [string map {\\ {}} [$net getName]] }
  }
  suppress_message GRT 240
  report_wire_length -net $names -detailed_route -verbose -file $file
  set handle [open $file]
  set columns [regexp -all -inline {\S+} [gets $handle]]
  set lengths {}
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] ne "drt:"} continue
    set net [string map {\\ {}} [lindex $fields 1]]
    foreach column $columns value $fields {
      if {$column eq "#vias"} { dict set lengths $net vias $value }
      if {[regexp {^(\w+)_wl$} $column -> layer] && $layer ne "total" && $value > 0} {
        dict set lengths $net $layer $value
      }
    }
  }
  close $handle

  set absent {}
  foreach name $names {
    if {![dict exists $lengths $name]} { lappend absent $name }
  }
  if {[llength $absent]} {
    error "correlate_setup: [llength $absent] of [llength $names] signal nets not in the wire-length report, first: [lindex $absent 0]"
  }
  return $lengths
}

# Total resistance (kohm) and capacitance (pF) of each net in a SPEF
proc spef_totals {file} {
  set handle [open $file]
  set names {}
  set totals {}
  set section ""
  set net ""
  set r_unit 1.0
  set c_unit 1.0
  array set scale {OHM 1e-3 KOHM 1.0 FF 1e-3 PF 1.0}
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} { set r_unit [expr {$value * $scale($unit)}] }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} { set c_unit [expr {$value * $scale($unit)}] }
    if {$line eq "*NAME_MAP"} { set section map; continue }
    if {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)$} $line -> key name]} {
      dict set names $key $name
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)\s+([-0-9.eE]+)} $line -> key cap]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      set net [string map {\\ {}} $net]
      dict set totals $net [list 0.0 [expr {$cap * $c_unit}]]
      set section net
      continue
    }
    if {$line eq "*RES"} { set section res; continue }
    if {[string match "\\*END*" $line]} { set section ""; continue }
    if {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+([-0-9.eE]+)} $line -> value]} {
      lassign [dict get $totals $net] res cap
      dict set totals $net [list [expr {$res + $value * $r_unit}] $cap]
    }
  }
  close $handle
  return $totals
}

# Least squares for per-layer values: sum over layers of value x length
# against each net's total
proc fit_layers {layers samples} {
  set size [llength $layers]
  for {set i 0} {$i < $size} {incr i} {
    set vector($i) 0.0
    for {set j 0} {$j < $size} {incr j} { set matrix($i,$j) 0.0 }
  }
  foreach sample $samples {
    lassign $sample lengths total
    for {set i 0} {$i < $size} {incr i} {
      set li [lindex $lengths $i]
      if {$li == 0} continue
      set vector($i) [expr {$vector($i) + $li * $total}]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + $li * [lindex $lengths $j]}]
      }
    }
  }
  # Gaussian elimination with partial pivoting
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i $k} {$i < $size} {incr i} {
      if {abs($matrix($i,$k)) > abs($matrix($pivot,$k))} { set pivot $i }
    }
    if {abs($matrix($pivot,$k)) < 1e-12} { return {} }
    for {set j 0} {$j < $size} {incr j} {
      lassign [list $matrix($k,$j) $matrix($pivot,$j)] a b
      set matrix($k,$j) $b
      set matrix($pivot,$j) $a
    }
    lassign [list $vector($k) $vector($pivot)] a b
    set vector($k) $b
    set vector($pivot) $a
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
      set factor [expr {$matrix($i,$k) / $matrix($k,$k)}]
      for {set j $k} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($k,$j)}]
      }
      set vector($i) [expr {$vector($i) - $factor * $vector($k)}]
    }
  }
  set result {}
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $vector($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $matrix($i,$j) * $value($j)}]
    }
    set value($i) [expr {$sum / $matrix($i,$i)}]
  }
  for {set i 0} {$i < $size} {incr i} { lappend result $value($i) }
  return $result
}

set fit_rows {}
set fit_note ""
if {$judge_paths && ($outside || $optimistic || $lost)} {
  set lengths [layer_lengths $reports/wire_lengths.csv]
  set totals [spef_totals $spef_file]
  set layers {}
  dict for {net by_layer} $lengths { lappend layers {*}[dict keys $by_layer] }
  set layers [lsearch -all -inline -not [lsort -unique $layers] vias]

  # Nets whose wire is mostly one layer say most about it; clock nets
  # and nets under 20 um are left out.
  set samples_r {}
  set samples_c {}
  set unextracted {}
  foreach net [dict keys $lengths] {
    if {![dict exists $totals $net]} {
      lappend unextracted $net
      continue
    }
    set row {}
    set sum 0.0
    foreach layer $layers {
      set length [expr {[dict exists $lengths $net $layer] ? [dict get $lengths $net $layer] : 0.0}]
      lappend row $length
      set sum [expr {$sum + $length}]
    }
    if {$sum < 20.0} continue
    set vias [expr {[dict exists $lengths $net vias] ? [dict get $lengths $net vias] : 0}]
    lassign [dict get $totals $net] res cap
    lappend samples_r [list [concat $row $vias] $res]
    lappend samples_c [list $row $cap]
  }
  if {[llength $unextracted]} {
    error "correlate_setup: [llength $unextracted] routed nets not in [file tail $spef_file], first: [lindex $unextracted 0]"
  }

  # Vias take their own term in the resistance, so that the layers' values
  # stay per length.
  set fitted_r [fit_layers [concat $layers vias] $samples_r]
  set fitted_c [fit_layers $layers $samples_c]
  set via_r [lindex $fitted_r end]

  # The set-up's values, as set_layer_rc gives them
  set handle [open $rc_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      set setup_rc($layer) [list $r $c]
    }
  }
  close $handle

  if {![llength $fitted_r] || ![llength $fitted_c]} {
    set fit_note "no fit: [llength $samples_r] routed nets of 20 um or more matched the SPEF"
  }
  foreach layer $layers r [lrange $fitted_r 0 end-1] c $fitted_c {
    if {![llength $fitted_r] || ![llength $fitted_c]} break
    lassign [expr {[info exists setup_rc($layer)] ? $setup_rc($layer) : {0 0}}] setup_r setup_c
    lappend fit_rows [list $layer $r $c $setup_r $setup_c [llength $samples_r]]
  }
  if {[llength $fitted_r]} {
    set fit_note [format "via resistance %.3E kohm per via, from %d nets" $via_r [llength $samples_r]]
  }
}

# ============================================================================
# Report
# ============================================================================

proc stamp {file} {
  return "[file tail $file] ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

set report $reports/correlation.txt
set handle [open $report w]
puts $handle "level            $level"
puts $handle "database         [stamp $odb_file]"
puts $handle "parasitics       [file tail $spef_file] ([expr {$extract ? "extracted here" : [info exists ::env(SPEF)] ? "as given" : "the flow's"}]) against [file tail $rc_file]"
if {!$paths_only} {
  puts $handle "routed database  [stamp $routed_odb], before the ECO rounds, extracted here"
}
puts $handle "corner           $slow_corner, func"
puts $handle "unannotated      $unannotated drivers in the SPEF, clock-tree dummy loads included"
if {$judge_paths && $paths_only} {
  puts $handle [format "setup WNS        %.3f ns extracted, %.3f ns from layer RC" $extracted_wns $estimated_wns]
}
if {$judge_paths && !$paths_only} {
  puts $handle [format "setup WNS        %.3f ns extracted, %.3f ns from layer RC, %.3f ns routed before the ECO rounds" \
    $extracted_wns $estimated_wns $routed_wns]
}
if {$judge_paths} {
  puts $handle ""
  puts $handle "Paths: data arrival with the layer RC over the extracted arrival"
  puts $handle [format "%4s %8s %9s %9s %7s  %s" path slack extracted "layer RC" ratio endpoint]
  puts $handle [join $rows \n]
  puts $handle ""
  puts $handle [format "paths            %d" [llength $extracted_paths]]
  puts $handle [format "worst ratio      %.4f" $worst_ratio]
  puts $handle [format "outside %.0f%%      %d" [expr {100 * $tolerance}] $outside]
  puts $handle [format "not timed again  %d" $lost]
} else {
  puts $handle [format "setup WNS        %.3f ns extracted, %.3f ns routed before the ECO rounds" \
    $extracted_wns $routed_wns]
  puts $handle ""
  puts $handle "Paths: judged at the partition"
}
puts $handle ""
if {$paths_only} {
  puts $handle "Stages: not judged here (PATHS_ONLY)"
} else {
  puts $handle "Stages: recorded setup WNS less the stage margin against the extracted WNS of the routed"
  puts $handle "database before the ECO rounds (routed), with the final database's beside it (final), ns"
  puts $handle [format "%-14s %8s %8s %14s %8s %8s  %s" stage WNS margin "WNS - margin" routed final verdict]
  puts $handle [join $margin_rows \n]
}
if {[llength $fit_rows]} {
  puts $handle ""
  puts $handle "Layer RC fitted to the extracted nets' totals (kohm/um, pF/um)"
  puts $handle [format "%-10s %12s %12s %12s %12s %8s %8s" layer R C "set-up R" "set-up C" "R scale" "C scale"]
  foreach row $fit_rows {
    lassign $row layer r c stock_r stock_c samples
    puts $handle [format "%-10s %12.5E %12.5E %12.5E %12.5E %8.3f %8.3f" $layer $r $c $stock_r $stock_c \
      [expr {$stock_r > 0 ? $r / $stock_r : 0}] [expr {$stock_c > 1e-9 ? $c / $stock_c : 0}]]
  }
}
if {$fit_note ne ""} {
  puts $handle ""
  puts $handle "Layer RC: $fit_note"
}
close $handle
puts [exec cat $report]

# A path that is not timed again or a stage without a figure leaves the
# result unmeasured, so it fails as a broken run (1) and not as a miss.
set failures {}
set status 0
if {$outside} {
  lappend failures "$outside of [llength $extracted_paths] paths outside [expr {100 * $tolerance}]%"
  set status [expr {$status | 2}]
}
if {$optimistic} {
  lappend failures "$optimistic stage margins optimistic against the routed database before the ECO rounds"
  set status [expr {$status | 4}]
}
if {$lost} { lappend failures "$lost paths not timed again with the layer RC" }
if {$unrecorded} { lappend failures "$unrecorded stages without a recorded setup WNS" }
if {$lost || $unrecorded} { set status 1 }
if {[llength $failures]} {
  puts "correlate_setup: [join $failures {; }]"
}
exit $status
