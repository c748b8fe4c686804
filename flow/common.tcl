# ----------------------------------------------------------------------------
# common.tcl : design loading and timing reports for every stage
# ----------------------------------------------------------------------------

# ============================================================================
# Loading
# ============================================================================

# Kit views, the partition's abstract and timing views at the top, and a
# stage's database, with every corner loaded.
proc load_stage {odb {names ""}} {
  global level corners
  if {$names eq ""} { set names $corners }
  read_platform_lefs
  if {$level eq "mistassini_dbf"} {
    read_lef build/element_partition/views/element_partition.lef
  }
  read_platform_libs $names
  if {$level eq "mistassini_dbf"} {
    foreach corner $names {
      read_liberty -corner $corner build/element_partition/views/element_partition_$corner.lib
    }
  }
  read_db $odb
}

# The level's SDC in one mode (func, shift, or the flow's own setting)
proc read_mode_sdc {mode} {
  global level
  if {$mode eq "flow"} {
    unset -nocomplain ::SIGNOFF_MODE
  } else {
    set ::SIGNOFF_MODE $mode
  }
  read_sdc constraints/$level.sdc
  unset -nocomplain ::SIGNOFF_MODE
}

# ============================================================================
# Timing figures
# ============================================================================

proc ns {seconds} { return [format "%.3f" [expr {$seconds * 1e9}]] }

# Setup WNS and TNS at slow, hold WNS at slow and fast, in ns
proc timing_figures {} {
  global slow_corner fast_corner
  set slow [sta::find_scene $slow_corner]
  set fast [sta::find_scene $fast_corner]
  return [list \
    [ns [sta::worst_slack_scene $slow max]] \
    [ns [sta::total_negative_slack_scene_cmd $slow max]] \
    [ns [sta::worst_slack_scene $slow min]] \
    [ns [sta::worst_slack_scene $fast min]]]
}

proc timing_header {handle} {
  puts $handle [format "%-34s %10s %10s %10s %10s %8s" step "setup WNS" "setup TNS" \
    "hold slow" "hold fast" cells]
}

proc timing_row {handle step} {
  set cells [llength [[ord::get_db_block] getInsts]]
  puts $handle [format "%-34s %10s %10s %10s %10s %8d" $step {*}[timing_figures] $cells]
  flush $handle
}

# Instances by the tool that added them, from their name prefixes
proc added_cells {} {
  set counts [dict create clock 0 hold 0 setup 0 repair 0 antenna 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
      dict incr counts clock
    } elseif {[regexp {^hold} $name]} {
      dict incr counts hold
    } elseif {[regexp {^(rebuffer|split|clone|gate_clone)} $name]} {
      dict incr counts setup
    } elseif {[regexp {^(wire|max_length|max_cap|fanout|load_slew|input|output)[0-9]} $name]} {
      dict incr counts repair
    } elseif {[regexp {^(ANTENNA|antenna)} $name]} {
      dict incr counts antenna
    }
  }
  return $counts
}

# ============================================================================
# SRAM input hold
# ============================================================================

# Hold at every SRAM input that logic drives, at slow and fast. Inputs tied
# to a constant (BIST, write masks, delay selects) are counted only.
proc report_sram_hold {file} {
  global sram_macros tie_lo tie_hi slow_corner fast_corner
  set block [ord::get_db_block]
  set tie_masters [list [[ord::get_db] findMaster [lindex $tie_lo 0]] \
    [[ord::get_db] findMaster [lindex $tie_hi 0]]]
  set handle [open $file w]
  puts $handle [format "%-36s %-20s %10s %10s" instance pin slow fast]
  set tied 0
  set worst {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_macros [[$inst getMaster] getName]] < 0} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set constant 0
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getMaster] in $tie_masters} { set constant 1 }
      }
      if {$constant} {
        incr tied
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set row {}
      foreach scene [list $slow_corner $fast_corner] {
        tee -quiet -variable text [list report_checks -path_delay min -scenes $scene -to $pin -format end -digits 3]
        set slack -
        foreach line [split $text \n] {
          if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> value]} {
            set slack $value
          }
        }
        lappend row $slack
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      puts $handle [format "%-36s %-20s %10s %10s" [$inst getName] [[$iterm getMTerm] getName] {*}$row]
    }
  }
  puts $handle "\ninputs tied to a constant: $tied"
  close $handle
  return $worst
}

# ============================================================================
# Register tracing
# ============================================================================

# Registers and macros reached from a list of nets through combinational
# cells: forward to the inputs that the nets feed, or backward to the
# outputs that drive them
proc registers_reached {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend found [$inst getName]
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} { lappend nets [$next getNet] }
      }
    }
  }
  return [lsort -unique $found]
}

# Top registers that launch into or capture from a partition, through its
# data pins
proc partition_registers {} {
  set inputs {}
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "element_partition"} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {$name in {clk rst_n scan_en test_mode} || [regexp {^scan_(in|out)} $name]} continue
      if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
      if {[$iterm isOutputSignal]} { lappend outputs [$iterm getNet] }
    }
  }
  set registers {}
  foreach name [concat [registers_reached $inputs backward] [registers_reached $outputs forward]] {
    if {![[[[ord::get_db_block] findInst $name] getMaster] isBlock]} { lappend registers $name }
  }
  return [lsort -unique $registers]
}

# The partition's insertion delay as its timing view gives it: the mean of
# the clock pin's min and max clock-tree path, rising, at one corner
proc partition_insertion {corner} {
  set file build/element_partition/views/element_partition_$corner.lib
  set stream [open $file]
  set text [read $stream]
  close $stream
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "$file has no clk pin" }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} {
      error "$file gives no $kind at clk"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# ============================================================================
# Macro outputs
# ============================================================================

# A read-data register that lies far from its SRAM pin loads the pin with
# the whole wire (run 14: 69 fF against the pin's 64 fF, registers 240 um
# away), and repair_design leaves nets that a macro or a partition drives
# alone (run 14's top: slew and fanout misses on partition outputs). A macro
# output gets a buffer of its own beside the pin when a load lies over 50 um
# away, and a partition output also when its net breaks a slew, load or
# fanout limit. repair_design then treats the buffer's net like any other.
# Partition outputs were buffered only on a broken limit until a trial at
# fd172c3 showed scan_out[1] of u_partition2 driving 720 um of strip wire
# to its first buffer (0.475 pF, 2.98 ns of slew, -0.874 ns routed).
# In the ECO rounds a pin whose only load is already a buffer is left
# alone, since a new buffer at the pin would be legalized no nearer, and
# the top's partition-pin diodes are never counted as loads. Without both, every ECO
# round of run 27 buffered all 951 partition outputs again (a diode and the
# placement's buffer 75 to 80 um from the pin), legalized the new buffers
# up to 173 um away and started its detailed route from 38,722 markers.
proc buffer_macro_outputs {prefix {keep_buffered 0}} {
  global clock_buffers sram_macros max_fanout antenna_cell
  set block [ord::get_db_block]
  set over {}
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)$} [string trim $line] -> pin]} { lappend over $pin }
  }
  set master [[ord::get_db] findMaster [lindex $clock_buffers 2]]
  set reach [ord::microns_to_dbu 50.0]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set sram [expr {[lsearch -exact $sram_macros [[$inst getMaster] getName]] >= 0}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      lassign [$iterm getAvgXY] found px py
      set far 0
      set broken 0
      set loads 0
      foreach load [$net getITerms] {
        if {[lsearch -exact $over "[[$load getInst] getName]/[[$load getMTerm] getName]"] >= 0} { set broken 1 }
        if {$load eq $iterm} continue
        if {[[[$load getInst] getMaster] getName] eq [lindex $antenna_cell 0]} continue
        incr loads
        set last $load
        lassign [$load getAvgXY] found lx ly
        if {abs($lx - $px) + abs($ly - $py) > $reach} { set far 1 }
      }
      if {!$far && !$broken && ($sram || $loads <= $max_fanout)} continue
      if {$keep_buffered && $loads == 1} {
        set cell [lindex [get_lib_cells -quiet */[[[$last getInst] getMaster] getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} continue
      }
      set name ${prefix}_macro_buffer_$count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $px $py
      $buffer setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      incr count
    }
  }
  return $count
}

# ============================================================================
# Weak drivers of long nets
# ============================================================================

# The set-up gives each cell the longest wire it may drive before coupling
# that the layer RC leaves out costs more than its budget (max_wire_length).
# A longer net gets the smallest stronger size of its driver that covers
# it, or, where the kit has none, a buffer beside the driver that takes
# every load. Clock nets, port nets, macro drivers and hold delay cells are
# left alone. The length is the net's pin box, as the placer sees it.
# insert_buffer legalizes each buffer, so the legalizer must have run in
# the session first.
proc repair_weak_drivers {prefix} {
  global max_wire_length dont_use clock_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized 0
  set buffered 0
  set nets {}
  set resizes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[regexp {^(CLK|A_CLK|B_CLK|clk|ring_clk)$} [[$iterm getMTerm] getName]]} { set clock 1 }
      }
    }
    if {$driver eq "" || !$loads || $clock} continue
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![dict exists $max_wire_length $name] || [string match *dlygate* $name]} continue
    set box [$net getTermBBox]
    set length [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$length <= [dict get $max_wire_length $name]} continue
    lappend nets [list $net $driver $name $length]
  }

  foreach entry $nets {
    lassign $entry net driver name length
    set stronger ""
    if {[regexp {^(.*_)(\d+)$} $name -> base drive]} {
      foreach size {2 4 8 16} {
        set candidate $base$size
        if {$size <= $drive || [lsearch -exact $dont_use $candidate] >= 0} continue
        if {![dict exists $max_wire_length $candidate] || [$db findMaster $candidate] eq "NULL"} continue
        if {[dict get $max_wire_length $candidate] >= $length} {
          set stronger $candidate
          break
        }
      }
    }
    if {$stronger ne ""} {
      lappend resizes [list [[$driver getInst] getName] $stronger]
      continue
    }
    set buffer [lindex $clock_buffers 0]
    foreach candidate [lreverse $clock_buffers] {
      if {[dict get $max_wire_length $candidate] >= $length} {
        set buffer $candidate
        break
      }
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net [$net getName] -buffer_cell $buffer \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_weak_driver_$buffered
    incr buffered
  }
  # Resizing comes after every buffer: at the top's global route an
  # insert_buffer after a replace_cell stopped with EST-0104 (inconsistent
  # parasitics state), and buffers first, then the resizes, passed.
  foreach resize $resizes {
    replace_cell {*}$resize
    incr resized
  }
  return [list [llength $nets] $resized $buffered]
}
