.. ===========================================================================
.. r20_eco_access_points.rst : ECO guides and stale pin access points
.. ===========================================================================

==========================================
ECO rounds and the router's access points
==========================================

1. Cause
========

Each ECO round of ``flow/eco.tcl`` repairs the routed database by resizing,
buffering and moving cells, routes the nets that it changed in an
incremental global route (``global_route -start_incremental`` and
``-end_incremental``) and then detail-routes them. The global router takes
a cell's pin position from the access point that the detailed router stored
on the pin. After a resize that point still belongs to the old master, so
the new guides end one gcell from the new pin. The round's detailed router
connects the pin all the same and stores points for the new master, and
from then on every estimate over the saved guides finds the pin outside its
net's route and leaves it out of the RC tree. Run 21's final partition had
15 such pins on 12 buffers that rounds 1 and 2 had resized, and on 10 of
the nets the driver saw no wire at all.

::

    [WARNING EST-0026] Missing route to pin bus_repeater_9513006/X in net net757.
    [WARNING EST-0026] Missing route to pin bus_repeater_3512946/A in net net12942.

Run 21's routed partition (``7_route.odb``) gives no EST-0026, so the
missing pins come from the rounds alone. Its round 1 leaves 12 and round 2
leaves 15.

2. Fix
======

The round now records every cell's place and orientation beside its master
before the repair. Just before the incremental route ends, the stored access
points of every new, resized or moved cell are cleared on each of its pins
(``dbITerm clearPrefAccessPoints``), and the global router then locates
those pins on the cell as it stands. The installed OpenROAD offers the call
on ``dbITerm`` only. ``dbMaster`` and ``dbMPin`` have ``clearPinAccess``,
which would clear the points of every instance of a master. The nets of
these cells are already marked for the incremental route, because their
signatures hold the cells' masters and places.

3. Trial
========

Round 1 of the partition was run on a copy of run 21's ``7_route.odb`` and
its round-1 extraction, and round 2 on the fixed round 1's result and its
own extraction. Both followed the Makefile's steps (extraction, then
``eco.tcl`` with ``ECO_ROUND``, and on a fault the repeat with
``ECO_SIZING_ONLY=1``) at 3 threads, each in a build folder of its own
under ``/var/cache/mdbf-ecoap/build`` (``r1_unfixed``, ``r1_fixed``,
``r2_fixed``). Run 21's own rounds, at 8 threads without the fix, stand for
the case before. The pins without a route were counted by loading a round's
database at the slow corner and running ``estimate_parasitics
-global_routing`` over its saved guides. That counting script is not part
of the repository.

The first try of round 1 stopped in its setup repair at 3 threads without
the fix as in run 21, after 158 s, and with the fix at the same place after
112 s.

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 234 GRT-0703

The table below compares round 1 as repeated with sizing and pin swaps
alone. Timing is the slow corner's setup and the slow and fast hold, in ns.

========================================  ====================  ====================
Figure                                    Run 21, before        This trial, fixed
========================================  ====================  ====================
Threads                                   8                     3
First try                                 GRT-0703              GRT-0703
Cells added, resized, moved               132, 64, 61           132, 64, 61
Nets rerouted                             522                   522
Estimate after repair, WNS and TNS        -0.024, -0.024        -0.024, -0.024
Estimate after repair, hold               +0.223, +0.056        +0.223, +0.056
Router violations, first iteration        1,548                 1,522
Router violations at the end              0                     0
Antenna repair rounds, antenna nets       2, 1                  1, 0
Run time of the repeat                    1,156 s               1,745 s
Result extracted, WNS and TNS             -0.126, -0.208        -0.112, -0.204
Result extracted, hold                    +0.225, +0.016        +0.228, +0.014
Result on layer RC, WNS and TNS           -0.208, -1.117        -0.238, -1.275
Pins without a route (EST-0026)           12                    0
========================================  ====================  ====================

The repair made the same changes in both. The estimate over the saved
guides now reads 0.030 ns worse on round 1's result, which fits the wires
of the lost drivers being counted again. The detailed routes differ as well,
and the two shares were not separated.

Round 2 ran in full on the fixed round 1's result without a fault. It is
compared with run 21's round 2 in the following table, whose input was
run 21's own round 1.

========================================  ====================  ====================
Figure                                    Run 21, before        This trial, fixed
========================================  ====================  ====================
Threads                                   8                     3
First try                                 finished              finished
Cells added, resized                      19, 16                27, 15
Nets rerouted                             112                   133
Estimate after repair, WNS and TNS        +0.035, 0.000         +0.042, 0.000
Estimate after repair, hold               +0.225, +0.055        +0.228, +0.059
Router violations, first iteration        742                   789
Router violations at the end              0                     0
Antenna repair rounds, antenna nets       1, 0                  1, 0
Run time                                  811 s                 1,552 s
Result extracted, WNS and TNS             -0.004, -0.004        -0.008, -0.008
Result extracted, hold                    +0.222, +0.040        +0.227, +0.036
Result on layer RC, WNS and TNS           -0.140, -0.654        -0.140, -0.602
Pins without a route (EST-0026)           15                    0
========================================  ====================  ====================

4. Round 1's fault
==================

The fix does not remove GRT-0703 from round 1, and the stored access points
do not cause it. The fault comes in the setup repair, before the round's own
incremental route ends, and the input database has no pin without a route.
Two further tries without the fix (``r1_diag``) cleared the stored access
points of every cell, once right after loading and once just before
``repair_timing``. Both stopped after the same four moves as before (three
size-ups and one buffer).

::

    [DEBUG RSZ-opt_moves] TOTAL 4 moves (acc 4 rej 0): up 3 up_match 0 down 0 buffer 1 clone 0 swap 0 vt_swap 0 unbuf 0
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The net on which the repair stopped was not found, because the resizer's
debug output names no pins. The Makefile's repeat with sizing and pin swaps
alone therefore stays.

5. Run 23: the partition's ECO rounds with the fix
==================================================

Run 23 took run 22's partition folder, whose stages up to the detailed
route are content-stamped, into a clone of commit cdb6531, which holds the
fix, and ran ``make views LEVEL=element_partition THREADS=8``. The stamps
kept every stage to the route, and the ECO rounds, the final stage and the
views ran again. Round 1 stopped on GRT-0703 again and was repeated with
sizing alone. Rounds 1 and 2 gave the trial's figures at 8 threads too.

::

    round, extracted (func)             setup WNS  setup TNS  hold slow  hold fast
    round 1                                -0.112     -0.204      0.228      0.014
    round 2                                -0.008     -0.008      0.227      0.036
    round 3                                 0.001      0.000      0.227      0.055
    round 4                                 0.022      0.000      0.227      0.054

    electrical rounds start from       round 4

The final partition reads +0.022 ns setup (run 22: +0.043 ns from round 3),
with hold +0.227 and +0.054 ns. The set-up correlation on it
(``scripts/correlate_setup.tcl``) printed no EST-0026 warning, and still
misses by one path.

::

    paths            200
    worst ratio      0.9180
    outside 5%      1

=====================================  =====================  =====================
Figure (final partition)               Run 22                 Run 23, fixed
=====================================  =====================  =====================
Pins without a route (EST-0026)        15                     0
Paths outside 5% of 200                1                      1
Ratio range                            0.947 to 1.027         0.918 to 1.026
Worst path                             ``register_rdata[0]``  ``cfg_rdata[20]``
``register_rdata[0]`` ratio            0.947                  0.961
Setup WNS extracted (ns)               +0.043                 +0.022
=====================================  =====================  =====================

The read-back paths now lie inside the bar, and the one path outside is a
read-data output (``cfg_rdata[20]``, 4.319 ns extracted against 3.965 ns
estimated, with 0.546 ns of slack), which run 22's 200 paths did not hold.
Sign-off, the top and the other checks were not run on run 23.

The path was traced afterwards on run 23's final database, timed both ways
as the correlation script times it (4.3187 ns extracted, 3.9647 ns on the
layer RC). Two nets carry three quarters of the difference. Each is a long
net driven by a drive-1 select gate and runs between neighbours on both
adjacent tracks. The table below lists them.

========================  ==================  ============  ============  ==========
Net                       Driver              C layer RC    C extracted   Share (ns)
                                              (fF)          (fF)
========================  ==================  ============  ============  ==========
``net13057``              ``_25544_``         24.2          38.1          0.19
                          (a21oi_1), 128 um
                          of Metal4
``net13031``              ``_25545_``         16.3          22.6          0.073
                          (o21ai_1), in the
                          south pin window
========================  ==================  ============  ============  ==========

``net13057`` carries 11.2 fF of coupling to each of its two neighbours, so
it extracts at 0.25 fF/um against the set-up's Metal4 average of 0.153. Its
routed length matches its guide within 16%, no pin of the path lacks a
route, and no ECO round resized or moved a cell of it. The launch clock adds
0.056 ns, as on every register path of the set, and the other stages 0.036
ns. The same 0.354 ns on a 7.6 ns register path would read 0.953. Raising
the layer C to the fitted values brings this path in and puts 152 others
outside (worst 1.103), so it is no fix. A repeater beside each weak driver,
or double spacing on the long read-bus nets, would act on the cause. Neither
was run.

The trace also found that the fit of layer RC in the correlation script
passes escaped net names to the timer, which finds none of them (over 1,000
STA-0361 warnings), so the fitted figures leave out every net with a bracket
in its name, the configuration and tap buses among them. The fit is printed
beside the bar and does not bear on the paths' ratios.

6. Not run
==========

* Rounds 3 and 4, the electrical rounds and the final stage were not run
  with the fix, and neither was the set-up correlation on a final database.
* The top's round 4 (RSZ-0074 in run 20) was not tried, so whether the fix
  bears on it is not known.
* ``flow/eco_electrical.tcl`` also swaps masters inside an incremental
  route and was left as it was. Run 21's electrical rounds changed nothing.
* The fixed rounds ran at 3 threads and run 21's at 8. The unfixed repeat
  of round 1 was not run again at 3 threads.
