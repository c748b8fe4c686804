# ----------------------------------------------------------------------------
# element_partition.toml : sign-off of the element partition, release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/element_partition.limits.toml", "signoff/element_partition.sources.toml",
           "signoff/element_partition.common.toml"]
design  = "designs/element_partition.json"

[files]
synth = "build/element_partition/1_synth.v"
odb   = "build/element_partition/8_final.odb"
gds   = "build/element_partition/8_final.gds"

# ============================================================================
# Benches
# ============================================================================

# The top's bench sees the partition only through the top's ports, where a
# partition pin that misbehaves only while rst_n is asserted does not show.
[[extra_bench]]
top      = "mdbf_partition_tb"
files    = ["tb/mdbf_partition_tb.sv"]
plusargs = ["+test=reset_bus"]
