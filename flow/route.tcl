# ----------------------------------------------------------------------------
# route.tcl : fill, detailed route and antenna check
# ----------------------------------------------------------------------------

source build/tech/platform.tcl
source flow/common.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.tcl
file mkdir $build/reports

load_stage $build/7_grt.odb
set ::clock_tree_built 1
read_mode_sdc flow
set_platform_rc
set block [ord::get_db_block]
set start [clock seconds]

if {![grt::have_routes]} { error "route: $build/7_grt.odb has no global routes" }
set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer

# ============================================================================
# Fill and detailed route
# ============================================================================

# Plain fill only: decap cells break Metal1 spacing in the kit's deck.
filler_placement $fill_cells
global_connect

set route_args [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args
write_db $build/7_route_first.odb

# ============================================================================
# Antennas
# ============================================================================

# One repair round at most, because each round reruns the router. Fill
# comes out for it, so that the new diodes find room.
set rounds 0
tee -variable antenna_log [list check_antennas -report_file $build/reports/route_antennas.txt]
if {[regexp {Found (\d+) net violations} $antenna_log -> count] && $count > 0} {
  remove_fillers
  repair_antennas [lindex $antenna_cell 0] -iterations 3
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr rounds
  tee -variable antenna_log [list check_antennas -report_file $build/reports/route_antennas.txt]
}
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets

# ============================================================================
# Write
# ============================================================================

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_db $build/7_route.odb
write_def $build/7_route.def

set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $handle
}

set summary [open $build/reports/route.txt w]
timing_header $summary
estimate_parasitics -global_routing
timing_row $summary "routed, global-route RC (func)"
read_mode_sdc shift
estimate_parasitics -global_routing
timing_row $summary "routed, global-route RC (shift)"
read_mode_sdc flow
puts $summary ""
puts $summary [format "%-34s %d" "router violations" $violations]
puts $summary [format "%-34s %d" "antenna nets" $antenna_nets]
puts $summary [format "%-34s %d" "antenna repair rounds" $rounds]
puts $summary [format "%-34s %d" "run time (s)" [expr {[clock seconds] - $start}]]
close $summary
set handle [open $build/reports/route.txt]
puts [read $handle]
close $handle
