# ----------------------------------------------------------------------------
# element_partition_eco.toml : sign-off of the element partition, release 1.4
# ----------------------------------------------------------------------------

include = ["signoff/element_partition.limits.toml", "signoff/element_partition.sources.toml",
           "signoff/element_partition.common.toml"]
design  = "build/eco/element_partition.json"

# The new RTL's netlist, and the released partition's database after the
# functional ECO (flow/eco_functional.tcl)
[files]
synth = "build/eco/build/element_partition/1_synth.v"
odb   = "build/eco/build/element_partition/8_final.odb"
gds   = "build/eco/build/element_partition/8_final.gds"

# ============================================================================
# Frozen
# ============================================================================

# Against release 1.3's routed partition. The ECO adds cells in free sites
# and locks every released cell, so placement, pins and outline hold. The
# clock tree keeps its cells and places, and gains only the four CLIP flags
# and the one leaf buffer that drives them.
[frozen]
start  = "build/element_partition/8_final.odb"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_config.clip*", "eco_clkbuf_leaf_0"]
reason = "the four CLIP flags are new scan flops, and no ungated leaf near them had room inside the sink window, so they hang on one new leaf buffer driven from an ungated leaf's own input"

# ============================================================================
# Benches
# ============================================================================

# The top's bench sees the partition only through the top's ports, where a
# partition pin that misbehaves only while rst_n is asserted does not show.
[[extra_bench]]
top      = "mdbf_partition_tb"
files    = ["build/eco/src/tb/mdbf_partition_tb.sv"]
plusargs = ["+test=reset_bus", "+test=clip_edges"]
