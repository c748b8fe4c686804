# ----------------------------------------------------------------------------
# insertion_bad.tcl : partition view with a planted clock insertion
# ----------------------------------------------------------------------------

# Run with tclsh:
#   insertion_bad.tcl <view.lib> <output.lib> <amount>
# Moves the rising max_clock_tree_path of pin clk by <amount> ns.
# scripts/flat_timing.tcl must then find every copy's latest register
# arrival that far from the view.

lassign $argv input output amount

set handle [open $input]
set lines [split [read -nonewline $handle] \n]
close $handle

set result {}
set pin ""
set path ""
set moved 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set pin $name }
  if {[regexp {timing_type : (\S+);} $line -> type]} { set path $type }
  if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} { set current $edge }
  if {$pin eq "clk" && $path eq "max_clock_tree_path" && [info exists current] && $current eq "rise" &&
      [regexp {^(\s*values\(")([-0-9.eE]+)("\);)$} $line -> head value tail]} {
    set line $head[format %.5f [expr {$value + $amount}]]$tail
    incr moved
    unset current
  }
  lappend result $line
}
if {$moved != 1} {
  puts stderr "insertion_bad: $moved rising max_clock_tree_path values moved at clk, expected 1"
  exit 1
}

set handle [open $output w]
puts $handle [join $result \n]
close $handle
