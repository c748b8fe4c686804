.. ===========================================================================
.. r21_release_build.rst : run 22, the release build
.. ===========================================================================

==================================
Run 22: release build of v1.0
==================================

1. Build
========

Run 22 is ``make signoff THREADS=8`` in a fresh clone of commit 3debb81,
placed beside the project's own folder so that sign-off's lock check
applies, with ``build`` linked to an empty folder. It ran once from start
to end with no restart, in 188 minutes (synthesis of the partition to the
last check). The flow's inputs are those of run 21 (commit c85b8da), and
every partition report up to the final stage repeats run 21's figure for
figure, since both ran at 8 threads. ``make handoff`` and ``signoff run
--release`` at each level followed in the same folder.

``make signoff`` ended as follows.

::

    make signoff: failed: checks:mistassini_dbf setup_correlation

Both levels give ``SIGNOFF PASS``. Of the project's own scripts, two miss
their targets: the top's clock report (the partition clock pins are 0.070
ns apart against 0.05) and the set-up's correlation (1 of 200 paths outside
5%). Every other step passed, flat timing included.

2. Partition
============

The partition's stage figures are listed below (setup at slow, hold at
slow and fast, in ns, with the kit's Liberty).

=========================================  =========  =========  =========
Stage                                      Setup WNS  Hold slow  Hold fast
=========================================  =========  =========  =========
Placement (after repair)                   +0.181     -0.334     -0.135
Clock tree (final)                         +0.079     +0.077     +0.001
Global route (after antenna repair)        -0.235     +0.132     +0.042
Detailed route, extracted                  -0.285     +0.202     +0.025
ECO round 1 result, extracted              -0.126     +0.225     +0.016
ECO round 2 result, extracted              -0.004     +0.222     +0.040
ECO round 3 result, extracted              +0.043     +0.224     +0.056
ECO round 4 result, extracted              +0.029     +0.224     +0.055
Final (from round 3, electrical rounds)    +0.043     +0.224     +0.056
=========================================  =========  =========  =========

The floorplan put the core at 52.0% (396 rows) and placement at 54.9%.
Global route placed 170 configuration-bus repeaters and had no overflow.
Detailed route ended with 0 violations in 1,336 s. The first ECO round
stopped in its setup repair, as in run 21, and its repeat with sizing and
pin swaps alone finished.

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 234 GRT-0703
    [element_partition] eco_1 stopped, see build/element_partition/logs/eco_1_first.log; repeated with sizing and pin swaps alone

Sign-off and the partition's own scripts ran in the background while the
top was built.

::

    SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=1.026e+06 ... power_mw=13.9 period_ns=7.407 setup_slack_ns=0.15709 hold_slack_ns=0.081933
    level checks element_partition: every step passed

The results are summarized in the following table.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Sign-off                            PASS, 29 checks (setup +0.157 ns, hold
                                    +0.082 ns), lock check included
DRC, LVS                            pass (862 rules, 1,399 s for DRC)
Static IR, sign-off                 VDD 0.033%, VSS 0.044%, limit 1.2%
Static IR, own script (0.2)         VDD 0.126%, VSS 0.102%, limit 1.2%
Clock report                        insertion 1.405 ns (at most 1.6), 0 of 2,306
                                    sinks outside the 0.15 ns window
Targets                             407 checked, 0 missed
Scan shift, reset simulation        pass (chains 0 and 1: 1,152 and 1,150 flops)
Mutants                             28 of 30, control 19 of 20
Coverage                            lines 100%, branches 99.0%
==================================  ==============================================

3. Top
======

The top's stage figures are listed below in the same way.

=========================================  =========  =========  =========
Stage                                      Setup WNS  Hold slow  Hold fast
=========================================  =========  =========  =========
Placement (after repair)                   +0.034     -0.664     -0.277
Clock tree (final)                         -0.188     +0.161     +0.053
Global route (after antenna repair)        -0.585     +0.147     +0.054
Detailed route, extracted                  -1.129     +0.157     -0.004
ECO round 1 result, extracted              +0.082     +0.159     +0.021
ECO round 2 result, extracted              +0.140     +0.155     +0.062
ECO round 3 result, extracted              +0.264     +0.155     +0.062
ECO round 4 result, extracted              +0.214     +0.155     +0.062
Final (from round 3, electrical rounds)    +0.261     +0.155     +0.062
=========================================  =========  =========  =========

Global route had no overflow, and detailed route ended with 0 violations in
836 s. No top ECO round faulted. The rounds routed only the nets that they
changed (703, 175, 82 and 65 nets in 524, 331, 233 and 258 s). The first
electrical round upsized 7 drivers and routed 24 nets, and the second
passed the database on unchanged.

::

    SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... die_area_um2=5.419e+06 ... power_mw=59.349 period_ns=7.407 setup_slack_ns=0.47525 hold_slack_ns=0.069413
    level checks mistassini_dbf: failed: clock_report:mistassini_dbf

The results are summarized in the following table.

==================================  ==============================================
Check                               Result
==================================  ==============================================
Sign-off                            PASS, 30 checks (setup +0.475 ns, hold
                                    +0.069 ns), lock and levels included
DRC, LVS                            pass (590 rules, without the kit's extra
                                    rules as the configuration gives)
Antenna                             0 nets, with the partition's antenna data
Static IR, sign-off                 VDD 0.056%, VSS 0.056%, limit 0.8%
Static IR, own script (0.2)         VDD 0.101%, VSS 0.304%, limit 0.8%
Clock report                        partition pins 0.070 ns apart (at most
                                    0.05), missed; pin insertion 1.354 ns (at
                                    most 1.5); 0 of 1,127 sinks outside 2.619
                                    +- 0.15 ns
Targets                             596 checked, 0 missed
Scan shift, reset simulation        pass (11 chains)
Mutants                             28 of 30, control 20 of 20
Coverage                            lines 99.5%, branches 98.0%
==================================  ==============================================

4. Partition clock pins
=======================

The top's tree reaches the four partition clock pins through a trunk that
splits into a west and an east branch, each with a tap per partition. On
the clock-tree stage's placement estimates the pins are 0.002 ns apart, and
on the detailed route's extraction they are 0.069 ns apart. The ECO rounds
do not change the figure (0.070 ns on the final database). Run 20 gave
0.033 ns with the same tree recipe.

::

    6_cts.odb, placement estimate    partition clock pins  4  1.311  1.313  spread 0.002
    7_route.odb, extracted           partition clock pins  4  1.326  1.395  spread 0.069
    8_final.odb, extracted           partition clock pins  4  1.325  1.395  spread 0.070

The late pin is ``u_partition2/clk``. On the routed database the east
branch's nets are longer than the west branch's, by 177 um before the
branch buffer and by 267 um after it, and the two stages after the split
are 0.035 and 0.026 ns slower on the east side. The table below gives the
routed length of each trunk net after the split.

=============================  ===============  ===============
Trunk net                      West (um)        East (um)
=============================  ===============  ===============
Branch buffer input            351.4            528.2
Branch to the two taps         768.5            1,035.8
Tap to partition pin           44.0 and 47.2    43.6 and 37.6
=============================  ===============  ===============

The tree is balanced on estimates that do not see the routed detour, so
the balance of the partition pins rests on how the router lays the long
trunk nets. The detour comes from the global route, and three steps tried
on copies of the routed top are in runs/r22. None was taken into the flow.
Sign-off's clock and slack checks and flat timing pass with this spread.

5. Flat timing and correlation
==============================

Flat timing (``scripts/flat_timing.tcl``, the kit's Liberty, each partition
copy by its path with its own SPEF) passes at both corners.

::

    corner           check  worst (ns)   TNS (ns)  worst boundary paths (slack in ns)
    slow_1p08V_125C  setup       0.043      0.000  top to partition        0.736
                                                   partition to top        0.728
                                                   partition to port       0.885
    fast_1p32V_m40C  hold        0.056      0.000  top to partition        0.196
                                                   partition to top        0.464
                                                   partition to port       0.350

The set-up's correlation on the final partition gives run 21's figures,
1 of 200 paths outside 5% (worst ratio 0.9468), with no stage margin
optimistic against the final extraction (+0.043 ns). The 15 pins without
a global route that the run reports are those traced in runs/r11, section
4.8.

6. Hand-off and release runs
============================

``make handoff THREADS=4`` then ran in the same folder and rebuilt no
stage. It wrote 36 files and their ``SHA256SUMS`` into ``build/handoff``:
GDS, abstract, netlists with and without supply pins, SDC per mode and SPEF
per corner for both levels, and Liberty models at slow, typical and fast in
``func`` for both levels and in ``shift`` for the top, each with an early
copy for min analysis.

``signoff run --release`` ran at each level on the same build, each with
its own ``--out`` and 5 cores, the two side by side. The top's run read
the partition's report of the ``make signoff`` run for its ``levels``
check.

::

    SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs also passed ``record`` against the figures that the
``make signoff`` run wrote with ``--record``, and both left out the kit's
extra DRC rules, as a release of over 10,000 cells does. The open items of
``signoff/pending`` are the project's own, which the command does not
judge. The release is commit 3debb81, tagged ``v1.0``.

The model check (``scripts/model_check.tcl``) on the hand-off models of
this build found no fault at either level or corner (runs/r18, section 6).

::

    element_partition slow_1p08V_125C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    element_partition fast_1p32V_m40C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    mistassini_dbf slow_1p08V_125C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    mistassini_dbf fast_1p32V_m40C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns

7. Not run or open
==================

* The top's partition clock pins miss their spread target (0.070 ns against
  0.05, section 4).
* The set-up's correlation misses by one path (runs/r11).
* The ECO fix for stale access points (runs/r20) came after this build and
  is not in it.
* The block's GDS has the standard-cell fill but no metal density fill, and
  sign-off did not check density.
