# ----------------------------------------------------------------------------
# model_check_bad.tcl : timing model with planted faults
# ----------------------------------------------------------------------------

# Run with tclsh:
#   model_check_bad.tcl <model.lib> <output.lib> <dropped> <faster> [<early.lib> <later> [<early input>]]
# Drops pin <dropped> from the model and makes the <faster> clock-to-output
# 1 ns faster. With an early copy named, that copy leaves out <dropped> too
# and makes the <later> clock-to-output 1 ns slower, as a min-analysis
# library that hides a hold miss. scripts/model_check.tcl must report the
# first as absent, the second as optimistic at setup and the third as
# optimistic at hold. The early copy is planted in <early input> when one is
# given, and in <model.lib> otherwise.

lassign $argv input output dropped faster early later early_input

set handle [open $input]
set lines [split [read -nonewline $handle] \n]
close $handle

# Lines of the model with one pin left out and one pin's delay tables moved
proc plant {lines dropped moved amount} {
  set result {}
  set pin ""
  set depth 0
  set removed 0
  set tables 0
  set previous ""
  foreach line $lines {
    if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)} $line -> name] && $name in [list $dropped $moved]} {
      set pin $name
      set depth 0
    }
    if {$pin ne ""} {
      incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    }

    if {$pin eq $dropped} {
      if {$depth == 0} {
        set pin ""
        incr removed
      }
      continue
    }

    if {$pin eq $moved && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
      if {[string match "*cell_*" $previous]} {
        set line $head[join [lmap value [split $numbers ,] {format %.5f [expr {$value + $amount}]}] ,]$tail
        incr tables
      }
    }
    if {$pin eq $moved && $depth == 0} { set pin "" }
    if {[regexp {^\s*(cell_|rise_|fall_)} $line]} { set previous $line }
    lappend result $line
  }
  if {$removed != 1 || $tables != 2} {
    puts stderr "model_check_bad: $removed removals of $dropped and $tables moved tables of $moved, expected 1 and 2"
    exit 1
  }
  return $result
}

set handle [open $output w]
puts $handle [join [plant $lines $dropped $faster -1.0] \n]
close $handle

if {$early ne ""} {
  if {$early_input ne ""} {
    set handle [open $early_input]
    set lines [split [read -nonewline $handle] \n]
    close $handle
  }
  set result [plant $lines $dropped $later 1.0]
  set library [file tail [file rootname $early]]
  lset result 0 [regsub {^library\s*\(\s*\S+\s*\)} [lindex $result 0] "library ($library)"]
  set handle [open $early w]
  puts $handle [join $result \n]
  close $handle
}
