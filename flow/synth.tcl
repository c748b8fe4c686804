# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of one level to SG13G2 cells
# ----------------------------------------------------------------------------

# Runs in Yosys's Tcl mode (yosys -c), so Tcl's own proc and rename hide
# Yosys commands of those names: call them as "yosys NAME".
source build/tech/platform.tcl
yosys -import

set level  $::env(LEVEL)
set build  $::env(BUILD)
set slow   $slow_corner
set period_ps 7407

set liberty [list -liberty $cell_lib($slow)]
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }

# ============================================================================
# Read
# ============================================================================

# Kit cells and SRAMs become blackboxes, so the clock-gate cell that the RTL
# instantiates is kept as it is.
read_liberty -lib $cell_lib($slow)
foreach macro $sram_macros {
  read_liberty -lib $sram_lib($macro,$slow)
}

# The top takes the hardened partition as a blackbox.
set slang_args [list --top $level --ignore-assertions --threads $::env(THREADS)]
if {$level eq "mistassini_dbf"} {
  lappend slang_args --blackboxed-module element_partition
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $level

# ============================================================================
# Coarse synthesis
# ============================================================================

# Both levels are flattened. Keeping modules above 2,000 gates cost the
# partition 0.25 ns of slack after synthesis (-0.31 against -0.06 ns),
# because the slot operand select then meets the Horner multiplier only at a
# module boundary. At the top it made no difference.
synth -top $level -flatten -booth -run :fine
synth -top $level -run fine:check

tee -o $build/reports/synth_coarse_stat.txt stat

# ============================================================================
# Mapping
# ============================================================================

# Flops are named after the register they hold before mapping, so that
# equivalence and the scan chains see the RTL's names.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

dfflibmap {*}$liberty {*}$dont_use_args
opt

setundef -zero

# ABC maps for delay against the clock period. The stock speed script gave
# slow logic on this kit, so map -B with buffering and sizing is used.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $driver_cell"
puts $constraints "set_load 6.0"
close $constraints
abc -D $period_ps {*}$liberty {*}$dont_use_args -constr $build/abc.constr \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge

hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf {*}$min_buffer

# ============================================================================
# Write
# ============================================================================

tee -o $build/reports/synth_check.txt check
set stat_liberty $liberty
foreach macro $sram_macros { lappend stat_liberty -liberty $sram_lib($macro,$slow) }
tee -o $build/reports/synth_stat.txt stat {*}$stat_liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
