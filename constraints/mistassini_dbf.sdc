# ----------------------------------------------------------------------------
# mistassini_dbf.sdc : top-level timing, all modes
# ----------------------------------------------------------------------------

# Mode: func and shift come from sign-off (SIGNOFF_MODE). The flow reads this
# file without a mode and gets the functional setting. scan_en is static in
# func, so timing it at the functional period would only size a tree that
# shift, at 25 MHz, does not need; shift hold is repaired in a pass of its own.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "mistassini_dbf.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
  set main_period 40.0
  set ring_period 40.0
} else {
  set main_period 7.407
  set ring_period 50.0
}

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Scan muxes select the chain in shift and the data in func.
set_case_analysis $test_value [get_ports scan_en]
# The reset synchronizers are bypassed in shift and used otherwise.
set_case_analysis $test_value [get_ports test_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The view-writing session leaves the clock ports undriven, because
# write_timing_model would count that driver into every arc.
if {[info exists ::views_sdc] && $::views_sdc} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# clk interface
# ============================================================================

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set beam_in  [get_ports {beam_valid beam0_i[*] beam0_q[*] beam1_i[*] beam1_q[*]}]
set obs_in   [get_ports {obs_valid obs_i[*] obs_q[*]}]
set elem_out [get_ports {elem_valid[*] elem*_i[*] elem*_q[*]}]

if {$mode eq "shift"} {
  set beam_budget [expr {0.25 * $main_period}]
  set obs_budget  [expr {0.25 * $main_period}]
  set elem_budget [expr {0.25 * $main_period}]
} else {
  set beam_budget 2.6
  set obs_budget  3.0
  set elem_budget 2.6
}

set_input_delay  {*}$main -max $beam_budget $beam_in
set_input_delay  {*}$main -min 0.0          $beam_in
set_input_delay  {*}$main -max $obs_budget  $obs_in
set_input_delay  {*}$main -min 0.0          $obs_in
set_output_delay {*}$main -max $elem_budget $elem_out
set_output_delay {*}$main -min 0.0          $elem_out

# ============================================================================
# ring_clk interface
# ============================================================================

set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]

if {$mode eq "shift"} {
  set ring_budget [expr {0.25 * $ring_period}]
} else {
  set ring_budget 20.0
}

set_input_delay  {*}$ring -max $ring_budget $ring_in
set_input_delay  {*}$ring -min 0.0          $ring_in
set_output_delay {*}$ring -max $ring_budget $ring_out
set_output_delay {*}$ring -min 0.0          $ring_out

# ============================================================================
# Scan and test ports
# ============================================================================

# Chains 0 to 9 shift on clk, chain 10 on ring_clk. Each takes 25% of its
# clock's period in every mode. The test controls are timed against clk
# alone; their paths to ring_clk registers are then bounded as crossings.
set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set test_in       [get_ports {scan_en test_mode}]
set main_quarter  [expr {0.25 * $main_period}]
set ring_quarter  [expr {0.25 * $ring_period}]

set_input_delay  {*}$main -max $main_quarter $main_scan_in
set_input_delay  {*}$main -min 0.0           $main_scan_in
set_output_delay {*}$main -max $main_quarter $main_scan_out
set_output_delay {*}$main -min 0.0           $main_scan_out
set_input_delay  {*}$ring -max $ring_quarter [get_ports {scan_in[10]}]
set_input_delay  {*}$ring -min 0.0           [get_ports {scan_in[10]}]
set_output_delay {*}$ring -max $ring_quarter [get_ports {scan_out[10]}]
set_output_delay {*}$ring -min 0.0           [get_ports {scan_out[10]}]

set_input_delay  {*}$main -max $main_quarter $test_in
set_input_delay  {*}$main -min 0.0           $test_in

# ============================================================================
# Crossings between clk and ring_clk
# ============================================================================

# The ring side's held operation, address and data, and the main side's held
# read data, are stable for at least two cycles of the receiving clock before
# the synchronized request or acknowledge lets them be used. One clk period,
# less uncertainty, bounds every path between the domains, synchronizer
# inputs included. In shift the bound is three quarters of the shift period,
# which leaves the test controls their 25% input budget.
set crossing_bound [expr {$mode eq "shift" ? 0.75 * $main_period : 7.0}]

# clk and ring_clk are asynchronous; main-to-ring paths are bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# clk and ring_clk are asynchronous; ring-to-main paths are bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ============================================================================
# Resets
# ============================================================================

# In func each reset reaches only its synchronizers (rst_n also the ring
# side's ready flag). In shift both bypass them and reach every flop of
# their domain, the partitions' included, so the bound leaves a partition
# its own 20 ns inside.
set reset_bound [expr {$mode eq "shift" ? 30.0 : 5.0}]

# rst_n is asynchronous to both clocks, so it is bounded from the pin.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n is asynchronous to ring_clk, so it is bounded from the pin.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold does not apply to an asynchronous reset pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
