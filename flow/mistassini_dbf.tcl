# ----------------------------------------------------------------------------
# mistassini_dbf.tcl : top-level floorplan and placement settings
# ----------------------------------------------------------------------------

# All sizes in um. The top's own cells live in the strip along the south
# edge. The four partitions stand in one row above it.

# ============================================================================
# Outline
# ============================================================================

set die_area            {0 0 2840.96 1907.44}

# The core holds the partitions too, but rows are kept only in the strip,
# up to y 351.54 um (89 rows).
set core_area           {14.88 15.12 2826.72 1892.44}
set row_top             355.0

# ============================================================================
# Macros
# ============================================================================

# Partitions step 710.4 um (1480 tracks of 0.48 um), so their south pins
# fall on the top's Metal2 and Metal4 tracks and their TopMetal1 straps on
# the top's strap pitch. With partitions 680.64 um wide and the first at
# x 14.88 um, the channels are 29.76 um and the margins 14.88 and 14.24 um.
# The outline is 2840.96 um wide for that.
#
# Capture SRAMs are flipped (MX) onto the strip's south edge, pins north:
# reference west, gain centred, observation east.
set capture_rams        {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_places {
  element_partition                u_partition0   {14.88   385.0}  R0
  element_partition                u_partition1   {725.28  385.0}  R0
  element_partition                u_partition2   {1435.68 385.0}  R0
  element_partition                u_partition3   {2146.08 385.0}  R0
  RM_IHPSG13_1P_256x32_c2_bm_bist  *reference*    {14.88   15.12}  MX
  RM_IHPSG13_1P_256x64_c2_bm_bist  *gain*         {1027.76 15.12}  MX
  RM_IHPSG13_1P_256x32_c2_bm_bist  *observation*  {2409.12 15.12}  MX
}

set macro_halo          {4.0 4.0}
set pin_edge_keepout    12.0

# ============================================================================
# Pins
# ============================================================================

set pin_size            {0.24 0.72}

# Field, edge, layers in turn, first pin centre, pitch. The south clusters
# are centred in the gaps between the capture SRAMs (431.52 to 1027.76 and
# 1812.24 to 2409.12 um), with a pin every fourth Metal4 track. The west
# field runs north to south above the reference SRAM, a pin every sixth
# Metal3 track.
set pin_fields {
  west_cluster  south  {Metal4}  489.60   1.92
  east_cluster  south  {Metal4}  1847.52  1.92
  control       west   {Metal3}  307.44  -2.52
}

set pin_order(west_cluster) {
  {elem_valid[0] elem00_i[13:0] elem00_q[13:0] elem01_i[13:0] elem01_q[13:0]
   elem02_i[13:0] elem02_q[13:0] elem03_i[13:0] elem03_q[13:0]}
  {beam_valid beam0_i[11:0] beam0_q[11:0]}
  {elem_valid[1] elem04_i[13:0] elem04_q[13:0] elem05_i[13:0] elem05_q[13:0]
   elem06_i[13:0] elem06_q[13:0] elem07_i[13:0] elem07_q[13:0]}
}

set pin_order(east_cluster) {
  {obs_valid obs_i[11:0] obs_q[11:0]}
  {elem_valid[2] elem08_i[13:0] elem08_q[13:0] elem09_i[13:0] elem09_q[13:0]
   elem10_i[13:0] elem10_q[13:0] elem11_i[13:0] elem11_q[13:0]}
  {beam1_i[11:0] beam1_q[11:0]}
  {elem_valid[3] elem12_i[13:0] elem12_q[13:0] elem13_i[13:0] elem13_q[13:0]
   elem14_i[13:0] elem14_q[13:0] elem15_i[13:0] elem15_q[13:0]}
}

set pin_order(control) {
  {ring_in_valid ring_in_data[7:0] ring_out_valid ring_out_data[7:0]}
  {clk ring_clk}
  {rst_n ring_rst_n}
  {scan_in[10:0] scan_out[10:0]}
  {scan_en test_mode}
}

# ============================================================================
# Power grid
# ============================================================================

# TopMetal1 straps continue the partitions' straps: same width and pitch,
# VDD centred 20.0 um east of the core's west edge as in partition 0.
# They run over the whole height, partitions and channels included, and are
# the block's supply pins.
set rail_width          0.44
set tm1_width           3.0
set tm1_pitch           23.68
set tm1_offset          20.0

set m5_width            2.0
set m5_pitch            52.92
set m5_offset           1.89

# Macro grid over each capture SRAM: Metal5 straps across its upright Metal4
# bars, VDD and VSS in turn every 7.56 um, so that the 38.8 um VDD! bars
# get at least two VDD straps.
set sram_m5_width       2.0
set sram_m5_pitch       15.12
set sram_m5_offset      2.0
set sram_halo           {2.0 2.0 2.0 2.0}

# ============================================================================
# Placement
# ============================================================================

set place_density       0.50

# Chains 0 to 7 are the partitions'; the top stitches its own.
set scan_chains {
  clk      {8 9}
  ring_clk {10}
}

# ============================================================================
# Clock tree
# ============================================================================

set cts_buffer_distance 200
set cts_cluster_diameter 100

# The partition trunk has a stage at least every 500 um.
set trunk_step          500

# Targets at slow and fast: the four partition pins within the spread
# limit, every clk register and capture SRAM clock pin within the window
# of the partitions' mean register arrival, and the mean pin arrival at
# most the limit (ns).
set pin_spread_limit    0.05
set clock_window        0.15
set insertion_limit     1.5

# ============================================================================
# Routing
# ============================================================================

set top_routing_layer   TopMetal1

# Every strip net runs east-west, so Metal3 carries most of the strip's
# wiring. At the set-up's 0.5 the strip had 4,686 overflows (run 2). At 0.3
# three remained above the gain SRAM once the partition-pin diodes were in,
# and 0.2 routed with none.
set level_route_adjustment {
  Metal3    0.2
}

# ============================================================================
# ECO
# ============================================================================

# The ECO repairs setup against this margin. A net that the ECO changes is
# estimated from placement, and the strip's long nets route longer than
# that: run 15's first round read +0.120 ns on cfg_addr[5] and its
# extraction -0.27 ns.
set eco_setup_margin    0.40

# Each ECO round routes only the nets that it changed, over the guides and
# wires of the others. Runs 14 and 15 routed every partition-pin diode net
# again first, which drops their wires too, and their routers stalled.
set eco_route           changed

# Buffer removal is left out of the top's setup repair. In runs 27 to 30 it
# removed no buffer in any top round, and in run 30's third round it
# crashed inside the resizer (signal 11 in stitchTrees, under UnbufferMove).
set eco_skip_buffer_removal 1
