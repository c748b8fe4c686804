# ----------------------------------------------------------------------------
# model_check_bad.tcl : top timing model with two planted faults
# ----------------------------------------------------------------------------

# Run with tclsh: model_check_bad.tcl <model.lib> <output.lib>
# Drops pin ring_in_valid from the model and makes the ring_out_valid
# clock-to-output 1 ns faster. scripts/model_check.tcl must report the first
# as absent and the second as optimistic.

lassign $argv input output
set handle [open $input]
set lines [split [read -nonewline $handle] \n]
close $handle

set result {}
set pin ""
set depth 0
set dropped 0
set faster 0
set previous ""
foreach line $lines {
  if {$pin eq "" && [regexp {^\s*pin\("(ring_in_valid|ring_out_valid)"\)} $line -> pin]} {
    set depth 0
  }
  if {$pin ne ""} {
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
  }

  # ring_in_valid left out
  if {$pin eq "ring_in_valid"} {
    if {$depth == 0} {
      set pin ""
      incr dropped
    }
    continue
  }

  # ring_out_valid 1 ns faster
  if {$pin eq "ring_out_valid" && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    if {[string match "*cell_*" $previous]} {
      set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value - 1.0}]}] ,]$tail
      incr faster
    }
  }
  if {$pin eq "ring_out_valid" && $depth == 0} { set pin "" }
  if {[regexp {^\s*(cell_|rise_|fall_)} $line]} { set previous $line }
  lappend result $line
}

if {$dropped != 1 || $faster != 2} {
  puts stderr "model_check_bad: planted $dropped removals and $faster faster tables, expected 1 and 2"
  exit 1
}
set handle [open $output w]
puts $handle [join $result \n]
close $handle
