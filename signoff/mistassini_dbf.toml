# ----------------------------------------------------------------------------
# mistassini_dbf.toml : sign-off of the Mistassini-DBF top level
# ----------------------------------------------------------------------------

include = ["signoff/mistassini_dbf.limits.toml", "signoff/mistassini_dbf.sources.toml",
           "signoff/mistassini_dbf.$variant.toml"]
design  = "design.json"

# The hand-off's filled GDS is judged by -D variant=filled.
[vars]
variant = "unfilled"

[files]
synth = "build/mistassini_dbf/1_synth.v"
odb   = "build/mistassini_dbf/8_final.odb"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mistassini_dbf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mistassini_dbf.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Scan and test ports in functional mode; shift is covered by the limits.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/mdbf_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/mdbf_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/mdbf_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "element_partition"
lef  = "build/element_partition/views/element_partition.lef"
gds  = "build/element_partition/8_final.gds"
lib  = { slow_1p08V_125C = "build/element_partition/views/element_partition_slow_1p08V_125C.lib", typ_1p20V_25C = "build/element_partition/views/element_partition_typ_1p20V_25C.lib", fast_1p32V_m40C = "build/element_partition/views/element_partition_fast_1p32V_m40C.lib" }

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by scan flops after synthesis and stitched into chains 8 to 10 after global placement; chains 0 to 7 are the partitions' own"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request*"]
reason = "the ring side's request enters the main side through a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.acknowledge*"]
reason = "the main side's acknowledge enters the ring side through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_*"]
reason = "held operation, address and data load only while request and acknowledge are low, and the main side reads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.read_data*"]
reason = "held read data loads before the acknowledge rises and stays stable while it is up; the response register loads only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n reaches only two synchronizers. On clk, the main reset clears the main side and the partitions' reset pins asynchronously and releases them at a clk edge; the registers that drive a capture SRAM pin (capture sequence and sample registers, the update sequence and the bus words that a partition loads into its table interface) are cleared instead by the memory reset, which takes the assertion through two more stages and clears them synchronously, so those pins change only after clk edges. Until the memory reset acts, the synchronized reset gates the capture's sample and tap inputs at their registers' D pins, so no sample is taken while rst_n is asserted. On ring_clk, the ready flag is sampled by one register with byte 7 and used a ring period later, and it also clears the first stage of the acknowledge synchronizer, whose second stage (cleared only by the ring reset) resolves that clear, so the acknowledge that the ring logic uses changes only at ring_clk edges and one that rst_n withdrew before the second stage took it cannot complete an access; the flag's release is taken on ring_clk and timed"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer, and the memory-interface registers take rst_n on their asynchronous pins, so scan drives every reset pin directly; both resets are held inactive while shifting"
