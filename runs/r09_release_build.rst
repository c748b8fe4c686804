.. ===========================================================================
.. r09_release_build.rst : run 16, the block rebuilt from a clean checkout
.. ===========================================================================

==========================================
Run 16: release build from a clean checkout
==========================================

1. Starting point
=================

Run 15 signed off both levels, but from databases built by different commits
(run 14's partition, run 14's routed top with run 15's ECO scripts), and the
flat timing script failed at -0.167 ns at slow. The worst flat path ran from
the top's bus master (``cfg_addr[6]``) into u_partition3's register
read-back. The partition's timing view holds single setup values, taken with
a buffer driving the input, while the top drove that pin at 1.47 ns of slew,
so the view read 0.43 ns early.

2. Fix
======

The partition SDC gives the data inputs a 0.75 ns edge (0.05 ns for hold) in
the view-writing session only, and views.tcl writes the same figure into the
view as each data input's ``max_transition``. The flow and sign-off sessions
keep a buffer driving every input, since sign-off's ``sdc`` check asks for a
driving cell on each input at both edges (the CI dry run of d4488fc, which
used the edge in every session, failed its early partition run on 149
inputs). On run 14's partition, the view's setup figure on ``cfg_addr[6]``
goes from 1.91 ns to 2.12 ns, and on run 15's routed top 279 partition pins
break the new limit (1.78 ns worst).

The first build of this run (from d25a842) took the partition through three
ECO rounds. Its final extraction read -0.001 ns at slow on
``u_predistorter.gain1_sum_i[14]`` with the kit's Liberty, a path that the
third round had not touched and that its reroute of 52 nets moved. Sign-off
passed that partition at +0.136 ns (section 5 gives why the figures differ),
but the flat timing script times the partition with the kit's Liberty and
would have failed on it, so the partition now gets a fourth ECO round
(commit 3046019). The fourth round was run with the recipe's own commands on
a copy of the first build's partition, since the stamps do not cover the
Makefile, and ``make signoff`` was then started in that copy. The first
build's top was stopped after its first ECO round.

3. Partition
============

The partition's stages are listed below (setup at slow, hold at slow and
fast, in ns). Placement and global route use the set-up's layer RC. Each ECO
round starts from its own extraction ("extracted") and repairs on estimates
for the nets that it changes ("estimate").

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Placed, ideal clocks            +0.013     0.0        -0.345     -0.143
Tree built, repaired            -0.083     -0.18      +0.076     +0.039
Global route, repaired          -0.289     -3.73      +0.225     +0.027
Round 1, extracted              -0.701     -13.3      +0.254     -0.019
Round 1, estimate               +0.082     0.0        +0.177     +0.063
Round 2, extracted              -0.081     -0.08      +0.215     +0.062
Round 2, estimate               +0.102     0.0        +0.215     +0.062
Round 3, extracted              +0.008     0.0        +0.214     +0.062
Round 3, estimate               +0.101     0.0        +0.213     +0.062
Round 4, extracted              -0.001     -0.00      +0.212     +0.059
Round 4, estimate               +0.101     0.0        +0.211     +0.059
Final, extracted                +0.011     0.0        +0.256     +0.059
==============================  =========  =========  =========  ==========

Global route had no overflow, detailed route ended with 0 violations and one
antenna net, and every ECO round ended with 0 router violations and 0
antenna nets. Round 1 added 180 cells (116 of them SRAM-output buffers),
resized 95 and rerouted 663 nets; rounds 2 to 4 added 10, 3 and 2 cells.

4. Top
======

The top was built on the partition's new views. Its stages are listed below
(same conventions as section 3).

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Placed, ideal clocks            +0.102     0.0        -0.641     -0.267
Tree built, repaired            -0.017     -0.02      +0.110     +0.042
Global route, repaired          -0.412     -2.85      +0.129     +0.051
Round 1, extracted              -0.819     -20.6      +0.077     +0.012
Round 1, estimate               +0.279     0.0        +0.173     +0.055
Round 2, extracted              +0.020     0.0        +0.147     -0.002
Round 2, estimate               +0.347     0.0        +0.157     +0.050
Round 3, extracted              +0.014     0.0        +0.168     +0.048
Round 3, estimate               +0.364     0.0        +0.171     +0.054
Final, extracted                -0.180     -0.34      +0.155     +0.020
==============================  =========  =========  =========  ==========

Global route had no overflow and detailed route ended with 0 violations and
one antenna net. Round 1 found 47 slew, 19 load and 2 fanout misses on its
extraction, added 235 cells (81 of them macro-output buffers), resized 92
and rerouted 746 nets. It took 42 minutes, 13 of them on a single tile of
the router's third guides iteration. Rounds 2 and 3 added 52 and 16 cells.
Every round ended with 0 router violations and 0 antenna nets.

Each top round routes all signal nets again from a fresh global route (run
15's fix for a stalled incremental route), so a round's repairs are made on
wires that its own route then replaces. After round 3 the router took two
broadcast nets to ``u_partition3`` on much longer paths: the net after
``place5643`` (a ``sg13g2_buf_1``) went from 0.169 pF in round 3's
extraction to 0.430 pF, and the broadcast paths to ``u_partition3`` missed.

::

    u_front_end.bcast_data[22]$_DFF_PN0_/Q   0.213 pF  slew 0.686   4.384
    place5643/X (sg13g2_buf_1)               0.434 pF  slew 2.731   6.514
    place5642/X (sg13g2_buf_1)               0.146 pF  slew 0.923   7.951
    place5641/X (sg13g2_buf_16)              0.098 pF  slew 0.093   8.367
    u_partition3/bcast_data[22]                                     8.389
                                                    -0.180   slack (VIOLATED)

Sign-off of this database (``signoff run signoff/mistassini_dbf.toml
--record``, with the partition's sign-off run in place):

::

    FAIL  electrical   11 of 19 items passed, 92 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst
            place5623/A 2.901 ns (at most 2.507), place5624/X 2.86 ns
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
            place5624/X 453.7 fF (at most 300), place5643/X 433.4 fF
    FAIL  slack        38 of 39 items passed, 94 s
            fail setup/func/slow_1p08V_125C: -0.13384 ns (at least 0),
            u_front_end.bcast_data[22]$_DFF_PN0_/Q to
            u_partition3/bcast_data[22]; 2 of 3338 endpoints miss
    figures: ... power_mw=61.331 ... setup_slack_ns=-0.13384
    hold_slack_ns=0.060629 ...

The Makefile now runs four ECO rounds at the top as well (commit 8d874b9).
The fourth round was run with the recipe's commands on a copy of this
build, and ``make views LEVEL=mistassini_dbf`` then made the final stage and
the views.

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Round 4, extracted              -0.180     -0.34      +0.155     +0.020
Round 4, estimate               +0.401     0.0        +0.186     +0.054
Final, extracted                +0.089     0.0        +0.151     +0.048
==============================  =========  =========  =========  ==========

Round 4 added 39 cells, resized 11, removed 159 new rebuffer cells that
stood four or more in a row, and rerouted 141 nets from a fresh global
route (27 minutes). Setup now passes, but the fresh route lengthened other
strip nets, and sign-off fails on electrical alone.

::

    FAIL  electrical   11 of 19 items passed, 85 s
            fail slew/func/slow_1p08V_125C: 4 pins over; worst
            place5409/A 3.073 ns (at most 2.507), place5410/X 2.983 ns
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
            place5410/X 472.6 fF (at most 300),
            u_cfg_master.cfg_wdata[25]$_DFF_PN0_/Q 317.1 fF (at most 300)
    PASS  slack        39 of 39 items passed, 86 s
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=61.338 period_ns=7.407 setup_slack_ns=0.34797
    hold_slack_ns=0.059479 ...
    SIGNOFF FAIL mistassini_dbf (not signed off): 28 passed; failed:
    electrical; not applicable: lock, frozen, rebuilt, faults, record

The flow's own timing of the same database with the kit's Liberty also
shows a driver (``place5146``) with a fanout of 13 against 8. Sign-off
passes its fanout item, as it counts antenna diodes as load and not as
fanout; the diodes on that net were not counted here. The misses are
left for the next run. Two changes follow from them: the ECO should repair
slew, load and fanout again after it removes rebuffer cells, and the top's
last round should route only the nets that it changed, so that its repairs
are not undone by a route of every net. Both change ``eco.tcl`` and so
rebuild every ECO round.

5. Partition sign-off and own scripts
=====================================

``signoff run signoff/element_partition.toml --record`` on the final
partition (run by hand with the command of ``make signoff``, while the top
was being built):

::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=14.042 period_ns=7.407 setup_slack_ns=0.12908
    hold_slack_ns=0.075224 ...
    SIGNOFF PASS element_partition: 27 passed; not applicable: lock,
    frozen, rebuilt, levels, goals, faults, record

Sign-off's setup slack (+0.129 ns) is 0.118 ns better than the flow's own
final figure (+0.011 ns). The parasitics are not the cause: the flow's
timing of the worst path reads the same with sign-off's SPEF as with its
own. Sign-off reads the standard cells from the flow platform's copy of the
Liberty (revision 0.1.3), and the technology set-up reads the kit's own
(revision 0.1.4). Timed with the older copy, the flow's STA gives +0.208 ns
on ``u_predistorter.gain1_sum_i[14]``, sign-off's own figure, against
-0.001 ns with the kit's. The flow and the flat timing script stay on the
kit's Liberty, which is the more pessimistic of the two on these paths.

The project's own scripts on the final partition: scan shift through both
chains passes (1,152 and 1,150 flops), the four-state reset simulation
passes, the IR script gives 0.127% on VDD and 0.149% on VSS against 1.2% at
an activity of 0.2, and the target check misses 0 of 406 targets, so the
keep-out row of the pending list is closed. The clock report at slow gives
1.494 to 1.969 ns at the flops (spread 0.475 ns), 1.687 to 1.907 ns at the
four SRAM clock pins and 0.400 ns of spread at the port registers.

The set-up correlation on this partition finds 20 of 200 paths outside 5%
(ratios 0.753 to 1.022, median 0.991), all on the configuration bus: 16
read-data port paths, three register read-back paths and one clock-gate
enable. No stage's margin is optimistic: the worst stage figure less its
margin is -0.339 ns at global route against +0.011 ns extracted. The row
stays in the pending list, as three attempts have missed.

6. Flat timing and the top's own scripts
========================================

Flat timing across both levels passes on the fourth round's top and run
16's partition: setup +0.011 ns at slow (``u_predistorter.gain1_sum_q[17]``
inside each partition, the partition's own worst path) and hold +0.006 ns
at fast (``scan_in[8]`` into the update engine). After the third round it
had given +0.011 ns and +0.016 ns. The worst boundary paths of the fourth
round's top are listed below (slack in ns).

=====================  =========  =========================================================
Boundary               Slack      Path
=====================  =========  =========================================================
Top to partition       +0.560     ``u_capture.busy`` to u_partition0's
                                  ``u_predistorter.operand_tap`` (setup, slow)
Partition to top       +0.317     u_partition2's ``u_config.read_done[0]`` to
                                  ``u_ring_bridge.read_data[29]`` (setup, slow)
Top to partition       +0.284     ``u_cfg_master.cfg_addr[9]`` to u_partition2's
                                  ``u_config.table_select`` (hold, fast)
Partition to top       +0.226     u_partition2's ``tap_word[63]`` to
                                  ``u_capture.tap_word[63]`` (hold, fast)
=====================  =========  =========================================================

On the third round's top, the path that sign-off missed by 0.134 ns through
the view passed flat by 0.096 ns. Timed through the view with the kit's
Liberty it read -0.180 ns, 0.276 ns below the flat figure. The view's figure
for that pin is taken at the 0.75 ns edge, while the pin saw 0.100 ns, which
accounts for most of that; the rest was not broken down. The view is the
pessimistic side, as intended.

The project's own scripts on the fourth round's top pass: scan shift
through all 11 chains (chains 8 to 10 at the top: 563, 561 and 159 flops),
the four-state reset simulation, the target check (596 targets, 0 missed),
and the IR script (0.112% on VDD and 0.121% on VSS against 0.8% at an
activity of 0.2). The clock report at slow gives 2.722 to 3.542 ns at the
top's flops on ``clk`` (spread 0.820 ns) and 1.012 to 1.684 ns at the four
partition clock pins.

7. Open
=======

The top is not signed off: sign-off fails on electrical alone (4 slew and 3
load pins), as section 4 gives. The partition's sign-off run was made by
hand ahead of the top, with the command that ``make signoff`` runs, and the
top's checks were run by hand in parallel once its views were written. The
set-up correlation stays at 20 of 200 paths outside 5%. The stricter
antenna probe of run 15 was not repeated. ``make handoff`` filled the
hand-off folder from this build (GDS, abstract, Liberty and SPEF per corner,
netlist and SDC per mode of both levels) without rebuilding any stage.
