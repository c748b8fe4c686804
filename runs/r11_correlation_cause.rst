.. ===========================================================================
.. r11_correlation_cause.rst : set-up correlation, its cause and three attempts
.. ===========================================================================

========================================================
Set-up correlation: cause of the miss and three attempts
========================================================

1. Starting point
=================

The set-up correlation on run 16's final partition had 20 of 200 paths
outside 5% (ratios 0.753 to 1.022, median 0.991), all on the configuration
bus: 16 ``cfg_rdata`` output paths, three register read-back paths and one
clock-gate enable. In every one of them the layer RC gave the shorter
delay. The specification's earlier explanation was that the global routes
of long bus nets near the south pin window are shorter than their detailed
routes.

2. Trace on run 16
==================

Each of the 20 paths was timed twice on run 16's final database, once with
the flow's slow-corner SPEF and once with the set-up's layer RC on the
stored global routes, as the correlation script does. For every net on them
(111 nets) the wire capacitance of both, the guide length per layer and the
routed length per layer were compared, and the routed wires and guides of
the largest contributors were followed through the layout.

The global route is not shorter, and it takes the same layers and the same
detours. The table below gives the totals over the 111 nets.

==========================================  ===========  ========
Figure (111 nets of the 20 paths)           Global       Routed
==========================================  ===========  ========
Length (um)                                 16,531       14,445
Nets at least as long as routed             103          ``-``
Share of length on Metal2 / 3 / 4 / 5 (%)   13/25/48/15  12/22/50/15
Wire capacitance with the layer RC (pF)     2.500        2.178
==========================================  ===========  ========

The read-back nets show where the bus goes. ``_18167_`` leaves the
configuration registers at (437, 375) um, runs down Metal4 to y = 335, west
on Metal5 to x = 290, down a Metal4 column to y = 20 and back east on Metal3
and Metal5 along the south edge to its multiplexer at (433, 8). Its guides
take exactly this path (698 um against 667 um routed). The multiplexer
outputs then run 150 to 190 um west on Metal5, side by side along the first
rows, to the output buffers under the ``cfg_rdata`` pins at x = 276 to 306,
and the buffered ``cfg_addr`` inputs climb about 500 um in a Metal4 column
above their pins.

The gap is in the capacitance per length. The estimate's wire capacitance
on the 111 nets is 2.137 pF and the extraction's 2.912 pF, 1.34 times the
layer RC on the routed lengths, where the median over all 4,406 routed nets
of 50 um or more is 1.21 (the slow corner's factor of 1.12 included). The
long bus nets sit at 1.5 to 2.1, and most of their capacitance is coupling
to the next wire of the same bus.

==============================  ======  ======  =========  ========  ========
Net (run 16, final)             Global  Routed  Extracted  Estimate  Coupling
                                (um)    (um)    (pF)       (pF)      share
==============================  ======  ======  =========  ========  ========
``u_config.cfg_rdata[29]``      166     166     0.046      0.022     80%
``u_config.cfg_rdata[22]``      194     172     0.046      0.024     74%
``u_config.read_done[0]``       446     396     0.085      0.063     47%
``_18176_``                     691     650     0.148      0.102     55%
``_11316_``                     418     396     0.080      0.060     44%
``net12162`` (``cfg_addr[0]``)  583     548     0.105      0.086     47%
==============================  ======  ======  =========  ========  ========

``u_config.cfg_rdata[29]`` couples 0.016 pF to ``cfg_rdata[23]`` and
0.014 pF to ``cfg_rdata[30]``, its neighbours on Metal5. The bus leaves its
pin window and runs to the registers in bundles on adjacent tracks, so each
of its wires has a neighbour on both sides over most of its length, where
the layer RC assumes the partition's average occupancy. Weak drivers
(``sg13g2_o21ai_1`` multiplexers, ``sg13g2_buf_1`` port buffers) turn the
extra load into 0.1 to 0.25 ns a net.

The final database adds a second fault. The ECO rounds resized 31 cells
(for example ``sg13g2_a21oi_1`` to ``_2`` and ``sg13g2_buf_1`` to ``_2``)
and kept the guides of the route stage, so the estimate finds no route to
41 of their pins and leaves that part of the net out:

::

    [WARNING EST-0026] Missing route to pin _25537_/Y in net _18182_.

On the worst path (``cfg_rdata[22]``, 0.753) the 475 um net ``_18182_`` got
no wire at all in the estimate (0.108 pF extracted), which accounts for
0.56 ns of its 1.24 ns. The routed database before the ECO has no such
warning. Its own correlation (run 16's ``7_route.odb`` against its
``eco_1_extract`` SPEF) gives 42 of 200 outside (0.832 to 1.021, median
0.980), all on the configuration bus apart from three predistorter paths,
and there the estimate's wire capacitance on the failing paths' nets is
within 5% of the layer RC on the routed lengths.

A fourth fit of the layer RC was not tried, because the ratio of extracted
to layer-RC capacitance spreads from 1.1 to 2.1 between nets of the same
layer.

3. Attempts
===========

The attempts were judged on run 20, the partition built from commit
49d7946 in ``/var/cache/mdbf-close``. Its electrical rounds ran after that
checkout had moved to commit b299970, whose pick step took the third ECO
round's database as the final one. Run 20's databases were copied into
``/var/cache/mdbf-corr-base`` before any tool read them. A trial that
changes global route or later started from run 20's ``6_cts.odb``, so that
it differs from run 20 in its own change alone. Every trial ran the stage
scripts with the Makefile's commands at 3 threads (repeaters at 2), and its
routed database was extracted by ``flow/extract.tcl`` as the first ECO
round does. ``scripts/correlate_setup.tcl`` then compared the routed
database against that slow-corner SPEF. Each change is a level setting that
was off by default when it was tried, and each trial turned its own setting
on in an uncommitted edit of ``flow/element_partition.tcl``. The trials ran
at the commits that the changes had before they were rebased onto later
commits of main, which changed the ECO rounds, the hand-off models and
documents alone. The spacing and the region ran at 6ac333c (now dd1a8f0),
and the repeaters at 940ddca (now 1d669f6).

3.1 Bus spacing
---------------

``spaced_bus_ports`` names the ports whose logic cone is spaced, and
``spaced_bus_length`` the smallest half-perimeter of a spaced net. Before
the global route, every net in the cone of the ``cfg_*`` ports with pins
spread over 100 um or more takes a non-default rule of twice the minimum
spacing on Metal2 to Metal5. The rule keeps the adjacent tracks on either
side of these wires free, where the trace found a wire of the same bus. On
run 20 the rule went to 269 nets. The trial ran in
``/var/cache/mdbf-corr-a1``.

3.2 Global routes after the ECO
-------------------------------

The trace put the missing routes down to guides that the ECO rounds keep
from the route stage. On run 20 this was checked before anything was
changed. Run 20's ``7_route.odb`` has no pin without a route, its first
ECO round leaves 12 and the final database 14. The ten that were looked at
are on cells that the rounds resized and legalization then moved
(``sg13g2_buf_1`` to ``_2``, ``sg13g2_a21oi_1`` to ``_2``), and their nets
keep the route stage's guides. A new global route of the same nets does
not reach those pins either. The steps tried on run 20's ``7_eco.odb``,
with one thread, are listed in section 4.2.

An incremental global route of one resized and moved cell on run 20's
``7_route.odb`` did update that net's guides, also after a first incremental
round over the diode nets as the partition's ``diodes`` way does it, and an
antenna repair afterwards left them alone. The guides are therefore not the
cause. The global router's own pin table (``write_pin_locations``) puts
``place10391/X`` in the gcell whose centre is at x = 435.6 um, while the
stored route of its net reaches only the gcell to the east of it. The pin's
shape ends 0.2 um before that gcell's edge. No change was committed for this
attempt, because none of the steps above gives the final database a route to
every pin. Routing only the changed nets in the ECO rounds (``eco_route
changed``, as at the top) uses the same incremental route and was not run,
since four ECO rounds at 3 threads would not have finished in the time.

3.3 Bus region
--------------

``bus_region`` holds part of a block to a box during global placement. The
trial put every configuration register except the active copies (378
cells, 24,000 um2) into a box of 200 x 268 um above the configuration pins
(x 180 to 380 um, y 12 to 280 um), so that the address and write-data
inputs and the read-back reach their registers in a few tens of um. Global
placement takes a region only as the group of a power domain, so the
region gets a domain of its own. The trial ran in
``/var/cache/mdbf-corr-a3`` from run 20's ``4_pdn.odb`` and stopped at
global route with 9,302 overflows. The attempt is not sound on this
partition, and section 3.4 replaces it.

3.4 Bus repeaters
-----------------

``repeated_bus_ports`` and ``repeated_bus_length`` select nets in the same
way as the spacing. After the global route, each net in the cone of the
``cfg_*`` ports with pins spread over 150 um or more gets an
``sg13g2_buf_4`` halfway between its driver and the centre of its loads,
and the repeaters are legalized and routed incrementally. The trace found
the extra coupling on long nets driven by ``sg13g2_a21oi_1`` and
``sg13g2_o21ai_1`` cells. A repeater halves the wire behind the weak
driver and drives the other half with a buffer of four times the
strength, so the coupling that the layer RC leaves out costs less delay.
The trial placed 170 repeaters. It ran in ``/var/cache/mdbf-corr-a3r``,
where ``insert_buffer`` first faulted (signal 8) in its legalization until
the legalizer had run once in the session.

4. Results
==========

4.1 Run 20
----------

Run 20 is the reference for every attempt. Its route-stage figures come
from ``7_route.odb`` against the first ECO round's slow-corner SPEF
(``eco/spef_1``), and its final figures from ``8_final.odb`` against the
final stage's slow SPEF, as listed below. Setup WNS is at slow, extracted
and from the layer RC over the stored global routes, as the correlation
prints it.

====================================  ==============================  ==============================
Figure (run 20)       Route stage                     Final
====================================  ==============================  ==============================
Paths outside 5% of 200               19                              15
Of these on the configuration bus     17                              11
Ratio range                           0.825 to 1.054                  0.838 to 1.056
Median ratio                          0.987                           0.998
Worst ratio                           0.825, ``cfg_rdata[25]``        0.838, ``cfg_rdata[25]``
Worst path (slack, ratio)             ``cfg_rdata[26]``,              ``horner_y_q[9]``,
                                      -0.250 ns, 0.917                +0.054 ns, 0.994
Setup WNS extracted, layer RC         -0.250, -0.223 ns               +0.054, -0.117 ns
Pins without a route (EST-0026)       0                               14
====================================  ==============================  ==============================

The paths outside 5% that are not on the configuration bus are the
predistorter's ``g_hold[*].z_word[35]`` registers, where the layer RC reads
5.4 to 5.6% long. On the configuration bus the layer RC reads short, as in
run 16, on ``cfg_rdata`` outputs, on ``cfg_addr`` paths into
``register_rdata`` and on one clock-gate enable. The worst of them,
``cfg_rdata[25]``, runs from ``read_done[0]`` through an ``sg13g2_a21oi_1``
at (436, 372) um, whose output net ``_18176_`` runs down to an
``sg13g2_o21ai_1`` at (435, 17) um, and on 157 um west to the buffers under
its pin.

4.2 Global routes after the ECO
-------------------------------

No step of section 3.2 gave the final database a route to every pin, so
the attempt has no final database of its own, and run 20's final figures
above stand for it. Its effect on the paths is smaller than in run 16.
The 14 include ``register_rdata[24]`` and ``[26]`` and the
``sg13g2_a21oi`` output ``_18178_`` of the read-back, and the final figures
hold fewer paths outside 5% than the route stage, which has no pin without
a route. The table below gives the count of pins without a route before
and after each step.

==========================================================  ========  ========
Step on run 20's ``7_eco.odb``                              Before    After
==========================================================  ========  ========
Full global route, wires kept                               14        14
Pin access, then a full global route                        14        14
Incremental route of the 14 nets, wires detached            14        30
Same, guides of the 14 nets cleared first                   14        30
==========================================================  ========  ========

4.3 Bus region
--------------

The region trial stopped at global route, so it has no correlation. The
cost showed at every stage it reached, as listed below against run 20.

====================================  ============  ============
Figure                                Run 20        Bus region
====================================  ============  ============
Placed setup WNS (ns)                 +0.181        +0.035
Cells after placement                 25,193        27,109
Clock-tree skew pad buffers           63            649
Setup WNS after the tree (ns)         +0.079        -0.485
Global-route wirelength (um)          1,652,565     2,288,700
Global-route overflow                 0             9,302
====================================  ============  ============

The worst paths after the tree run from ``cfg_addr`` to the configuration
clock gates, which now sit near the clock pin. Their clock arrives at 0.98
ns, where the input delay counts from 1.76 ns, and the gating checks fail
by up to 0.474 ns. The global route's wire grew by 38%.

4.4 Bus spacing
---------------

The spacing trial went through the whole route stage, antenna round
included (18 antenna nets). Its figures are listed below against run 20's
route stage. Hold comes from the same extraction at slow and fast, in the
flow's own mode.

====================================  ==============================  ==============================
Figure                                Run 20                          Bus spacing
====================================  ==============================  ==============================
Paths outside 5% of 200               19                              0
Ratio range                           0.825 to 1.054                  0.959 to 1.035
Median ratio                          0.987                           0.995
Worst ratio                           0.825, ``cfg_rdata[25]``        0.959, ``gain1_carry_i[14]``
Worst path (slack, ratio)             ``cfg_rdata[26]``,              ``horner_y_q[8]``,
                                      -0.250 ns, 0.917                -0.246 ns, 0.987
Setup WNS extracted, layer RC         -0.250, -0.223 ns               -0.246, -0.274 ns
Setup TNS extracted (ns)              -3.607                          -1.434
Hold extracted, slow and fast (ns)    +0.071, +0.003                  +0.109, -0.042
Setup WNS at global route (ns)        -0.223                          -0.274
Global-route wirelength (um)          1,652,565                       1,736,460
Router iterations to 0 violations     0 to 6, 8 threads               0 to 16, 3 threads
Route stage run time                  860 s, 8 threads                9,876 s, 3 threads
====================================  ==============================  ==============================

The 28 configuration-bus paths among the 200 now lie between 0.965 and
1.016. The worst ratios left are predistorter gain paths at 0.959 to 0.964,
where the layer RC reads short by a little under the tolerance. The
database before the antenna round (``7_route_first.odb``) gave the same
ratios and -0.240 ns of setup. Setup at the route stage, extracted, is
0.004 ns better than run 20's and its TNS less than half, while the
estimate at global route reads 0.051 ns worse, because the spaced nets take
longer global routes (wirelength +5.1%). Hold at fast fails by 0.042 ns at
the route stage, where run 20 passes by 0.003 ns. The ECO rounds repair
hold, which was not run here. The largest cost is the detailed route. Its
first three iterations took about 15 minutes each, at 2.5 to 3 times the
processor time of run 20's, 12 or 13 violations stayed through iterations
8 to 11, and the 12th iteration, on stubborn tiles, ran for 23.5 minutes.

4.5 Bus repeaters
-----------------

The repeater trial went through the whole route stage, antenna round
included. Its figures are listed below against run 20's route stage.

====================================  ==============================  ==============================
Figure                                Run 20                          Bus repeaters
====================================  ==============================  ==============================
Paths outside 5% of 200               19                              0
Ratio range                           0.825 to 1.054                  0.954 to 1.025
Median ratio                          0.987                           0.989
Worst ratio                           0.825, ``cfg_rdata[25]``        0.954, ``register_rdata[26]``
Worst path (slack, ratio)             ``cfg_rdata[26]``,              ``register_rdata[26]``,
                                      -0.250 ns, 0.917                -0.259 ns, 0.954
Setup WNS extracted, layer RC         -0.250, -0.223 ns               -0.259, -0.235 ns
Setup TNS extracted (ns)              -3.607                          -3.175
Hold extracted, slow and fast (ns)    +0.071, +0.003                  +0.202, +0.025
Setup WNS at global route (ns)        -0.223                          -0.235
Cells after global route              26,205                          26,373
Route stage run time                  860 s, 8 threads                4,150 s, 2 threads
====================================  ==============================  ==============================

The 35 configuration-bus paths among the 200 lie between 0.954 and 0.977,
so the bus still reads short, by less than the tolerance. The worst path
now is the path into ``register_rdata[26]``, at 0.954, which
leaves 0.4% of the tolerance. Setup at the route stage, extracted, is
0.009 ns worse than run 20's, with a smaller TNS, and hold passes at both
corners.

4.6 Summary
-----------

Both the spacing and the repeaters meet the path bar on the routed
partition, and neither was carried through the ECO rounds to a final
database. The spacing leaves the wider margin (worst 0.959 against 0.954,
with the bus itself at 0.965 or better) and improves setup slightly, but it
leaves a hold failure of 0.042 ns at fast for the ECO rounds and makes the
route stage several times slower (9,876 s at 3 threads against 860 s at
8). The repeaters cost 0.009 ns of setup WNS and leave the bus close to
the tolerance. Every default stays as it was, because no attempt has shown
its timing on a final database. The stage margins were not judged on these
routed databases, because the margin check belongs to the final database.

4.7 Repeaters in the flow (run 21)
-----------------------------------

The repeaters went into the flow at commit c85b8da (``repeated_bus_ports``
set to ``cfg_*``), because they keep hold and the route stage's run time,
and run 21 built the partition with them from a clean clone by ``make
signoff THREADS=8``. Global route placed the same 170 repeaters. The first
ECO round stopped in its setup repair, and its repeat with sizing and pin
swaps alone finished (runs/r19, section 6).

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 234 GRT-0703

The electrical rounds started from the third round, at +0.043 ns on its
extraction, which the final stage kept. The correlation on that database
misses by one path.

::

    paths            200
    worst ratio      0.9468
    outside 5%      1

=================================  ==================  ==================
Figure (final database)            Run 20              Run 21, repeaters
=================================  ==================  ==================
Paths outside 5% of 200            15                  1
Ratio range                        0.838 to 1.056      0.947 to 1.027
Worst path                         ``cfg_rdata[25]``   ``register_rdata[0]``
Setup WNS extracted (ns)           +0.054              +0.043
Stage margins                      none optimistic     none optimistic
=================================  ==================  ==================

The one path left is a configuration-register read-back at 0.947, with
0.191 ns of slack, and the next four (0.951 to 0.956) are read-backs and
weight clock-gate enables, so the bus still reads short by up to the
tolerance. The correlation run warned of 15 pins without a global route
(EST-0026), and whether one of them lies on that path was not traced.

4.8 Pins without a global route (run 21)
----------------------------------------

The 15 pins that run 21's final partition reports without a global route
(EST-0026) were traced on copies of its databases, read-only and at one or
two threads. Every one belongs to one of 12 buffers that ECO round 1 (10
cells) or round 2 (two cells) resized, most of them also moved by
legalization. The round's incremental global route finds a changed pin at
the access point that the detailed router stored for the cell's old master,
so the new guides end in the gcell next to the pin. The round's detailed
router then stores access points for the new master, and every later
session looks for the pin in a gcell that the route does not reach. The
estimate leaves such a pin out of its net, and where the pin is the driver
(10 of the 15) the driver sees no wire at all.

A replay on ``7_route.odb`` that gave the 12 cells their final master and
place inside ``global_route -start_incremental`` and ``-end_incremental``
made the same guides as the final database. With the cells' stored access
points cleared first (``clearPrefAccessPoints``), every guide reached its
pin. A new full global route of ``8_final.odb``, after its saved guides
were cleared, left no pin without a route. This corrects section 3.2,
whose new global routes kept the saved guides and the stored access points.

The short path passes through two of these nets. Its stages on them are
compared below (ns).

==================================================  =========  ============  =========
Stage                                               Extracted  Saved guides  New route
==================================================  =========  ============  =========
``_23686_`` A to X, drives ``net12942``             0.204      0.181         0.196
``net12942`` wire, load pin lost                    0.008      0.000         0.005
``bus_repeater_3512946`` A to X                     0.163      0.141         0.166
``bus_repeater_9513006`` A to X, driver pin lost    0.200      0.135         0.191
``net757`` wire                                     0.014      0.000         0.015
``_24402_`` B1 to Y                                 0.097      0.063         0.094
Sum                                                 0.686      0.520         0.667
Path ratio                                                     0.9468        0.9759
==================================================  =========  ============  =========

``net757`` reads 0 fF of wire on the saved guides against 107.4 fF
extracted and 96.9 fF on a new route. The two nets account for about
0.15 ns of the path's 0.417 ns shortfall. The next two worst paths
(``register_rdata[9]`` at 0.951 and the pair 5 weight clock-gate enable at
0.951) also pass through pins without a route. A new route alone does not
meet the bar either. It leaves ``register_rdata[11]`` at 0.9447 (0.9723 on
the saved guides), so 1 of 200 paths stays outside, with ratios from 0.945
to 1.029. That route used ``-allow_congestion`` without the flow's
congestion iterations, and its overflow was not checked.

The fix is to clear the stored access points of every cell that a round
adds, resizes or moves before its incremental route ends. It changes
``flow/eco.tcl`` and so every ECO round, and was not in the flow for runs 21
and 22. Its trial on run 21's partition is runs/r20. It does not prevent the
GRT-0703 fault of the first round, which has another cause.

5. Open
=======

* With the repeaters the final partition misses the bar by one path of 200
  (0.947 against 0.95). The spacing, which left the wider margin at the
  route stage, was not carried to a final database, and the two were not
  tried together.
* The detailed route with spacing took 17 iterations and 2 h 12 min at 3
  threads to its first database, against 7 iterations and 10 minutes at 8
  threads without it. Its time at 8 threads was not measured.
* The pins without a global route on the final database come from stale
  access points in the ECO rounds' incremental routes (section 4.8). With
  the fix (run 23, runs/r20) no pin lacks a route, and one path of 200 is
  still outside, a read-data output at 0.918 that was not traced.
* With every pin routed, one path of 200 still reads short by more than 5%
  (``register_rdata[11]`` at 0.945), so the configuration bus's layer RC
  error remains after the topology error is removed.
* The placement region for the configuration registers (``bus_region``)
  is not usable on this partition. A region for a smaller part of the
  read-back logic, or one that leaves the clock gates free, was not tried.
* Run 20's final database has 4 predistorter paths outside 5%, where the
  layer RC reads long (``z_word[35]``, 1.056). With spacing they read
  1.011 at the route stage, and the change was not traced.
