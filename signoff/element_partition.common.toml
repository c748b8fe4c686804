# ----------------------------------------------------------------------------
# element_partition.common.toml : modes, budgets, macros, scan and crossings
# ----------------------------------------------------------------------------
# Shared by the partition's release 1.3 and release 1.4 configurations.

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

# The capture SRAMs are not in the partition. The bench runs the partition
# inside the top, so their models are needed there.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
reason = "rst_n is asserted asynchronously and released through the partition's own two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan drives the reset pins directly; rst_n is held inactive while shifting"
