# ----------------------------------------------------------------------------
# build_setup.tcl : SG13G2 flow platform built from the installed PDK
# ----------------------------------------------------------------------------

# Run from the repository root: tclsh tech/build_setup.tcl

set pdk   [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set stock [file join $env(FLOW_HOME) platforms ihp-sg13g2]
set out   build/tech

set cells [file join $pdk sg13g2_stdcell]
set srams [file join $pdk sg13g2_sram]

file mkdir $out

# ============================================================================
# Kit views
# ============================================================================

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set roles   {slow_1p08V_125C slow typ_1p20V_25C typ fast_1p32V_m40C fast}

# The SRAM fast views are characterised at -55 C, the cells at -40 C.
set sram_corner {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

set missing {}
proc need {path} {
  global missing
  if {![file exists $path]} { lappend missing $path }
  return $path
}

# Every SRAM of the kit with a LEF, a GDS, a Verilog model and a Liberty
# view at each corner is taken, so that a block names its own macros.
# One that lacks a view is left out and listed in platform.tcl.
set macros {}
set macros_left_out {}
foreach lef [lsort [glob -nocomplain $srams/lef/*.lef]] {
  set macro [file rootname [file tail $lef]]
  set absent {}
  foreach path [list $srams/gds/$macro.gds $srams/verilog/$macro.v] {
    if {![file exists $path]} { lappend absent [file tail $path] }
  }
  foreach corner $corners {
    set lib $srams/lib/${macro}_[dict get $sram_corner $corner].lib
    if {![file exists $lib]} { lappend absent [file tail $lib] }
  }
  if {[llength $absent]} {
    lappend macros_left_out $macro "no [join $absent {, }]"
  } else {
    lappend macros $macro
  }
}
if {![llength $macros]} { lappend missing "an SRAM with every view under $srams" }

set tech_lef [need $cells/lef/sg13g2_tech.lef]
set cell_lef [need $cells/lef/sg13g2_stdcell.lef]
set cell_gds [need $cells/gds/sg13g2_stdcell.gds]
set cell_verilog [need $cells/verilog/sg13g2_stdcell.v]

foreach corner $corners {
  set cell_lib($corner) [need $cells/lib/sg13g2_stdcell_$corner.lib]
}

foreach macro $macros {
  set sram_lef($macro) [need $srams/lef/$macro.lef]
  set sram_gds($macro) [need $srams/gds/$macro.gds]
  set sram_verilog($macro) [need $srams/verilog/$macro.v]
  foreach corner $corners {
    set sram_lib($macro,$corner) [need $srams/lib/${macro}_[dict get $sram_corner $corner].lib]
  }
}

set rcx_rules [need $stock/IHP_rcx_patterns.rules]
set stock_rc  [need $stock/setRC.tcl]
foreach name {sg13g2.lyt sg13g2.lyp sg13g2.map} { need $stock/$name }

if {[llength $missing]} {
  puts stderr "build_setup: missing from the installed kit:\n  [join $missing "\n  "]"
  exit 1
}

# ============================================================================
# Cell lists
# ============================================================================

# Every cell here is barred from synthesis and from the resizer.
set dont_use {
  sg13g2_lgcp_1         "clock gates come only from the wrapper, which needs the scan enable of sg13g2_slgcp_1"
  sg13g2_slgcp_1        "instantiated by the clock-gate wrapper alone; no tool may add or resize one"
  sg13g2_sighold        "bus keeper; the design has no tri-state bus"
  sg13g2_ebufn_2        "tri-state driver; the design has no tri-state bus"
  sg13g2_ebufn_4        "tri-state driver; the design has no tri-state bus"
  sg13g2_ebufn_8        "tri-state driver; the design has no tri-state bus"
  sg13g2_einvn_2        "tri-state inverter; the design has no tri-state bus"
  sg13g2_einvn_4        "tri-state inverter; the design has no tri-state bus"
  sg13g2_einvn_8        "tri-state inverter; the design has no tri-state bus"
  sg13g2_dlhq_1         "latch; the design has none, so an inferred latch must stop synthesis"
  sg13g2_dlhr_1         "latch; the design has none, so an inferred latch must stop synthesis"
  sg13g2_dlhrq_1        "latch; the design has none, so an inferred latch must stop synthesis"
  sg13g2_dllr_1         "latch; chains never mix clocks, so no lockup latch is needed"
  sg13g2_dllrq_1        "latch; chains never mix clocks, so no lockup latch is needed"
  sg13g2_sdfbbp_1       "set-and-reset scan flop; set flops map to reset flops so that each has a plain scan twin"
  sg13g2_dfrbp_2        "barred by the stock platform; the drive-1 flop and its scan twin serve"
}

# Synthesis also leaves scan flops to scan_replace and delay cells to hold repair.
set synth_dont_use {
  sg13g2_sdfrbp_1       "scan flop; inserted by scan_replace after synthesis"
  sg13g2_sdfrbp_2       "scan flop; inserted by scan_replace after synthesis"
  sg13g2_sdfrbpq_1      "scan flop; inserted by scan_replace after synthesis"
  sg13g2_sdfrbpq_2      "scan flop; inserted by scan_replace after synthesis"
  sg13g2_dlygate4sd1_1  "delay cell; kept for hold repair"
  sg13g2_dlygate4sd2_1  "delay cell; kept for hold repair"
  sg13g2_dlygate4sd3_1  "delay cell; kept for hold repair"
}

set fill_cells  {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# The kit has no dedicated clock buffers.
set clock_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# ============================================================================
# Routing, RC and margins
# ============================================================================

# The stock tracks miss the cell pin grid, so Metal1 to Metal5 get 0.48 x 0.42.
set tracks {
  Metal1    {0.0  0.48 0.0  0.42}
  Metal2    {0.0  0.48 0.0  0.42}
  Metal3    {0.0  0.48 0.0  0.42}
  Metal4    {0.0  0.48 0.0  0.42}
  Metal5    {0.0  0.48 0.0  0.42}
  TopMetal1 {1.46 2.28 1.46 2.28}
  TopMetal2 {2.0  4.0  2.0  4.0}
}

set route_adjustment {
  Metal2    0.65
  Metal3    0.5
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.15
}

# Scale on the stock layer RC, {resistance capacitance}, from the OpenRCX
# correlation of a routed partition. Layers not listed keep the stock value.
set rc_scale {
  Metal2    {0.161 0.666}
  Metal3    {0.262 0.973}
  Metal4    {0.638 0.918}
  Metal5    {0.590 1.566}
}

# The stock via resistance is a tenth of the kit's 20 ohm per cut, which the
# stock layer resistance made up for. With the layers scaled to their own
# wire resistance, the vias take the kit's value (kohm).
set via_resistance {
  Via1      2.0E-2
  Via2      2.0E-2
  Via3      2.0E-2
  Via4      2.0E-2
}

# Placement estimates have no vias, so the signal wire carries the routed
# partition's mean resistance per length with its vias, {resistance capacitance}.
set wire_rc {
  signal    {3.769E-03 1.618E-04}
}

# Each margin covers what the stage lost on the way to the routed and
# extracted database before the ECO rounds, at the slow corner's
# extraction, in the builds of both levels before this revision
# (technology datasheet, setup margins). Revision 3 takes the floorplan
# and placement margins from the top's losses in run 30 (1.876 and
# 0.661 ns), once the top's floorplan figure left out its reset net.
set setup_margin {
  floorplan    2.0
  place        0.7
  cts          0.55
  global_route 0.1
  detail_route 0.1
}
set hold_margin 0.05

# Longest wire per driver. The layer RC has no coupling, and a net run
# between neighbours on both sides at the minimum pitch extracts up to
# 1.58 times its layer-RC capacitance (the read-back net of run 24). A
# driver may take a wire whose extra capacitance costs at most 0.07 ns
# through its slow-corner drive resistance, a third of the 5% band on a
# 4.3 ns path. Longer nets get a stronger driver or a repeater beside it.
set coupling_factor  1.58
set coupling_budget  0.07

# ============================================================================
# Drive resistance
# ============================================================================

# Slope of each output's slowest delay table between 23.4 and 64.8 fF at
# the third input slew (kohm, from ns over pF), at the slow corner.
proc drive_resistances {lib} {
  set handle [open $lib]
  set cell ""
  set output 0
  set table 0
  set loads {}
  set rows {}
  set result {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} { set output 0; continue }
    if {[regexp {^\s*pin\s*\(} $line]} { set output 0; continue }
    if {[regexp {direction\s*:\s*"?output"?} $line]} { set output 1; continue }
    if {$output && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
      set loads {}
      set rows {}
      continue
    }
    if {!$table} continue
    if {[regexp {index_2\s*\(\s*"([^"]+)"} $line -> text]} { set loads [split [string map {" " ""} $text] ,] }
    if {[regexp {^\s*(values\s*\(\s*)?"([^"]+)"} $line -> head text]} { lappend rows [split [string map {" " ""} $text] ,] }
    if {[regexp {^\s*\}} $line]} {
      set table 0
      if {[llength $loads] < 4 || [llength $rows] < 3} continue
      set row [lindex $rows 2]
      set slope [expr {([lindex $row 3] - [lindex $row 1]) / ([lindex $loads 3] - [lindex $loads 1])}]
      if {![dict exists $result $cell] || $slope > [dict get $result $cell]} { dict set result $cell $slope }
    }
  }
  close $handle
  return $result
}

set resistance [drive_resistances $cell_lib(slow_1p08V_125C)]
if {[dict size $resistance] < 40} {
  puts stderr "build_setup: only [dict size $resistance] drive resistances read from $cell_lib(slow_1p08V_125C)"
  exit 1
}
set wire_cap [lindex [dict get $wire_rc signal] 1]
set max_wire_length {}
dict for {cell ohms} [lsort -stride 2 $resistance] {
  if {$ohms <= 0} continue
  set length [expr {$coupling_budget / ($ohms * ($coupling_factor - 1.0) * $wire_cap)}]
  dict set max_wire_length $cell [format %.0f $length]
}

# ============================================================================
# Layer RC from the stock platform
# ============================================================================

set rc_lines {}
set handle [open $stock_rc]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {![regexp {^set_(layer|wire)_rc } $line]} continue
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]
      && [dict exists $rc_scale $layer]} {
    lassign [dict get $rc_scale $layer] res_scale cap_scale
    set line [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" \
      $layer [expr {$res * $res_scale}] [expr {$cap * $cap_scale}]]
  }
  if {[regexp {^set_layer_rc -via (\S+) -resistance \S+$} $line -> via]
      && [dict exists $via_resistance $via]} {
    set line [format "set_layer_rc -via %s -resistance %.5E" $via [dict get $via_resistance $via]]
  }
  if {[regexp {^set_wire_rc -(signal|clock) } $line -> kind] && [dict exists $wire_rc $kind]} {
    lassign [dict get $wire_rc $kind] res cap
    set line [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $kind $res $cap]
  }
  lappend rc_lines $line
}
close $handle
if {[llength $rc_lines] < 8} {
  puts stderr "build_setup: $stock_rc gave only [llength $rc_lines] RC settings"
  exit 1
}

# ============================================================================
# Run-time copies
# ============================================================================

file copy -force $rcx_rules $out/rcx_patterns.rules
foreach name {sg13g2.lyt sg13g2.lyp sg13g2.map} {
  file copy -force $stock/$name $out/$name
}

set handle [open $out/tracks.tcl w]
puts $handle "# Routing tracks, Metal1 to TopMetal2"
dict for {layer pitch} $tracks {
  lassign $pitch x_offset x_pitch y_offset y_pitch
  puts $handle [format "make_tracks %-9s -x_offset %-4s -x_pitch %-4s -y_offset %-4s -y_pitch %s" \
    $layer $x_offset $x_pitch $y_offset $y_pitch]
}
close $handle

set handle [open $out/rc.tcl w]
puts $handle "# Layer RC for estimates before extraction"
puts $handle [join $rc_lines \n]
close $handle

# ============================================================================
# platform.tcl
# ============================================================================

proc column {name value} { return [format "set %-16s %s" $name [list [lrange $value 0 end]]] }

set lines {}
lappend lines \
  "# ----------------------------------------------------------------------------" \
  "# platform.tcl : SG13G2 kit paths, cell lists and settings" \
  "# ----------------------------------------------------------------------------" \
  "# Written by tech/build_setup.tcl from the installed PDK." \
  ""

lappend lines "# Kit files"
lappend lines [column tech_lef $tech_lef]
lappend lines [column cell_lef $cell_lef]
lappend lines [column cell_gds $cell_gds]
lappend lines [column cell_verilog $cell_verilog]
lappend lines [column site CoreSite]
lappend lines [column corners $corners]
lappend lines [column corner_role $roles]
lappend lines [column slow_corner slow_1p08V_125C]
lappend lines [column typ_corner typ_1p20V_25C]
lappend lines [column fast_corner fast_1p32V_m40C]
foreach corner $corners {
  lappend lines [column cell_lib($corner) $cell_lib($corner)]
}
lappend lines ""

lappend lines "# SRAM macros"
lappend lines [column sram_macros $macros]
lappend lines "set sram_macros_left_out {"
foreach {macro reason} $macros_left_out { lappend lines [format "  %-34s %s" $macro [list $reason]] }
lappend lines "}"
foreach macro $macros {
  lappend lines [column sram_lef($macro) $sram_lef($macro)]
  lappend lines [column sram_gds($macro) $sram_gds($macro)]
  lappend lines [column sram_verilog($macro) $sram_verilog($macro)]
  foreach corner $corners {
    lappend lines [column sram_lib($macro,$corner) $sram_lib($macro,$corner)]
  }
}
lappend lines [column sram_supply_pins {VDD! VDDARRAY! VSS!}]
lappend lines [column sram_supply_layer Metal4]
lappend lines ""

lappend lines "# Cells"
lappend lines [column tie_hi {sg13g2_tiehi L_HI}]
lappend lines [column tie_lo {sg13g2_tielo L_LO}]
lappend lines [column min_buffer {sg13g2_buf_1 A X}]
lappend lines [column driver_cell sg13g2_buf_4]
lappend lines [column driver_pin X]
lappend lines [column fill_cells $fill_cells]
lappend lines [column decap_cells $decap_cells]
lappend lines [column antenna_cell {sg13g2_antennanp A}]
lappend lines [column clock_buffers $clock_buffers]
lappend lines [column clock_root_buffer sg13g2_buf_16]
lappend lines [column clock_gate_cell sg13g2_slgcp_1]
lappend lines [column clock_gate_pins {CLK GATE SCE GCLK}]
lappend lines [column max_fanout 8]
lappend lines ""

lappend lines "# Barred cells, with the reason for each"
lappend lines "set dont_use_reason {"
dict for {cell reason} $dont_use { lappend lines [format "  %-20s %s" $cell [list $reason]] }
lappend lines "}"
lappend lines "set synth_dont_use_reason {"
dict for {cell reason} $synth_dont_use { lappend lines [format "  %-20s %s" $cell [list $reason]] }
lappend lines "}"
lappend lines [column dont_use [dict keys $dont_use]]
lappend lines [column synth_dont_use [concat [dict keys $dont_use] [dict keys $synth_dont_use]]]
lappend lines ""

lappend lines "# Routing and extraction"
lappend lines [column tracks_tcl $out/tracks.tcl]
lappend lines [column rc_tcl $out/rc.tcl]
lappend lines [column rcx_rules $out/rcx_patterns.rules]
lappend lines [column klayout_tech $out/sg13g2.lyt]
lappend lines [column klayout_layers $out/sg13g2.lyp]
lappend lines [column gds_layer_map $out/sg13g2.map]
lappend lines [column route_adjustment $route_adjustment]
lappend lines ""

lappend lines "# Setup margin by stage (ns), from the RC correlation of a routed partition"
lappend lines [column setup_margin $setup_margin]
lappend lines [column hold_margin $hold_margin]
lappend lines ""

lappend lines "# Longest wire (um) that each cell drives, from its slow-corner drive"
lappend lines "# resistance (kohm) and a coupling factor of $coupling_factor within $coupling_budget ns"
lappend lines "set drive_resistance {"
dict for {cell ohms} $resistance { lappend lines [format "  %-22s %7.3f" $cell $ohms] }
lappend lines "}"
lappend lines "set max_wire_length {"
dict for {cell length} $max_wire_length { lappend lines [format "  %-22s %6s" $cell $length] }
lappend lines "}"
lappend lines ""

lappend lines "# ============================================================================"
lappend lines "# Procedures"
lappend lines "# ============================================================================"
lappend lines ""
lappend lines {proc platform_lefs {} {
  global tech_lef cell_lef sram_macros sram_lef
  set files [list $tech_lef $cell_lef]
  foreach macro $sram_macros { lappend files $sram_lef($macro) }
  return $files
}

proc platform_libs {corner} {
  global cell_lib sram_macros sram_lib
  set files [list $cell_lib($corner)]
  foreach macro $sram_macros { lappend files $sram_lib($macro,$corner) }
  return $files
}

proc read_platform_lefs {} {
  foreach file [platform_lefs] { read_lef $file }
}

# One corner for a timing view; views written with several loaded get the
# slow corner's clock-to-output.
proc read_platform_libs {{names ""}} {
  global corners
  if {$names eq ""} { set names $corners }
  define_corners {*}$names
  foreach corner $names {
    foreach file [platform_libs $corner] { read_liberty -corner $corner $file }
  }
}

proc setup_margin {stage} {
  global setup_margin
  return [dict get $setup_margin $stage]
}

proc make_platform_tracks {} {
  global tracks_tcl
  source $tracks_tcl
}

proc set_platform_rc {} {
  global rc_tcl
  source $rc_tcl
}

proc set_platform_route_adjustment {} {
  global route_adjustment
  dict for {layer value} $route_adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

proc set_platform_dont_use {} {
  global dont_use
  set_dont_use $dont_use
}}

set handle [open $out/platform.tcl w]
puts $handle [join $lines \n]
close $handle

puts "build_setup: wrote $out/platform.tcl, tracks.tcl, rc.tcl and run-time copies"
