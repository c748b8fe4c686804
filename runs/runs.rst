.. ===========================================================================
.. runs.rst : table of flow runs and their records
.. ===========================================================================

======================
Mistassini-DBF runs
======================

1. Table
========

Every run that decided something is listed below. WNS and TNS are setup
figures at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns
uncertainty, at the last stage that the run reached: with ideal clocks and
placement parasitics up to placement, propagated clocks after the tree, the
set-up's layer RC at global route, and extracted parasitics at the final
stage. Hold is the worst hold slack at slow and fast, before any hold repair
for placed runs and after repair for later stages. Overflow is global-route overflow, counted only where a global
route was run. Area is the standard-cell area after placement. A dash marks a
figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 9 9 14 9 7 10

   * - Run
     - Level and RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - partition, degree 2, first RTL
     - placement, no repair
     - -2.710
     - -343.8
     - -0.247 / -0.096
     - ``-``
     - ``-``
     - 412,244
   * - 2
     - partition, degree 2, gain multiply split
     - placement, no repair
     - -1.323
     - -243.9
     - -0.406 / -0.160
     - ``-``
     - ``-``
     - 404,286
   * - 2
     - top, degree 2
     - placement, no repair
     - -15.043
     - -11,210
     - -0.644 / -0.268
     - 4,686
     - ``-``
     - ``-``
   * - 3
     - R7 trial, one rotated table SRAM
     - detailed route, DRC
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - 4
     - partition, degree 1, operand stages
     - placement, one repair round with rebuffering
     - -1.350
     - -15.2
     - -0.369 / -0.154
     - ``-``
     - ``-``
     - ``-``
   * - 5
     - partition, degree 1, operand stages
     - placement, repair without rebuffering
     - -0.284
     - -3.2
     - -0.369 / -0.154
     - ``-``
     - ``-``
     - 386,387
   * - 6
     - partition, degree 1, 680.64 um outline
     - placement, one repair round
     - -0.419
     - -3.2
     - -0.340 / -0.142
     - ``-``
     - ``-``
     - 386,264
   * - 6
     - top, degree 1
     - placement, one repair round
     - -0.211
     - -0.6
     - -0.512 / -0.215
     - ``-``
     - ``-``
     - 134,650
   * - 7
     - partition, degree 1, two repair rounds
     - placement
     - -0.362
     - -2.6
     - -0.340 / -0.142
     - ``-``
     - ``-``
     - 386,894
   * - 7
     - top, degree 1, on run 7's partition views
     - placement
     - -0.187
     - -0.3
     - -0.512 / -0.215
     - ``-``
     - ``-``
     - 134,750

   * - 8
     - partition, Booth-recoded gain rows
     - placement
     - +0.054
     - 0.0
     - -0.379 / -0.158
     - ``-``
     - ``-``
     - 366,001
   * - 8
     - top, on run 8's partition views
     - placement
     - -0.318
     - -0.8
     - -0.514 / -0.217
     - ``-``
     - ``-``
     - 135,186
   * - 9
     - partition, review changes, 13-bit Horner word
     - placement
     - -0.090
     - -0.1
     - -0.340 / -0.141
     - ``-``
     - ``-``
     - 365,741
   * - 10
     - partition, frozen RTL
     - placement
     - +0.107
     - 0.0
     - -0.388 / -0.153
     - ``-``
     - ``-``
     - 359,600
   * - 11
     - partition, run 8's netlist
     - final, extracted, sign-off run
     - +0.069 (sign-off)
     - -0.03 (flow)
     - +0.169 / +0.057 (sign-off)
     - 0
     - 0
     - 425,491
   * - 11
     - top, on run 11's partition views
     - final, extracted, sign-off run
     - -0.549 (sign-off)
     - -2.8 (sign-off)
     - +0.137 / +0.038 (flow)
     - 0
     - 0 router
     - ``-``
   * - 12
     - partition, frozen RTL
     - global route, stopped in antenna repair
     - -0.649
     - -7.9
     - +0.116 / +0.050
     - 0
     - ``-``
     - ``-``
   * - 12
     - top, frozen RTL, on partition views from the tree
     - global route, no repair
     - -1.083
     - -14.9
     - -0.243 / -0.121
     - 0
     - ``-``
     - ``-``
   * - 13
     - partition, frozen RTL, tie cells and scan-enable tree
     - final, extracted, sign-off run
     - +0.181 (sign-off)
     - 0.0 (flow)
     - +0.087 / +0.019 (sign-off)
     - 0
     - 0
     - 404,736
   * - 13
     - top, frozen RTL, on run 13's partition views
     - final, extracted, sign-off run without drc
     - -0.669 (sign-off)
     - -4.1 (flow)
     - -0.102 / -0.070 (sign-off)
     - 0
     - 0 router
     - ``-``

   * - 14
     - partition, frozen RTL, calibrated set-up, ECO stage
     - final, two ECO rounds, signed off
     - +0.134 (sign-off)
     - 0.0 (flow)
     - +0.264 / +0.077 (sign-off)
     - 0
     - 0
     - 402,891

   * - 14
     - top, frozen RTL with the update engine changes, on run 14's partition
     - final without the ECO stage, sign-off run
     - -0.512 (sign-off)
     - -16.6 (flow)
     - +0.146 / +0.016 (sign-off)
     - 0
     - 0
     - ``-``

   * - 15
     - top, as run 14, ECO stage routed from a full global route
     - final, three ECO rounds, signed off
     - +0.340 (sign-off)
     - 0.0 (flow)
     - +0.185 / +0.060 (flow), +0.092 worst (sign-off)
     - 0
     - 0
     - 195,826 (final)

   * - 15
     - partition, frozen RTL, keep-out blockage past the SRAMs' ends
     - detailed route; ECO stopped
     - -0.334 (global-route RC)
     - -5.1
     - +0.231 / +0.027
     - 0
     - 0 router
     - 359,874

   * - 16
     - partition, frozen RTL, input edge in the view, four ECO rounds
     - final, signed off
     - +0.129 (sign-off), +0.011 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.256 / +0.059 (flow), +0.075 worst (sign-off)
     - 0
     - 0
     - 359,874 (placed)

   * - 16
     - top, on run 16's partition views, three ECO rounds
     - final, sign-off run (fails on slack and electrical)
     - -0.134 (sign-off), -0.180 (flow)
     - -0.34 (flow)
     - +0.155 / +0.020 (flow), +0.061 worst (sign-off)
     - 0
     - 0
     - 206,170 (final)

   * - 16
     - top, as above, fourth ECO round
     - final, sign-off run (fails on electrical)
     - +0.348 (sign-off), +0.089 (flow)
     - 0.0 (flow)
     - +0.151 / +0.048 (flow), +0.059 worst (sign-off)
     - 0
     - 0
     - 206,836 (final)

   * - 17
     - top, run 16's fourth round, electrical rounds on violators
     - final, sign-off run (fails on one load pin)
     - +0.339 (sign-off), +0.080 (flow)
     - 0.0 (flow)
     - +0.151 / +0.053 (flow), +0.059 worst (sign-off)
     - 0
     - 0
     - 206,972 (final)

   * - 18
     - top, as run 17, electrical rounds with a tenth of margin
     - final, signed off
     - +0.348 (sign-off), +0.088 (flow)
     - 0.0 (flow)
     - +0.151 / +0.053 (flow), +0.059 worst (sign-off)
     - 0
     - 0
     - 207,018 (final)

   * - 19
     - partition, outline of 396 rows (runs/r17)
     - final and views, sign-off not finished
     - +0.063 (flow, kit's Liberty)
     - ``-``
     - +0.192 / +0.056 (flow)
     - 0
     - ``-``
     - ``-``

   * - 19
     - top, 2840.96 x 1907.44 um die, on run 19's partition views
     - placement
     - +0.145
     - ``-``
     - -0.665 / -0.277
     - ``-``
     - ``-``
     - ``-``

   * - 20
     - partition, make signoff at b299970 (runs/r19)
     - final, signed off
     - +0.207 (sign-off), +0.054 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.247 / +0.060 (flow), +0.084 worst (sign-off)
     - 0
     - 0
     - 391,622 (final)

   * - 20
     - top, on run 20's partition views, ECO from round 3
     - final, signed off
     - +0.437 (sign-off), +0.227 (flow)
     - 0.0 (flow)
     - +0.214 / +0.055 (flow), +0.064 worst (sign-off)
     - 0
     - 0
     - 200,734 (final)

   * - 21
     - partition, make signoff at c85b8da, bus repeaters (runs/r19)
     - final, signed off
     - +0.157 (sign-off), +0.043 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.224 / +0.056 (flow), +0.082 worst (sign-off)
     - 0
     - 0
     - 394,191 (final)

   * - 21
     - top, on run 21's partition views
     - ECO rounds (running when recorded)
     - -1.129 (routed, extracted)
     - -14.4 (routed, extracted)
     - +0.157 / -0.004 (routed, extracted)
     - 0
     - ``-``
     - ``-``

   * - 22
     - partition, make signoff at 3debb81, release v1.0 (runs/r21)
     - final, signed off
     - +0.157 (sign-off), +0.043 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.224 / +0.056 (flow), +0.082 worst (sign-off)
     - 0
     - 0
     - 394,190 (sign-off)

   * - 22
     - top, on run 22's partition views (runs/r21)
     - final, signed off
     - +0.475 (sign-off), +0.261 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.155 / +0.062 (flow), +0.069 worst (sign-off)
     - 0
     - 0
     - 202,160 (sign-off)

   * - 23
     - partition, ECO rounds with the access-point fix from run 22's route, cdb6531 (runs/r20)
     - final (no sign-off)
     - +0.022 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.227 / +0.054 (flow)
     - 0
     - ``-``
     - ``-``

   * - 24
     - partition, make signoff at 5139c8c (runs/r25)
     - final, signed off
     - +0.182 (sign-off), +0.022 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.227 / +0.054 (flow), +0.083 worst (sign-off)
     - 0
     - 0
     - 394,298 (sign-off)

   * - 24
     - top, on run 24's partition views, clock trim in the ECO rounds (runs/r25)
     - final, signed off
     - +0.415 (sign-off), +0.156 (flow, kit's Liberty)
     - 0.0 (flow)
     - +0.200 / +0.053 (flow), +0.073 worst (sign-off)
     - 0
     - 0
     - 201,288 (sign-off)

   * - 25
     - partition, make signoff at cd6d960, set-up revision 2 (runs/r30)
     - final, signed off
     - +0.171 (sign-off), +0.090 (correlation, kit's Liberty)
     - ``-``
     - +0.085 worst (sign-off)
     - 0
     - 0
     - 404,179 (sign-off)

   * - 25
     - top, same build (runs/r30)
     - global route, stopped on EST-0104
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``

   * - 26
     - partition, make signoff at 0eb53d5 (runs/r30)
     - final, signed off
     - +0.202 (sign-off)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - ``-``

   * - 26
     - top, same build (runs/r30)
     - routed, extracted before the ECO rounds (flow); ECO rounds running when recorded
     - -0.445 (flow)
     - -1.505 (flow)
     - +0.207 / +0.024 (flow)
     - 0
     - ``-``
     - ``-``

   * - 27
     - partition, make signoff at 0ada22d (runs/r31)
     - final, signed off
     - +0.202 (sign-off), +0.083 (correlation, kit's Liberty)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - 404,203 (sign-off)

   * - 27
     - top, same build (runs/r31)
     - first ECO round, stopped (detailed route not converging, 23,511 markers)
     - -0.445 (routed, before the ECO rounds)
     - -1.505 (flow)
     - +0.207 / +0.024 (flow)
     - 0
     - 23,511
     - ``-``

   * - 28
     - partition, bus spacing trial (runs/r31)
     - global route, stopped (rule given up on 46 nets)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
     - ``-``

   * - 29
     - partition, set-up revision 3 trial (runs/r31)
     - final, signed off; clock report 6 pins outside
     - +0.217 (sign-off)
     - ``-``
     - +0.079 worst (sign-off)
     - 0
     - 0
     - 404,539 (sign-off)

   * - 30
     - partition, make signoff at 6ec08e8, release 1.1 (runs/r31)
     - final, signed off
     - +0.202 (sign-off), +0.083 (correlation, kit's Liberty)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - 404,203 (sign-off)

   * - 30
     - top, same build (runs/r31)
     - final, signed off
     - +0.474 (sign-off), +0.245 (flow)
     - ``-``
     - +0.070 worst (sign-off)
     - 0
     - 0
     - 227,869 (sign-off)

   * - 31
     - partition, clock nets at double spacing, from run 30's tree (runs/r34)
     - final, not signed off
     - -0.210 (routed, before the ECO rounds), +0.070 (final, flow)
     - ``-``
     - ``-``
     - 0
     - 0
     - ``-``

   * - 32
     - partition, make signoff at 26a135e, release 1.2 (runs/r35)
     - final, signed off
     - +0.203 (sign-off), +0.096 (flow)
     - ``-``
     - +0.083 worst (sign-off)
     - 0
     - 0
     - 403,307 (sign-off)

   * - 32
     - top, same build (runs/r35)
     - final, signed off
     - +0.549 (sign-off), +0.298 (flow)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - 225,693 (sign-off)

   * - 33
     - partition, configuration buffers at the pin window, from run 30's tree (runs/r36)
     - final, not signed off
     - -0.120 (routed, before the ECO rounds), +0.037 (final, flow)
     - ``-``
     - ``-``
     - 0
     - 0
     - ``-``

   * - 34
     - top, ECO rounds 2 to 4 on run 32's routed top, rebuffer runs taken out by their connections (runs/r37)
     - ECO round 4, not signed off
     - +0.383 (best round, extracted, flow)
     - ``-``
     - +0.218 / +0.058 (flow)
     - ``-``
     - 0
     - ``-``

   * - 35
     - top, the same with the incremental route restarted before remove_buffers (runs/r37)
     - ECO round 4, not signed off
     - +0.393 (best round, extracted, flow)
     - ``-``
     - +0.218 / +0.058 (flow)
     - ``-``
     - 0
     - ``-``

   * - 36
     - partition, make signoff at acdd052, release 1.3, equal to run 32's (runs/r38)
     - final, signed off
     - +0.203 (sign-off), +0.096 (flow)
     - ``-``
     - +0.083 worst (sign-off)
     - 0
     - 0
     - 403,307 (sign-off)

   * - 36
     - top, same build (runs/r38)
     - final, signed off
     - +0.633 (sign-off), +0.383 (flow)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - 225,978 (sign-off)

   * - 37
     - partition, run 33's window buffers with the rule on both halves of each repeated net, from run 32's tree (runs/r39)
     - final, not signed off
     - -0.107 (routed, before the ECO rounds), +0.075 (final, flow)
     - ``-``
     - ``-``
     - 0
     - 0
     - ``-``

Runs 1, 2 and 4 to 33 are described in the records below. The global-route
overflow of run 2's top was measured on its placed database with the set-up's
layer adjustments.

   * - 38 to 40
     - partition, functional ECO trials for CLIP on a copy of run 36's build (runs/r40)
     - final, not signed off
     - -0.186, 0.000, +0.037 (final, flow)
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``

   * - 41
     - partition, release 1.4: make signoff in a fresh clone, base equal to release 1.3, ECO (runs/r41)
     - final, signed off
     - +0.137 (sign-off), +0.037 (flow)
     - ``-``
     - +0.080 worst (sign-off)
     - 0
     - 0
     - 404,063 (sign-off)

   * - 41
     - top, release 1.4: release 1.3's database with the ECO partition (runs/r41)
     - final, frozen check on the pending list (tool)
     - +0.633 (sign-off)
     - ``-``
     - +0.081 worst (sign-off)
     - 0
     - 0
     - 225,980 (sign-off)

   * - 42
     - partition, release 1.5: RTL with CLIP and the main reset mends, new run (runs/r42)
     - final, signed off
     - +0.185 (sign-off), +0.043 (flow)
     - ``-``
     - +0.084 worst (sign-off)
     - 0
     - 0
     - 409,408 (sign-off)

   * - 42
     - top, release 1.5, with the pin driver stage (runs/r42)
     - final, signed off (pin driver stage in its fourth form)
     - +0.581 (sign-off), +0.354 (flow)
     - ``-``
     - +0.061 worst (sign-off)
     - 0
     - 0
     - 228,032 (sign-off)

2. Records
==========

The records are in the files of this folder, one a run or a pair of runs:

* ``r01_first_trial.rst``: first synthesis, cell counts and Farrow degree.
* ``r02_scan_enable_and_strip.rst``: the scan-enable constraint and the top
  strip's congestion.
* ``r03_rotated_sram.rst``: the R7 trial route and DRC, and the R6 grid check.
* ``r04_placed_timing.rst``: pipelining, repair and the placed timing of runs 4
  to 8.
* ``r05_clock_tree_and_route.rst``: the clock trees, hold repair, routing and
  sign-off run of run 11.
* ``r06_review_changes_and_top_route.rst``: runs 9, 10, 12 and 13 on the
  frozen RTL and the top's global-route settings.
* ``r07_eco_and_signoff_corners.rst``: run 14, the ECO stage, sign-off's RC
  corners, the update engine changes and the set-up check.
* ``r08_top_eco_route.rst``: run 15, the top's ECO routing, repair faults,
  the top's sign-off and flat timing.
* ``r09_release_build.rst``: run 16, the input edge in the partition's view
  and both levels built by ``make signoff`` from a clean checkout.
* ``r10_electrical_rounds.rst``: runs 17 and 18, the electrical rounds after
  the top's ECO and its sign-off.
* ``r11_correlation_cause.rst``: the set-up's path correlation traced to
  the configuration bus, the attempts on its cause and the pins without a
  global route after the ECO rounds.
* ``r12_top_eco_incremental.rst``: the top's ECO rounds routing only the
  nets that they change, on run 16's routed top.
* ``r13_clock_targets.rst``: the clock trees of run 19's placed partition and
  of the top of runs 16 to 18 against the skew and insertion targets.
* ``r14_boundary_antennas.rst``: antenna data in the abstracts and diodes at
  the partition's inputs, with a trial on run 19's floorplan.
* ``r15_mutants.rst``: the mutant survivors of runs 16 and 18 and the
  testbench runs added for them.
* ``r16_handoff.rst``: ``make handoff`` on run 18's block and the first model
  check.
* ``r17_outline.rst``: run 19, both levels on the outline at 52%.
* ``r18_model_check.rst``: the hand-off timing models with the on-chip
  variation, against flat timing on run 20.
* ``r19_closing_build.rst``: runs 20 and 21, both levels by ``make signoff``
  on the 52% outline.
* ``r20_eco_access_points.rst``: pins that the ECO rounds' incremental
  global route placed at stale access points, on run 21's partition.
* ``r21_release_build.rst``: run 22, the release build of v1.0 by ``make
  signoff`` from a clean clone, ``make handoff`` and the release runs.
* ``r22_clock_balance.rst``: the partition clock pin spread of run 22's
  routed top traced to the global route, and three steps tried on copies.
* ``r23_clock_trim.rst``: the partition clock pin trim in the ECO rounds,
  tried on run 22's routed top in three versions.
* ``r24_metal_fill.rst``: metal and Activ fill of the top's GDS, judged by
  sign-off with the kit's density rules before and after fill.
* ``r25_closing_build.rst``: run 24, both levels by ``make signoff`` from a
  clean clone with the partition clock trim.
* ``r27_mutant_93.rst``: the partition bench that catches mutant 93.
* ``r30_release_build.rst``: runs 25 and 26, the release 1.1 builds; run
  25's top stopped at global route (EST-0104), cause and fix.
* ``r31_release_build.rst``: runs 27 to 30: the top's ECO rounds that
  buffered every partition output again, bus spacing, a third set-up
  revision, and the release 1.1 build.
* ``r32_topmetal1_fill.rst``: TopMetal1 fill boxes sized to the gaps, on
  run 30's top, and why fill alone could not meet TM1.c.
* ``r33_model_check_typ_shift.rst``: the model check on run 30's typical
  and shift hand-off models.
* ``r34_setup_causes.rst``: the top's loss from the tree to global route,
  the top's floorplan figure, run 29's six late clock sinks, the clock
  estimate against extraction, and run 31 (clock nets spaced).
* ``r35_release_build.rst``: run 32, the release 1.2 build by ``make
  signoff`` from a clean clone, ``make handoff`` and the release runs.
* ``r36_window_buffers.rst``: run 33, configuration bus buffers north of
  the partition's pin window with the bus nets spaced beyond them.
* ``r37_eco_rebuffer_runs.rst``: runs 34 and 35, the top's ECO rounds 2 to
  4 replayed on run 32's routed top without the router's route merge.
* ``r38_release_build.rst``: run 36, the release 1.3 build by ``make
  signoff`` from a clean clone, ``make handoff`` and the release runs.
* ``r39_window_rule_halves.rst``: run 37, the pin window buffers with the
  spacing rule on both halves of each repeated bus net.
* ``r40_functional_eco.rst``: runs 38 to 40, the CLIP flags as a
  functional ECO on release 1.3's routed partition.
* ``r41_release_build.rst``: run 41, the release 1.4 build.
* ``r42_release_build.rst``: run 42, the release 1.5 build from the RTL
  with the CLIP register and the main reset mends, the partition clock pin
  stage and the release runs.
