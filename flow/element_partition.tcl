# ----------------------------------------------------------------------------
# element_partition.tcl : element partition floorplan and placement settings
# ----------------------------------------------------------------------------

# All sizes in um, in the partition's own coordinates (origin at its south-
# west corner). The partition sits at y 385 um in the top.

# ============================================================================
# Outline
# ============================================================================

# 680.64 um wide, not the plan's first 680, so that the 710.4 um step between
# partitions at the top (a multiple of both the track and the strap pitch)
# leaves channels of 29.76 um, within the 30 um limit.
set die_area            {0 0 680.64 1507.44}

# Rows of 3.78 um from y 3.78, sites of 0.48 um from x 4.8, so that cell pins
# fall on the Metal1 to Metal5 tracks. 396 rows put the first synthesis's
# cells and SRAMs at 52% of the core.
set core_area           {4.8 3.78 675.36 1500.66}

# Standard cells plus macros over the core, as planned at floorplan
set planned_utilization 52.0

# ============================================================================
# Macros
# ============================================================================

# Each row: master, instance pattern, lower-left corner, orientation. The two
# tables lie flush with the core's west and east edges from y 60 um. R90
# turns the bottom pin edge east and R270 turns it west, so both pin edges
# face the predistorter between them.
set table_ram           RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_places {
  RM_IHPSG13_2P_256x32_c2_bm_bist  *tap0*  {4.8    60.0}  R90
  RM_IHPSG13_2P_256x32_c2_bm_bist  *tap1*  {538.39 60.0}  R270
}

# Rows are cut this far around every macro, and the pin edge keeps a wider
# band free of cells for the Metal2 escapes.
set macro_halo          {4.0 4.0}
set pin_edge_keepout    12.0

# ============================================================================
# Pins
# ============================================================================

# Every signal pin is on the south edge, in one window centred under the
# predistorter. Pins alternate between Metal2 and Metal4 every 0.96 um, so
# each layer has a pin every fourth track. Groups run west to east in the
# order of the top's strip routes: test and clock, broadcast, configuration,
# tap, element outputs.
set pin_size            {0.24 0.72}

# Field, edge, layers in turn, first pin centre, pitch
set pin_fields {
  window  south  {Metal2 Metal4}  127.20  0.96
}

set pin_order(window) {
  {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_en test_mode rst_n clk}
  {bcast_valid bcast_data[99:0]}
  {cfg_valid cfg_write cfg_apply cfg_addr[9:0] cfg_wdata[31:0] cfg_rvalid cfg_rdata[31:0]}
  {tap_enable tap_element[1:0] tap_valid tap_data[91:0]}
  {elem_valid elem0_i[13:0] elem0_q[13:0] elem1_i[13:0] elem1_q[13:0]
   elem2_i[13:0] elem2_q[13:0] elem3_i[13:0] elem3_q[13:0]}
}

# ============================================================================
# Power grid
# ============================================================================

# TopMetal1 straps are the supply pins, VDD and VSS in turn every 11.84 um.
# The pitch is a thirtieth of the 710.4 um step between partitions at the
# top, so the top's straps continue these over every copy. The offset (from
# the core's west edge) puts two VDD straps across the 47 um VDD! bars of
# both table SRAMs: VDD at 114.72 and 138.40 over the west one, 540.96 and
# 564.64 over the east one. The straps are 3.0 um wide, because at 2.2 um
# their 9.64 um gaps take no TopMetal1 fill (a box needs 5 um and 3 um of
# space each side), and the top's filled GDS read 20.9% against the kit's
# 25% minimum density (run 30).
set rail_width          0.44
set tm1_width           3.0
set tm1_pitch           23.68
set tm1_offset          15.2

# Metal5 straps in mid-row, VDD and VSS 26.46 um apart
set m5_width            2.0
set m5_pitch            52.92
set m5_offset           1.89

set sram_halo           {2.0 2.0 2.0 2.0}

# ============================================================================
# Placement
# ============================================================================

set place_density       0.60

# A level can hold part of a block to a box near its pins: bus_region gives
# the instance patterns to take, the patterns to leave out, and the box.
# An empty list places every cell freely.
set bus_region          {}

# Scan chains on clk, stitched by location after global placement
set scan_chains {
  clk {0 1}
}

# ============================================================================
# Clock tree
# ============================================================================

# Buffers up to 300 um apart and clusters up to 100 um across put the
# registers within 0.28 ns of each other at 1.48 ns from the pin, where 100
# and 60 um gave 0.45 ns at 1.80 ns (run 16's placed partition, estimates).
set cts_buffer_distance 300
set cts_cluster_diameter 100

# Targets at slow and fast: every register and table SRAM clock pin within
# the window of the mean register arrival, and that mean at most the limit
# after the clock pin (ns).
set clock_window        0.15
set insertion_limit     1.6

# Part of the window kept for the drift from the tree's placement estimates
# to extraction: the gated branches came out up to 0.069 ns later against
# the mean in run 29.
set clock_drift_guard   0.07

# ============================================================================
# Routing
# ============================================================================

# Signals on Metal1 to Metal5, TopMetal1 for the grid alone
set top_routing_layer   Metal5
set level_route_adjustment {}

# Nets in the logic cone of the ports that match this pattern, with a pin
# box over this half-perimeter (um), take twice the minimum spacing on
# Metal2 to Metal5. An empty pattern keeps every net at minimum spacing.
set spaced_bus_ports    {}
set spaced_bus_length   100.0

# Nets in the logic cone of the ports that match this pattern, with a pin
# box over this half-perimeter (um), get a repeater halfway along after the
# global route. On the configuration bus they bring the set-up's path
# correlation within 5% on the routed partition (0 of 200 outside against
# run 20's 19 at the same stage), where coupling between the bus's adjacent
# wires is more than the layer RC holds and weak drivers turn it into delay.
set repeated_bus_ports  cfg_*
set repeated_bus_length 150.0
