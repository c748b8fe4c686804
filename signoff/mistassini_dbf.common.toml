# ----------------------------------------------------------------------------
# mistassini_dbf.common.toml : modes, budgets, macros, scan and crossings
# ----------------------------------------------------------------------------
# Shared by the top's release 1.3 and release 1.4 configurations.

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
reason = "rst_n is asserted asynchronously and released through two-stage synchronizers: the main reset on clk and the ring side's ready flag on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so scan drives the reset pins directly; both resets are held inactive while shifting"
