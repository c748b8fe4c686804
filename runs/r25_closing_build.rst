.. ===========================================================================
.. r25_closing_build.rst : run 24, make signoff with the clock trim
.. ===========================================================================

==================================================
Run 24: make signoff with the partition clock trim
==================================================

1. Build
========

Run 24 is ``make signoff THREADS=8`` from a fresh clone of commit 5139c8c,
with an empty build folder (``/var/cache/mdbf-close24/build``). The commit
holds the ECO rounds' access-point fix (r20), the partition clock trim
(r23), the clock report at fast in the level checks and the hand-off fill
(r24). It ran in one pass with no restart and took 9,482 s (2 h 38 min).
The RTL and the technology set-up are unchanged from release v1.0.

The partition's first ECO round stopped with GRT-0703, as in run 23, and
was repeated with sizing and pin swaps alone. So was the top's fourth round,
after RSZ-0074. Both are the fallbacks that the Makefile provides, and both
levels then ran to the end. ``make signoff`` exited with 1 and printed the
following line.

::

    make signoff: failed: setup_correlation

2. Verdicts
===========

Both levels passed the sign-off command, and every own script passed but
the set-up's path correlation.

::

    SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    level checks element_partition: every step passed
    SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
    level checks mistassini_dbf: every step passed

The table below gives each level's figures from sign-off's
``report.json``, the level checks and the flow's final report.

===================================  ========================  ========================
Figure                               ``element_partition``     ``mistassini_dbf``
===================================  ========================  ========================
Setup WNS, slow, sign-off (ns)       +0.182                    +0.415
Hold WNS, fast, sign-off (ns)        +0.083                    +0.073
Setup WNS, slow, flow (ns)           +0.022                    +0.156
Hold slow / fast, flow (ns)          +0.227 / +0.054           +0.200 / +0.053
DRC markers (kit's decks)            0                         0 (without the extra
                                                               rules, density not
                                                               checked)
LVS                                  10 of 10 items            12 of 12 items
Router violations, antenna nets      0, 0                      0, 0
IR drop, sign-off (VDD)              0.043%                    0.057%
IR drop, own script, VDD / VSS       0.126% / 0.103%           0.140% / 0.268%
Die (um2)                            1,026,024                 5,418,961
Start utilization                    52.0% (396 rows)          ``-``
Cell area, sign-off (um2)            394,298                   201,288
Mutants killed (control)             28 of 30 (19 of 20)       28 of 30 (20 of 20)
===================================  ========================  ========================

Sign-off times the cells with the flow platform's Liberty (revision 0.1.3),
and the flow with the kit's (0.1.4), which reads slower. The partition's
flow figure is the same as run 23's, which started from the same route.

3. Clocks
=========

The top's route put the partition clock pins 0.102 ns apart on the first
extraction, more than run 22's 0.069 ns, with 21 top sinks outside the
window. The ECO rounds' trim (r23) read as follows, with arrivals at slow
and the top's boundary registers less the reference in the fourth column.

::

    round 1 step                     pin min   pin max    spread  top regs  outside setup WNS
    extracted                          1.288     1.391     0.102    -0.063       21    -0.855
    early branches resized             1.362     1.391     0.029    -0.107      296    -0.855
    balance stage resized              1.353     1.382     0.029    -0.031        7    -0.779
    round 2
    extracted                          1.351     1.378     0.027    -0.033        7     0.065
    balance stage resized              1.351     1.378     0.027    +0.017        0     0.065

Rounds 3 and 4 found the pins 0.027 ns apart with no sink outside and
changed nothing. The round pick started the electrical rounds from round 2,
whose pins were within the limit like every other round's. The table below
compares the final clock reports with run 22's.

=====================================  ===================  ===================
Figure (final top)                     Run 22               Run 24
=====================================  ===================  ===================
Partition pin spread, slow (ns)        0.070                0.027
Partition pin spread, fast (ns)        0.050                0.036
Pin insertion, slow mean (ns)          1.354                1.363
Top registers from reference, slow     -0.081               +0.019
Top sinks, slow (ns)                   2.488 to 2.632       2.499 to 2.738
Sinks outside 0.15 ns, slow / fast     0 / 0 (fast not run  0 / 0
                                       by make signoff)
Worst clock pin slew, slow (ns)        0.143                0.106
=====================================  ===================  ===================

The partition's own tree passes at both corners, with its mean register
arrival 1.405 ns after its clock pin at slow and 0.631 ns at fast and 0 of
2,306 sinks outside the window. The top's register tree spreads
0.240 ns at slow against run 22's 0.144 ns, and its earliest and latest
sinks lie 0.022 and 0.039 ns inside the window.

4. Flat timing and correlation
==============================

Flat timing with the kit's Liberty, each partition copy by its path, passed
at both corners.

::

    slow_1p08V_125C  setup       0.022      0.000  top to partition        0.589
                                                   partition to top        0.462
    fast_1p32V_m40C  hold        0.053      0.000  top to partition        0.183
                                                   partition to top        0.391

The set-up correlation on the final partition is run 23's: 1 of 200 paths
outside 5% (0.918 to 1.026), the read-data output ``cfg_rdata[20]``, whose
cause is traced in r20 section 5. No stage margin reads optimistic against
the final extraction (+0.022 ns).

5. Hand-off and release runs
============================

``make handoff THREADS=8`` then ran on the same build and wrote 36 files
and ``SHA256SUMS`` into ``build/handoff``, the top's GDS now filled. The
fill stage took 195 s at 8 workers and added the following, as on run 22's
copy in r24.

::

    fill: Metal1         40305       459816   8.49%
    fill: Metal2        107613      1116828  20.61%
    fill: Metal3         91156       965960  17.83%
    fill: Metal4        118933      1350944  24.93%
    fill: Metal5        189758      2280260  42.08%
    fill: TopMetal1       1455       144900   2.67%
    fill: Activ           7990       144607   2.67%

``signoff run --release`` ran at each level on the same build, each with
its own ``--out`` and 4 cores, side by side.

::

    SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

The filled GDS was then judged by sign-off's LVS and DRC in a scratch copy
of the top's configuration that reads ``8_filled.gds`` with ``[decks]
density = true`` (not committed), each with its own ``--out``. The fill
shorts nothing, and the decks found no marker but four global density
rules.

::

    PASS  lvs          12 of 12 items passed, 606 s
    FAIL  drc          3 of 7 items passed, 1446 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The density deck read the following global figures. Metal3 now passes by
0.01 points, against 34.87% on run 22's copy (r24).

==========  =============  ==========
Layer       Global limits  Filled
==========  =============  ==========
Activ       35 to 55%      35.07%
GatPoly     at least 15%   22.09%
Metal1      35 to 60%      33.47%
Metal2      35 to 60%      34.16%
Metal3      35 to 60%      35.01%
Metal4      35 to 60%      41.18%
Metal5      35 to 60%      53.00%
TopMetal1   25 to 70%      20.30%
TopMetal2   25 to 70%      0.00%
==========  =============  ==========

The model check (``scripts/model_check.tcl``) on the hand-off models found
0 faults at slow and fast at both levels (789 port checks at the partition,
1,138 at the top, tolerance 0.05 ns). The model's slack differed from flat
timing by -0.013 to +0.014 ns at the partition and -0.006 to +0.016 ns at
the top.

6. Not run
==========

* The top's DRC left out the kit's extra rules, as a release of over 10,000
  cells does, and sign-off checked no density on the unfilled GDS.
* Sign-off and flat timing judge the unfilled GDS and databases.
