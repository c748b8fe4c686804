# ----------------------------------------------------------------------------
# element_partition.sdc : element partition timing, all modes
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
  error "element_partition.sdc: unknown mode $mode"
}

# ============================================================================
# Clock
# ============================================================================

if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 7.407
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

set test_value [expr {$mode eq "shift" ? 1 : 0}]
# Scan muxes select the chain in shift and the data in func.
set_case_analysis $test_value [get_ports scan_en]
# The reset synchronizer is bypassed in shift and used otherwise.
set_case_analysis $test_value [get_ports test_mode]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

# The flow and sign-off drive every input with a buffer. The view-writing
# session leaves the clock port undriven, because write_timing_model would
# count that driver into every arc, and gives the data inputs an edge of
# data_input_slew instead. The view's input figures are single values taken
# at that edge, and views.tcl writes it into the view as the pins' limit, so
# the top's repair keeps to it (run 15: 1.47 ns at a configuration-bus pin
# read 0.43 ns late against a view taken behind a buffer). Hold takes a
# sharp edge.
set data_inputs [get_ports {bcast_valid bcast_data[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply tap_enable tap_element[*]}]
set data_input_slew 0.75
if {[info exists ::views_sdc] && $::views_sdc} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n scan_en test_mode scan_in[*]}]
  set_input_transition -max $data_input_slew $data_inputs
  set_input_transition -min 0.05 $data_inputs
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port budgets
# ============================================================================

# Every budget is against the partition's mean clock arrival. With T the
# period and 0.22 ns of setup uncertainty, a boundary path has 7.19 ns in func.
#
# Inputs. bcast_valid and bcast_data are launched by the top's broadcast
# registers in the strip (clock to output about 0.5 ns at slow) and fan out
# to all four partitions over up to 1.4 mm of buffered strip wiring (about
# 2.5 ns), so the top keeps 3.0 ns. cfg_*, cfg_apply, tap_enable and
# tap_element come from the top's bus master and control registers over the
# same strip and get the same 3.0 ns. That leaves the partition 4.2 ns, which
# the configuration read (address decode and read-data select in the cycle
# of cfg_valid) needs.
#
# Outputs. elem_valid and elem* drive top ports with no register between.
# The top's port budget is 2.6 ns and its strip route from the partition pin
# at y 385 um to the south edge takes up to 1.2 ns, so 3.8 ns is kept
# outside. The partition's element registers need clock to output and the
# route to the pin in the 3.4 ns left. tap_valid, tap_data, cfg_rvalid and
# cfg_rdata go to top registers through up to 1.4 mm of strip and the
# four-way OR of the read buses (about 3.3 ns with setup), so 3.7 ns is kept
# outside.
#
# Scan and test ports take 25% of the period in every mode.

source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

set bcast_in [get_ports {bcast_valid bcast_data[*]}]
set cfg_in   [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_apply tap_enable tap_element[*]}]
set elem_out [get_ports {elem_valid elem*_i[*] elem*_q[*]}]
set top_out  [get_ports {tap_valid tap_data[*] cfg_rvalid cfg_rdata[*]}]
set test_in  [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set quarter [expr {0.25 * $period}]
  set data_in  [list {*}$bcast_in {*}$cfg_in]
  set data_out [list {*}$elem_out {*}$top_out]
  set_input_delay  {*}$main -max $quarter $data_in
  set_input_delay  {*}$main -min 0.0      $data_in
  set_output_delay {*}$main -max $quarter $data_out
  set_output_delay {*}$main -min 0.0      $data_out
} else {
  set_input_delay  {*}$main -max 3.0 $bcast_in
  set_input_delay  {*}$main -min 0.0 $bcast_in
  set_input_delay  {*}$main -max 3.0 $cfg_in
  set_input_delay  {*}$main -min 0.0 $cfg_in
  set_output_delay {*}$main -max 3.8 $elem_out
  set_output_delay {*}$main -min 0.0 $elem_out
  set_output_delay {*}$main -max 3.7 $top_out
  set_output_delay {*}$main -min 0.0 $top_out
}

set_input_delay  {*}$main -max [expr {0.25 * $period}] $test_in
set_input_delay  {*}$main -min 0.0 $test_in
set_output_delay {*}$main -max [expr {0.25 * $period}] $test_out
set_output_delay {*}$main -min 0.0 $test_out

# ============================================================================
# Reset
# ============================================================================

# rst_n reaches only the synchronizer in func, and every flop through the
# test bypass in shift.
set reset_bound [expr {$mode eq "shift" ? 20.0 : 5.0}]

# rst_n is asynchronous to clk, so its path is bounded from the pin instead
# of timed against the clock.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
# Hold does not apply to an asynchronous reset pin.
set_false_path -hold -from [get_ports rst_n]
