# ----------------------------------------------------------------------------
# mistassini_dbf.toml : sign-off of the top level, release 1.3
# ----------------------------------------------------------------------------

include = ["signoff/mistassini_dbf.limits.toml", "signoff/mistassini_dbf.sources.toml",
           "signoff/mistassini_dbf.common.toml", "signoff/mistassini_dbf.$variant.toml"]
design  = "design.json"

# The hand-off's filled GDS is judged by -D variant=filled.
[vars]
variant = "unfilled"

[files]
synth = "build/mistassini_dbf/1_synth.v"
odb   = "build/mistassini_dbf/8_final.odb"

# ============================================================================
# Partition
# ============================================================================

[[macro]]
name = "element_partition"
lef  = "build/element_partition/views/element_partition.lef"
gds  = "build/element_partition/8_final.gds"
lib  = { slow_1p08V_125C = "build/element_partition/views/element_partition_slow_1p08V_125C.lib", typ_1p20V_25C = "build/element_partition/views/element_partition_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/element_partition/views/element_partition_fast_1p32V_m40C.lib" }
