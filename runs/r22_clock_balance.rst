.. ===========================================================================
.. r22_clock_balance.rst : partition clock pin spread on run 22's routed top
.. ===========================================================================

=================================================
Run 22: partition clock pin spread on the route
=================================================

1. Trunk
========

The top's partition trunk leaves the ``clk`` pin buffer through
``clkbuf_trunk_10097`` to ``10099`` and splits there. The west branch runs
``10100`` and ``10101`` to the taps ``10102`` and ``10103`` (``u_partition0``
and ``u_partition1``), and the east branch ``10104`` and ``10105`` to the taps
``10106`` and ``10107`` (``u_partition2`` and ``u_partition3``). Every stage is
a ``sg13g2_buf_16`` in the strip's top row. Run 22's pins are 0.002 ns apart
on the clock-tree stage's estimates and 0.069 ns apart on the detailed
route's extraction, with ``u_partition2/clk`` late.

All figures below are from copies of run 22's ``6_cts.odb``, ``7_grt.odb``,
``7_route.odb`` and its first ECO extraction, with the release's partition
views, in ``/var/cache/mdbf-clkbal``. Arrivals are late and rising, at slow
unless marked.

2. Cause
========

The asymmetry is not in the estimate. On ``6_cts.odb`` the two branches are
mirror images (349.3 um before each branch buffer, 704.2 um after it), the
placement estimate gives every branch net the same R and C on both sides,
and no cell balances one branch against the other. The balance buffers of
the clock-tree stage lie on the register side of the port buffer, ahead of
the split.

The asymmetry first appears at the global route. On ``7_grt.odb``'s own
global-route estimate the pins are already 0.061 ns apart (1.177 to 1.238
ns). The west branch's input net keeps to Metal3 in the trunk's gcell row,
and its taps net runs on Metal3 and Metal5 with 72 um of Metal4 guides. The
east nets leave the row through 209 and 331 um of Metal4 guides and run on
Metal5 about 90 and 140 um further south, and the detailed route follows
the guides. The table below compares the nets after the split (estimate
from ``6_cts.odb``, route and extraction from ``7_route.odb``).

============================  ==========  ==============  ======================  ===========  ==========
Net                           Estimate    Estimate C      Route (um by layer)     Extracted    Extracted
                              (um)        (pF) / R (ohm)                          C (pF)       R (ohm)
============================  ==========  ==============  ======================  ===========  ==========
``10100_net`` (west input)    349.3       0.051 / 900     351: M3 345             0.078        235
``10104_net`` (east input)    349.3       0.051 / 900     528: M5 298, M4 167     0.127        433
``10101_net`` (west taps)     704.2       0.102 / 1,800   769: M3 376, M5 332     0.208        579
``10105_net`` (east taps)     704.2       0.102 / 1,800   1,036: M5 371, M3 362,  0.213        737
                                                          M4 284
============================  ==========  ==============  ======================  ===========  ==========

The east nets differ more in resistance than in capacitance. After the
branch buffer the two sides differ by 3 % in C and by 27 % in R. The
extraction splits the west input net into three resistors (152 ohm of
Metal3 and 41 and 42 ohm at the pin stacks) and the east one into ten,
seven of them 37 to 47 ohm, most likely at its layer changes, which no
estimate before the detailed route counts. The two stages after the split
come out 0.024 and 0.035 ns slower in the east (0.021 ns to ``10107``). The
reason for the global router's detour was not looked into, and no
congestion map of the trunk's row was read.

3. Trials
=========

Three scripted steps were run on copies of ``7_route.odb``. Each ended with
the flow's extraction and ``scripts/clock_report.tcl`` at slow and fast.

* Early taps made smaller. Each tap off the late pin's branch net was tried
  at every clock buffer size on the routed wires, 16 sets in the timer, and
  the smallest spread taken (``10102`` to ``sg13g2_buf_2`` and ``10103`` to
  ``sg13g2_buf_4``). The changed nets were routed again over the others'
  guides and wires, with the resized cells' access points cleared. Three
  nets were routed again, with no router violation, and the antenna count
  was unchanged at 3.
* The two detoured east nets routed again by an incremental global route
  with the clock layers from Metal4 up. The router drew the same guides, and
  the nets came out 533 and 1,036 um long.
* The same two nets with guides drawn by the script, straight along their
  gcell row, once on Metal5 and once on Metal3. The routes came out 387 and
  771 um on Metal5 and 395 and 785 um on Metal3, with no router violation.

A first run of the resize step reused the variable holding the nets' old
pins and detail-routed every net again. Its database was set aside.

4. Results
==========

The table below gives the clock report's figures and the timer's WNS on
each database's own extraction. Setup and hold are in the func mode with
the three corners' SPEF read in one session, as the step's summary prints
them. The ECO round's summary reads -1.129 ns of setup WNS on the same
routed database.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Routed      Taps        Metal5      Metal3
                                                   resized     guides      guides
=====================================  ==========  ==========  ==========  ==========
``u_partition0/clk``, slow (ns)        1.328       1.385       1.328       1.328
``u_partition1/clk``, slow (ns)        1.326       1.374       1.326       1.326
``u_partition2/clk``, slow (ns)        1.395       1.395       1.402       1.428
``u_partition3/clk``, slow (ns)        1.371       1.371       1.384       1.402
Pin spread, slow (ns)                  0.069       0.025       0.076       0.102
Pin spread, fast (ns)                  0.050       0.022       0.075       0.094
Pin insertion, slow mean (ns)          1.355       1.381       1.360       1.371
Sinks outside the window, slow         0           46          0           7
Setup WNS / TNS, slow (ns)             -1.148      -1.148      -1.155      -1.181
                                       / -14.424   / -14.424   / -14.421   / -14.473
Hold WNS, slow / fast (ns)             0.157       0.157       0.157       0.157
                                       / -0.004    / -0.004    / -0.004    / -0.004
Hold into the partitions, slow / fast  0.862       0.806       0.862       0.858
(ns)                                   / 0.234     / 0.230     / 0.210     / 0.190
=====================================  ==========  ==========  ==========  ==========

Routing the east nets straight made them slower, not faster. The
extraction puts 733 ohm on the straight Metal5 input net and 818 ohm, in 20
resistors, on the Metal3 one, against 433 ohm on the detour. A new route of
the late branch's own nets, straight on one layer, did not make it faster.

The resized taps meet the spread at both corners, with no loss of setup or
hold WNS, but they move the partition pins' mean 0.026 ns later, and the
window target then misses at slow. The clock report of that database reads:

::

    MISS 46 of 1127 clk sinks outside 2.646 +- 0.150 ns (earliest u_capture.tap_word[40]$_DFF_PN0_/CLK 2.483, latest u_cfg_master.ring_pending$_DFF_PN0_/CLK 2.623)

On the routed extraction the top's registers at the partitions sit 0.086
ns before the reference on average, and the earliest top sink lies 0.013 ns
inside the window's lower edge (0.019 ns on run 22's final database). Delay
added at the early pins alone therefore costs the window target. The smaller
taps also raise the slew at ``u_partition0/clk`` from 0.036 to 0.103 ns,
which the partition view's scalar insertion delay does not follow.

5. Not run
==========

No step was committed to the flow, and no build ran with any of them. The
ECO rounds, sign-off and flat timing were not run on any trial database.
Two ways remain untried: the resized taps together with one more balance
stage on the register side of the port buffer, which would move the
registers with the pins, and routing the trunk nets of both branches at the
global route on layers of their own, before the signal nets, which needs a
new build from the global route.
