.. ===========================================================================
.. r08_top_eco_route.rst : run 15, the top's ECO stage and its sign-off
.. ===========================================================================

==========================================
Run 15: the top's ECO routing and sign-off
==========================================

1. Starting point
=================

Run 14 left the top signed off from its routed database without repair on
extraction, because the ECO stage's detailed route did not finish. Run 15
took the same routed top (built from commit 96b6866 on run 14's partition
views) and changed only the ECO stage until it finished and the top passed.
The partition was not rebuilt, so the top still links run 14's signed-off
partition. Every top run below used 8 threads unless stated.

2. Why the ECO route stalled
============================

Run 14's ECO destroyed the wires of the nets that it changed, routed them
again globally in incremental mode, and detailed-routed them against the
wires of the others. The first attempt of run 15 repeated that with every
signal wire destroyed, keeping the guides. Neither converged quickly.

::

    [INFO DRT-0199]   Number of violations = 13818.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 227.       (iterations 7 and 8)
        elapsed time = 00:07:27                         (one iteration, no progress)

The guides were the cause. At the start of each round every net with a
partition-pin diode (about 1,600 nets) was routed again globally in
incremental mode, and then the changed nets, so their guides were laid over
the strip's existing demand without the congestion iterations of a full
global route. A trial that routed the same repaired database from a full
global route (4 threads) went 7,676, 1,416, 1,214, 6, 0 in 8 minutes, as the
route stage does. The top's ECO now routes each round from a full global
route (``eco_route_from_scratch`` in the top's settings), and the partition
keeps the incremental route of run 14, which converged there.

The antenna round was the second cause. Routed from scratch again after
inserting diodes, the top came back with 25 to 28 new antenna nets each
time. An incremental round that keeps the wires and routes only the nets
whose diodes changed, with a tenth of ratio margin, cleared 28 nets in 8
minutes. The ECO runs up to two such rounds.

3. Repair
=========

Three faults of the repair itself were found on the first finished rounds.

* ``scan_en`` and ``test_mode`` are held at 0 in the flow's timing, and
  repair_design leaves a net held constant alone. A scan-enable net of
  1,400 um (a cloned clock gate far from its branch) stayed at 2.58 ns of
  slew against 2.51. The ECO now lifts the case analysis for repair_design,
  as placement does.
* Setup repair with buffering strung 25 ``rebuffer`` cells one after another
  on an update-engine product bit (2.7 ns), which read +0.238 ns in the
  estimate and -1.03 ns after routing. Runs of four or more new buffers that
  each drive only the next are now removed, and sizing repairs instead.
  The first round of the final top ran with an earlier rule that also
  removed pairs (97 buffers); that rule cost the partition 0.34 ns in a
  trial and was narrowed before rounds 2 and 3.
* The nets that a round changes are estimated from placement, and the
  strip's long buses extract well above that (a broadcast net of 0.70 pF at
  slow, estimated at 0.24 pF). The top therefore repairs setup against
  0.35 ns more margin than the route stage's, and the stage runs three
  rounds, each on the extraction of the one before.

A macro-output buffer is now named by its round, since the second round
stopped on a name that the first had taken.

4. Final top
============

The three rounds of the final top are listed below (setup at slow, hold at
slow and fast, in ns; "extracted" is the round's input, "estimate" its
repaired state before routing).

==============================  =========  =========  =========  ==========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast   Slew, load
==============================  =========  =========  =========  ==========  ==========
Routed, extracted               -0.624     -16.6      +0.123     -0.021      47, 76
Round 1, estimate               +0.193     0.0        +0.137     +0.053      2, 1
Round 1, extracted              -0.091     -0.1       +0.100     +0.030      4, 4
Round 2, estimate               +0.400     0.0        +0.162     +0.051      1, 0
Round 2, extracted              +0.205     0.0        +0.161     +0.046      2, 3
Round 3, estimate               +0.401     0.0        +0.172     +0.051      1, 1
Final, extracted                +0.262     0.0        +0.185     +0.060      ``-``
==============================  =========  =========  =========  ==========  ==========

Round 1 added 224 cells (87 of them macro-output buffers), resized 99 and
rerouted 797 nets in 28 minutes. Rounds 2 and 3 added 53 and 19 cells. Every
round ended with 0 router violations and 0 antenna nets.

The first ``signoff run signoff/mistassini_dbf.toml --record`` of the final
database passed every check of the design, and failed only because the
pending rows for slack, electrical and antenna no longer had anything under
them.

::

    FAIL  antenna      1 of 2 items passed, 37 s
            fail pending/*: nothing fails under the pending row
            mistassini_dbf:antenna: remove the row
    FAIL  electrical   19 of 20 items passed, 97 s
    FAIL  slack        39 of 40 items passed, 97 s
            note: timed by the project's Liberty views as given, not flat
    PASS  lvs          12 of 12 items passed, 558 s
    PASS  drc          3 of 3 items passed, 598 s
    figures: ... setup_slack_ns=0.34021 hold_slack_ns=0.092445 ...
    SIGNOFF FAIL mistassini_dbf (not signed off): 27 passed; failed:
    antenna, slack, electrical

The rows were removed, and the second run's verdict is given in section 6.

5. Flat timing
==============

Flat timing across both levels on the final netlists and extractions gives
-0.167 ns of setup at slow and +0.054 ns of hold at fast. The worst path runs
from ``u_cfg_master.cfg_addr[6]`` into ``u_partition3``'s register read-back.

::

    u_cfg_master.cfg_addr[6]$_DFF_PN0_/Q   0.274 pF  slew 1.716  1.507
    place4452/X (sg13g2_buf_1)             0.232 pF  slew 1.466  1.429
    u_partition3/input12471/X                                    0.849
    ...
                                                    -0.167   slack (VIOLATED)

Sign-off times the same path through the partition's timing view at +0.26
ns or better. The view's setup and hold figures are scalar, taken at the
sharp input edge of the partition's own constraints, so a configuration-bus
bit that arrives at 1.47 ns of slew reads 0.43 ns later flat than through
the view. The top's repair does not see the difference. Holding the slew at
the partition inputs low (a limit on the view's input pins, or an input-slew
index in the view) is the fix, and it was not made in this run, because it
rebuilds the partition's views and the whole top. The flat timing script
now fails on negative setup at slow or hold at fast, which it did not
before; it failed on this database.

6. Sign-off and own scripts
===========================

The second full ``signoff run signoff/mistassini_dbf.toml --record`` of the
same database, with the three rows removed, signed the top off.

::

    PASS  antenna      1 of 1 items passed, 22 s
            note: not checked, for want of ANTENNAGATEAREA in the LEF: the
            inputs of element_partition
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  slack        39 of 39 items passed, 89 s
            note: timed by the project's Liberty views as given, not flat:
            element_partition
    PASS  ir           2 of 2 items passed, 666 s
    PASS  lvs          12 of 12 items passed, 733 s
    PASS  drc          3 of 3 items passed, 790 s
            note: the kit's extra rules were not run: decks.extra_rules is
            false in a design of over 10,000 cells
    SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen,
    rebuilt, faults, record

The figures below are the sign-off run's own.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup slack, slow, func             +0.340 ns
Hold slack (worst mode and corner)  +0.092 ns
Power at the workload               62.5 mW (partitions at 14.38 mW each)
Static IR drop                      0.067% (0.80 mV)
Cell area, wire length              195,830 um2, 1.786 m
Die area                            5.440 mm2
==================================  ==============================

The project's own scripts on the same database: scan shift through all 11
chains passes (chains 8 to 10 at the top: 563, 561 and 159 flops), the
four-state reset simulation passes, the target check passes (596 targets),
and the IR script gives 0.111% on VDD and 0.117% on VSS against 0.8% at an
activity of 0.2. The clock report at slow gives 2.826 to 3.632 ns at the
top's flops (spread 0.806 ns), 0.407 ns of spread at its port registers, and
1.224 to 1.756 ns at the four partition clock pins. That 0.532 ns between
the partitions' pins was not studied in this run; sign-off's clock checks
pass with it. Flat timing fails, as section 5 gives.

The top's timing views were written one corner a session (the fast view's
clock-to-output on ``elem00_i[0]`` is 1.57 ns against 3.61 ns at slow), and
the hand-off folder was filled by the commands of ``make handoff`` run by
hand, since ``make`` would first rebuild the partition with the changed
scripts.

Sign-off does not check antennas at the partitions' inputs, for want of
antenna data in the abstract. As a probe, the kit's antenna deck was run
on the top's GDS in a stricter form that also counts a driver joined only
on a higher metal (22 minutes). It marked three gates, each on several
layers, with cumulative ratios of 202.6, 211.7 and 259.2 against 200, at
(590, 385.9), (548, 735.4) and (93, 412.9) um, inside the outline of
u_partition0. The third is above the 220 that such a deck is usually
allowed. These gates were not traced to their nets in this run, and the
probe is not one of the project's checks.

A CI dry run of commit 70c423a (fresh clone, empty HOME, ``env -i``) passed
9 of 9 steps in about 21 minutes. Its placed partition, built with the new
floorplan script, missed 0 of 406 targets.

7. Partition with the keep-out fix
==================================

The floorplan's blockage in front of each SRAM's pins now runs past the
macro's ends by the halo, as the target check reads the band. A partition
built from the frozen netlist with it (6 threads, outside the main build)
placed with 0 of 406 targets missed, where run 14's placed partition had a
tie cell and a gate in those ends, and reached +0.013 ns placed, -0.084 ns
after the tree, -0.334 ns at global route and 0 router violations. Its ECO
was stopped to give the cores to the top, so it was neither finished nor
signed off, and the main build keeps run 14's partition.

A repeat of the top's ECO stage with the scripts of commit 144d8ea alone
(6 threads, outside the main build) was started to check that they give
the same result without the earlier first-round rule. It removed no buffer
chain in its first round, and read -0.411 ns after round 1 and +0.110 ns
after round 2 (0 slew and 2 load misses on its own extraction), with 0
router violations and 0 antenna nets in each round. Its third round was
still running when this record was written, so it has no final database and
no sign-off run, and the main build keeps the run described above.

8. Not run
==========

The partition was not rebuilt with this run's floorplan and ECO scripts, so
a build of the whole block from this commit has not been made, and
``make signoff`` was not run. A trial that estimates the top's changed nets
with 2.5 times the set-up's capacitance was stopped after its first round
once the final top had passed, and is not part of the flow.
