# ----------------------------------------------------------------------------
# mistassini_dbf_eco.toml : sign-off of the top level, release 1.4
# ----------------------------------------------------------------------------

include = ["signoff/mistassini_dbf.limits.toml", "signoff/mistassini_dbf.sources.toml",
           "signoff/mistassini_dbf.common.toml", "signoff/mistassini_dbf_eco.$variant.toml"]
design  = "build/eco/mistassini_dbf.json"

# The hand-off's filled GDS is judged by -D variant=filled.
[vars]
variant = "unfilled"

# The top's database is release 1.3's. Only its GDS, which holds the
# partition, is made again.
[files]
synth = "build/mistassini_dbf/1_synth.v"
odb   = "build/eco/build/mistassini_dbf/8_final.odb"

# ============================================================================
# Frozen
# ============================================================================

# The top's final database is release 1.3's own file, which the check does
# not take as its own start, so the start is release 1.3's database ahead
# of the final stage (7_eco.odb), to which that stage adds only the supply
# connections.
[frozen]
start  = "build/mistassini_dbf/7_eco.odb"
keep   = ["netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# ============================================================================
# Partition
# ============================================================================

# Release 1.4's partition, after the functional ECO
[[macro]]
name = "element_partition"
lef  = "build/eco/build/element_partition/views/element_partition.lef"
gds  = "build/eco/build/element_partition/8_final.gds"
lib  = { slow_1p08V_125C = "build/eco/build/element_partition/views/element_partition_slow_1p08V_125C.lib", typ_1p20V_25C = "build/eco/build/element_partition/views/element_partition_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/eco/build/element_partition/views/element_partition_fast_1p32V_m40C.lib" }
