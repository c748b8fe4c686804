.. ===========================================================================
.. r12_top_eco_incremental.rst : top ECO rounds on the changed nets alone
.. ===========================================================================

===============================================
Top ECO rounds that route only the changed nets
===============================================

1. Starting point
=================

Run 16's top routed every net again in each ECO round, from a full global
route, and so moved nets that the round had not changed. Its third round
lengthened two broadcast nets to u_partition3 from 0.169 to 0.430 pF. The
same happens in its first round, which took 2,505 s at 8 threads. Of the
11,261 nets whose pins that round left alone, 7,650 were detail-routed
again, 157 came out more than 50 um longer and 157 more than 50 um shorter.

::

    net5559        1012.4 um -> 1840.0 um    0.249 pF -> 0.474 pF
    tap_data[138]   648.5 um -> 1760.8 um    0.156 pF -> 0.376 pF

Run 14 had routed only the changed nets at the top and stalled, and the
record of run 15 put that down to the guides of about 1,600 partition-pin
diode nets, which each round first routed again globally. This trial found
on run 16's routed top that the same step also drops their wires. Before
its repair, such a round reconnects the pin of every antenna diode (1,612,
of which 1,584 were placed at the partition pins before global route and 28
by antenna repair), and the end of an incremental global route drops the
wires of every net that it routes.

::

    wires: 11792 with, 12 without         (after start_incremental)
    reconnected 1612 diode pins
    wires: 10250 with, 1554 without       (after end_incremental)

Each such round therefore detail-routed about 1,550 long strip nets besides
its own changes. The electrical rounds did the same. Run 18's first
electrical round changed 33 nets, and the database that it wrote has new
wires on 1,617 nets, 1,419 of them diode nets and 4 of those clock nets.

2. Change
=========

The level setting ``eco_route`` selects how an ECO round routes. The
partition keeps ``diodes``, the behaviour described above, and was not run
in this trial. The top now takes ``changed``. Its round repairs as before,
drops the wires of the nets whose pins, masters or places changed, routes
them in the incremental global route over the stored guides of the others,
and detail-routes the nets without wires. The router keeps every other wire,
and its search and repair reroutes only the neighbours that it needs. The
``scratch`` way of run 16 is kept as a third value. The electrical rounds
follow the same setting (commit 0f1bfa0). The partition-pin diodes are placed
before the top's global route, so the stored guides reach them. The repair
read those guides without stopping in both rounds.

The rounds were run by the Makefile's commands (extraction, then
``eco.tcl`` with ``ECO_ROUND``) at 4 threads on run 16's ``7_route.odb``,
with the partition views of run 16, in a build folder of their own. The
scripts were those of commit 3b24856, whose comments were reworded after the
runs. Every net's wire and pins were compared between databases by a hash of
its wire encoding, and its capacitance was taken from the total on its
``*D_NET`` line of the slow SPEF. That comparison script is not part of the
repository.

3. Round 1
==========

The table below compares the first round with run 16's on the same input.
Timing is the extraction of the round's result (setup at slow, hold at slow
and fast, in ns), and the pin counts are slew, load and fanout, as the next
round reads them.

========================================  ====================  ====================
Figure                                    Run 16 (scratch)      This trial (changed)
========================================  ====================  ====================
Threads                                   8                     4
Run time                                  2,505 s               791 s
Cells added, resized, moved               235, 92, 78           235, 92, 78
Nets without wires at the detailed route  all                   768
Router violations, first iteration        8,479                 3,047
Router violations at the end              0                     0
Antenna repair rounds, antenna nets       2, 0                  1, 0
Setup WNS, TNS                            +0.020, 0.000         -0.010, -0.010
Hold slow, fast                           +0.147, -0.002        +0.181, +0.004
Slew, load, fanout pins                   3, 3, 0               0, 2, 0
Nets with unchanged pins                  11,261                11,291
Of these, wires kept exactly              3,611                 11,099
Largest length changes among them         +1,139 um, -922 um    +8.4 um, -14.6 um
Changed and new nets, length              116,328 um            120,288 um
Changed and new nets, capacitance         25.48 pF              26.06 pF
========================================  ====================  ====================

The last two rows are taken over this trial's 748 changed and new nets,
which exist in both results. Routed around kept wires, they come out 3.4%
longer than from a full global route. The 768 nets without wires are the
746 that the round changed, 12 SRAM outputs that have no load, and 10 that
kept their pins but lost their wires in the incremental global route.

The router converged as the route stage does.

::

    [INFO DRT-0199]   Number of violations = 3047.
    [INFO DRT-0199]   Number of violations = 392.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO DRT-0199]   Number of violations = 279.     (antenna round)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The nets whose pins the round did not change fall into the groups below.

=============  ============  ===============  ===============
Kind           Wires kept    Rerouted by the  Length of the
                             router           rerouted ones
=============  ============  ===============  ===============
Clock          464           3                674 to 673 um
Diode          1,429         43               30,876 to 30,906 um
Other signal   9,206         146              43,038 to 43,103 um
=============  ============  ===============  ===============

The three clock nets are ``clknet_1_0_0_clk`` (240.0 to 242.5 um),
``delaynet_47_clk`` and ``delaynet_70_clk``. Nine further leaf clock nets
were routed again because the round upsized scan flops on them to
``sg13g2_sdfrbpq_2``, some of which legalization then moved. A kept wire
can still change its capacitance through a new neighbour. On 137 of the
11,087 kept nets it moved by more than 10 fF, and the largest rise was
``net6043`` (0.111 to 0.190 pF), which gained 0.105 pF of coupling to a
net that the round added beside it.

4. Round 2
==========

The second round read the first round's extraction, as run 16's did. Its
figures are below, in the units of section 3.

========================================  ====================  ====================
Figure                                    Run 16 (scratch)      This trial (changed)
========================================  ====================  ====================
Run time                                  1,447 s (8 threads)   982 s (4 threads)
Cells added, resized                      52, 36                43, 19
Nets changed by the round                 265                   202
Nets without wires at the detailed route  all                   236
Router violations, first iteration        7,918                 607
Router violations at the end              0                     0
Antenna repair rounds, antenna nets       2, 0                  1, 0
Setup WNS, TNS                            +0.014, 0.000         +0.053, 0.000
Hold slow, fast                           +0.168, +0.048        +0.181, +0.053
Slew, load, fanout pins                   6, 5, 0               0, 2, 0
Nets with unchanged pins, wires kept      3,886 of 11,799       11,833 of 11,880
========================================  ====================  ====================

Of the 47 nets that the router rerouted, one is a leaf clock net and 7 are
diode nets, and none changed its length by more than 13.5 um. In run 16's
second round ``tap_data[138]`` went back from 1,760.8 to 645.8 um.

5. Electrical round
===================

An electrical round with the new setting was tried on the second round's
database and extraction, since the third round did not finish (section 6).
It found 2 load pins over their limit, which ``repair_design`` left, and
gave 7 drivers the next size, for those pins and for nets within a tenth of
a limit.

::

    routed, extracted                           0          2          0
    stronger drivers                            0          0          0
    drivers upsized after repair       7
    nets rerouted                      22
    router violations                  0
    antenna nets                       0
    run time (s)                       588

It kept the wires of 12,050 of the 12,060 nets whose pins it did not change.
Run 18's first round took 1,017 s at 8 threads in its repeat at commit
ca414c5, whose first router iteration read 5,987 violations against 267
here. A database with no pin over a limit is still passed on as the same
file, which this trial did not exercise at the top.

6. Round 3
==========

The third round stopped in its setup repair with a segmentation fault,
71 s in, and did so again when repeated.

::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _05553_/Y
    ...
    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The fault does not depend on how the round routes. The same round with
``eco_route`` set to ``scratch``, which starts from a full global route, gave
the same 17 warnings and the same fault. With buffer removal skipped, the
repair stopped on the message that the diodes way was written against.

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_update_engine.nibble_product\[20\]$_DFF_PN0_/Q' and net
    'u_update_engine.nibble_product\[20\]' at grid (946800, 54000): found
    route to 1 pins, expected 3

The repair builds its buffer trees from the global routes, not from
placement, and the route that it built for that net reached one of its
three loads. The net's guides cover all four pins and are the same as in
the routed database, and its wire is one that the first round changed (a
pin swap from A to B at ``_05404_``). Run 16's second-round database, given
to the same script, passed its third repair (+0.364 ns, as in run 16).
``rsz::rebuffer_net`` on the six drivers named in the warnings gave no
message. Starting the incremental global route only after the repair was
also tried, and the session then faulted in
``grt::GlobalRouter::addDirtyNet``, called from the first pin swap. When
the seven nets named in the messages were routed again in an incremental
global route before the repair, it finished (+0.345 ns on estimates). That
also dropped their wires and put estimates in place of their extraction
(the round then started at +0.198 ns), so it does not show whether their
stored routes were the fault. The cause inside the repair was not found,
so the top's ECO stage does not finish on this build, and rounds 3 and 4
have no figures.

7. Not run
==========

The partition's ECO and electrical rounds were not run, since its setting
and so its commands are unchanged. Rounds 3 and 4 of the top did not
complete (section 6), so neither a final top nor a second electrical round
exists, and sign-off, flat timing and the project's own scripts were not run
on any database of this trial. The clock report was not run on the rerouted
leaf clock nets. Every figure comes from run 16's outline of 398 partition
rows, not the current one.
