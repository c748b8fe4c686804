# ----------------------------------------------------------------------------
# handoff_lef.tcl : top abstract with every supply strap as a pin
# ----------------------------------------------------------------------------

# The views stage writes the top's abstract with only the top's own supply
# pins, the straps in the strip. The chip lands its TopMetal2 straps on the
# block's TopMetal1 straps over the partitions too, so those straps and the
# top's joining stubs are added to the supply pins here, and the TopMetal1
# obstruction is cut back around them. Metal1 to Metal5 are obstructed over
# the whole outline, since the chip routes nothing below TopMetal2 there.

source build/tech/platform.tcl

set build  $::env(BUILD)
set input  $::env(INPUT)
set output $::env(OUTPUT)
set partition element_partition
file mkdir [file dirname $output]

read_platform_lefs
read_lef build/$partition/views/$partition.lef
read_db $build/8_final.odb
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set space [$layer getSpacing]
set die   [$block getDieArea]

proc um {dbu} { return [format %.3f [ord::dbu_to_microns $dbu]] }

# ============================================================================
# Supply shapes on TopMetal1
# ============================================================================

# The top's own special wires, the strip straps and their stubs into the
# partitions included
foreach net {VDD VSS} {
  set shapes($net) {}
  foreach swire [[[$block findBTerm $net] getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      lappend shapes($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# The partitions' supply pins, moved to each copy's place
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $partition} continue
  if {[$inst getOrient] ne "R0"} { error "handoff_lef: [$inst getName] is [$inst getOrient], not R0" }
  lassign [$inst getLocation] x y
  foreach mterm [$master getMTerms] {
    set net [$mterm getName]
    if {$net ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes($net) [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    }
  }
  incr copies
}
if {$copies != 4} { error "handoff_lef: $copies copies of $partition, not 4" }

# ============================================================================
# TopMetal1 obstruction
# ============================================================================

# The outline less every supply shape grown by the layer's spacing, cut
# into vertical slabs at the shapes' edges
set grown {}
set edges [list [$die xMin] [$die xMax]]
foreach net {VDD VSS} {
  foreach shape $shapes($net) {
    lassign $shape x0 y0 x1 y1
    set x0 [expr {max([$die xMin], $x0 - $space)}]
    set x1 [expr {min([$die xMax], $x1 + $space)}]
    lappend grown [list $x0 [expr {$y0 - $space}] $x1 [expr {$y1 + $space}]]
    lappend edges $x0 $x1
  }
}
set edges [lsort -integer -unique $edges]

set obstruction {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set covered {}
  foreach shape $grown {
    lassign $shape x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} { lappend covered [list $y0 $y1] }
  }
  set bottom [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y0 y1
    if {$y0 > $bottom} { lappend obstruction [list $left $bottom $right $y0] }
    set bottom [expr {max($bottom, $y1)}]
  }
  if {$bottom < [$die yMax]} { lappend obstruction [list $left $bottom $right [$die yMax]] }
}

# ============================================================================
# Abstract
# ============================================================================

set handle [open $input]
set lines [split [read -nonewline $handle] \n]
close $handle

set output_lines {}
set pin ""
set section ""
set added 0
set replaced 0
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^PIN (\S+)$} $text -> name]} { set pin $name }
  if {[regexp {^END (\S+)$} $text -> name] && $name eq $pin} { set pin "" }

  # Supply pins
  if {$pin in {VDD VSS} && $text eq "LAYER TopMetal1 ;"} {
    lappend output_lines $line
    foreach shape $shapes($pin) {
      lappend output_lines "        RECT  [um [lindex $shape 0]] [um [lindex $shape 1]] [um [lindex $shape 2]] [um [lindex $shape 3]] ;"
      incr added
    }
    continue
  }

  # Obstructions
  if {$text eq "OBS"} { set section obs }
  if {$section ne "" && [regexp {^LAYER (\S+) ;$} $text -> name]} {
    set section $name
    lappend output_lines $line
    if {$name eq "TopMetal1"} {
      set rects $obstruction
    } else {
      set rects [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
    }
    foreach rect $rects {
      lappend output_lines "     RECT  [um [lindex $rect 0]] [um [lindex $rect 1]] [um [lindex $rect 2]] [um [lindex $rect 3]] ;"
    }
    incr replaced
    continue
  }
  if {$section ni {"" obs} && [regexp {^RECT } $text]} continue
  if {$text eq "END"} { set section "" }
  lappend output_lines $line
}

if {$replaced != 6} { error "handoff_lef: $replaced obstruction layers in $input, not Metal1 to TopMetal1" }
if {!$added} { error "handoff_lef: no supply pin on TopMetal1 in $input" }
if {[lsearch -regexp $output_lines {TopMetal2}] >= 0} { error "handoff_lef: $input uses TopMetal2" }

set handle [open $output w]
puts $handle [join $output_lines \n]
close $handle
puts "handoff_lef: $added supply shapes, [llength $obstruction] TopMetal1 obstructions, $copies partition copies"
