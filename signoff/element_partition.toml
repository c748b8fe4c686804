# ----------------------------------------------------------------------------
# element_partition.toml : sign-off of the hardened element partition
# ----------------------------------------------------------------------------

include = ["signoff/element_partition.limits.toml", "signoff/element_partition.sources.toml"]
design  = "designs/element_partition.json"

[files]
synth = "build/element_partition/1_synth.v"
odb   = "build/element_partition/8_final.odb"
gds   = "build/element_partition/8_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/element_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/element_partition.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# From the top's plan; the constraints derive each figure.
[[timing.port]]
name     = ["bcast*", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_apply", "tap_enable", "tap_element*"]
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["elem*"]
modes     = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["tap_valid", "tap_data*", "cfg_rvalid", "cfg_rdata*"]
modes     = ["func"]
output_ns = [0.0, 3.7]

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/mdbf_sram_models.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The capture SRAMs are not in the partition. The bench runs the partition
# inside the top, so their models are needed there.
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

# ============================================================================
# Benches
# ============================================================================

# The top's bench sees the partition only through the top's ports, where a
# partition pin that misbehaves only while rst_n is asserted does not show.
[[extra_bench]]
top      = "mdbf_partition_tb"
files    = ["tb/mdbf_partition_tb.sv"]
plusargs = ["+test=reset_bus", "+test=clip_edges"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are replaced by scan flops after synthesis and stitched into two chains after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n reaches only the two stages of the partition's reset synchronizer, whose output clears every other register asynchronously and releases them at a clk edge (recovery and removal timed). Those registers lose their contents at reset by definition. The registers that drive a table SRAM's enable, address or data pins (the port-B interface, the port-A read enable with CONTROL, the beam sums and the tap-1 indexes) are not on it: the memory reset takes its assertion through two more stages and clears them synchronously, with its release at the same edge as the rest, so those pins change only after clk edges, on timed paths, and a table write is made whole or not at all"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, and the memory-interface registers take rst_n on their asynchronous pins, so scan drives every reset pin directly; rst_n is held inactive while shifting"
