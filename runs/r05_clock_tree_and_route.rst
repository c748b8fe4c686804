.. ===========================================================================
.. r05_clock_tree_and_route.rst : clock trees, hold repair and routing
.. ===========================================================================

============================================
Run 11: clock trees, hold repair and routing
============================================

Run 11 takes run 8's placed partition through the clock tree, global and
detailed routing. The stages are ``flow/cts.tcl``, ``flow/grt.tcl``,
``flow/route.tcl`` and ``flow/final.tcl``. Every figure below is setup at
slow and hold at slow and fast, with 5% OCV and the SDC's uncertainty.

1. Clock tree
=============

The tree builder takes the clock gates (``sg13g2_slgcp_1``) for macro sinks.
They get an H-tree of their own, and each gated net a tree below it, which
the builder balances against the register tree with delay buffers (15 in the
partition). The table SRAMs' ``A_CLK`` and ``B_CLK`` are taken off before the
tree and hung on the nearest register leaf with room below the fanout limit
of 8, 45 to 82 um from the leaf buffer. Each leaf has at most 8 sinks.

The clock arrival at slow after the tree is listed below (placement
parasitics, from ``scripts/clock_report.tcl``).

=======================  =====  ========  ========  =========  ========
Sinks                    Pins   Min (ns)  Max (ns)  Mean (ns)  Spread
=======================  =====  ========  ========  =========  ========
Flops                    2,302  1.434     2.007     1.672      0.573
Table SRAM clock pins    4      1.654     1.884     1.768      0.231
Port registers           735    1.446     1.907     1.637      0.461
=======================  =====  ========  ========  =========  ========

Min is the earliest and max the latest arrival with the OCV derates, so the
spread includes about 0.17 ns of derate.

2. Timing by stage
==================

The stage figures are listed below.

=============================  =========  =========  =========  =========
Stage (database)               Setup WNS  Setup TNS  Hold slow  Hold fast
=============================  =========  =========  =========  =========
Placed, ideal (5_place)        +0.054     0.0        -0.379     -0.158
Tree built, before repair      -0.119     -0.5       -0.764     -0.402
After repair (6_cts)           -0.004     -0.004     +0.086     +0.049
Global route (7_grt, before)   -0.832     -22.7      -0.008     +0.021
After repair (7_grt)           -0.727     -16.4      +0.111     +0.058
=============================  =========  =========  =========  =========

Hold repair at the tree added 444 buffers, and every SRAM input meets hold
at both corners (worst +0.062 ns after the tree, +0.090 ns at global
route). In ``shift`` the scan paths needed no buffers of their own after the
functional repair.

Setup reads 0.8 ns worse at global route than after the tree. The worst
path is the Horner step's multiply and add in the Farrow engine
(``operand_c1_q`` to ``horner_y_q``), 48 cell levels and 7.5 ns of logic,
with 0.15 ns of clock skew against it. ``repair_timing`` at global route
recovered only 0.1 ns without rebuffering. The global route had no overflow.

After detailed routing and extraction (``8_final``) the partition has
-0.017 ns of setup at slow (TNS -0.03 ns) and +0.079 ns and +0.047 ns of
hold at slow and fast, with 0 router violations and 0 antenna nets. The
extracted setup is 0.7 ns better than the global-route estimate.

The top was built on the final partition views, whose clock pin has an
insertion delay of 1.19 to 1.53 ns at slow. After its tree the top had
-0.181 ns of setup and met hold at both corners. Its global route with
Metal3 at 0.3 had no overflow, but the 1,568 diodes at the partition pins
took hold to -0.361 ns, and ``repair_design`` then stopped with EST-0104
(inconsistent parasitics state). The diodes are created in the database
after the first parasitic estimate, so they must be placed before it.

3. Antennas
===========

``repair_antennas`` with a ratio margin of 30 added 3,164 diodes in its
first round on 59 violating nets, and about 150 in each later round for one
net that it could not mend. Each round took 5 to 8 minutes, single-threaded,
so the stage now stops after three rounds, and the router's own check
follows detailed routing.

Most of these diodes sit on one net. The partition's single ``sg13g2_tielo``
drives every BIST and write-enable input of both table SRAMs, 680 um apart,
and ``repair_antennas`` put 3,666 diodes on that net.

4. Sign-off of the partition
============================

``signoff run signoff/element_partition.toml`` ran in full on run 11's final
database (25 minutes, most of it DRC and LVS). Its verdict line was the
following.

::

    SIGNOFF FAIL element_partition (not signed off): 6 passed; failed: gatesim,
    equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna,
    power, ir, drc, lvs, corners, slack, clocks, sdc, constrained, exceptions;
    open: parasitics, electrical, record

Each of the twenty failed checks passed every item of its own and failed
only on ``pending/*: nothing fails under the pending row ... remove the
row``, because the pending list still held the rows written before the
partition was routed. Those rows were then removed. The three open checks are
real, as listed below.

==============  ==================================================================================
Check           Sign-off's lines
==============  ==================================================================================
parasitics      ``1 of 26598 loaded nets have no or partial parasitics (unrouted or open?):
                _18325_`` (the tie net of section 3), at all three corners
electrical      ``slew ... u_config.mu_active[5]$_DFF_PN0_/SCE 80.89 ns (at most 2.507)``
                (5,958 pins on ``scan_en``); ``capacitance ... u_tap1_table.u_macro/B_DOUT[3]
                78.89 fF (at most 64)`` (17 pins); ``fanout ...
                clkbuf_0_u_slot_sequencer.capture_clk/X 16 (at most 8)``
record          ``runs/signoff.csv has no row for element_partition``
==============  ==================================================================================

Sign-off's own figures for the run are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Setup slack, func, slow             +0.069 ns
Hold slack, func, fast              +0.057 ns
Hold slack, shift, fast             +0.057 ns
Clock skew, latency at slow         0.253 ns, 1.721 ns
Router violations, DRC violations   0, 0
Static IR drop (workload activity)  0.033% (0.40 mV)
Power (workload)                    14.5 mW
Placed cells, utilization           30,237, 61.3%
==================================  ==============

The run used the RTL of run 8, before the changes of design review R12 to
R16, so it is not the frozen RTL. The flow since takes one tie cell per tied
pin and buffers ``scan_en`` and ``test_mode`` at placement (run 13).

5. Top routing and sign-off
===========================

The top of run 11 was routed on run 11's partition views, with Metal3 at 0.3
and the partition-pin diodes placed before the first parasitic estimate. The
figures by stage are listed below.

=============================  =========  =========  =========  =========
Stage (database)               Setup WNS  Setup TNS  Hold slow  Hold fast
=============================  =========  =========  =========  =========
Placed, ideal (5_place)        -0.086     -0.2       -0.537     -0.225
After repair (6_cts)           -0.181     -0.5       +0.102     +0.037
After repair (7_grt)           -0.942     -11.7      +0.077     +0.049
Routed, extracted (8_final)    -0.377     -2.0       +0.137     +0.038
=============================  =========  =========  =========  =========

Detailed routing ended with 0 violations after 20 minutes, and one antenna
round repaired 19 nets. The project's own scripts ran on the final netlists
of both levels.

=========================  =================================================================
Script                     Result
=========================  =================================================================
Scan shift simulation      11 chains of 149 to 1,152 flops pass (302 s)
Four-state reset           no control output unknown after reset
Flat timing                setup -0.377 ns at slow, TNS -2.10 ns, worst in the update engine;
                           worst boundary path +0.193 ns; hold +0.026 ns at fast
=========================  =================================================================

``signoff run signoff/mistassini_dbf.toml`` on this database found the
following real misses. Every other check passed all its own items.

==============  ==========================================================================
Check           Sign-off's lines
==============  ==========================================================================
electrical      ``slew ... 1709 pins over; worst partition_antenna_1466/A 320.1 ns``
                (``scan_en`` and its diodes); ``capacitance ... 109 pins over; worst
                u_front_end.bcast_data[72]$_DFF_PN0_/Q 960.9 fF (at most 600)``
slack           ``setup/func/slow_1p08V_125C: -0.5488 ns (at least 0),
                u_ring_bridge.acknowledge$_DFF_PN0_/Q to u_update_engine.state[0]``,
                11 of 3,092 endpoints
clocks          ``slew/func/typ_1p20V_25C: 280.46 ps (at most 150),
                u_cfg_master.ring_owner$_DFFE_PN0P_/CLK; 6 of 1169 pins over``
routing         ``3 shorts: VSS to the obstruction of u_partition1 on TopMetal1 at
                733.440 386.100 um`` and the same in partitions 2 and 3
lvs             ``nothing shows that this macro is clean`` (the partition has no passing
                sign-off run of its own)
==============  ==========================================================================

6. Open points
==============

* The Horner step is the partition's setup limit at global route. A
  pipeline stage in it, or a carry-save reduction as in the gain rows, would
  give the margin that the stage needs.
* The tree builder's latency balancing against the clock gates leaves the
  gated branches up to 0.4 ns apart from the free ones before derates.
* One tie cell for each SRAM input (``repair_tie_fanout``) removes the long
  tie net and its diodes.
* ``scan_en`` needs a buffer tree. The flow holds it constant by case
  analysis, so ``repair_design`` leaves it unbuffered (81 ns of slew at the
  SCE pins in sign-off).
* The table SRAMs' read-data outputs drive up to 79 fF against their 64 fF
  limit. A buffer at each output pin is needed.
