.. ===========================================================================
.. r19_closing_build.rst : run 20, make signoff on the 52% outline
.. ===========================================================================

=================================================
Run 20: both levels by make signoff, 52% outline
=================================================

1. Build
========

Run 20 is ``make signoff THREADS=8`` in a fresh clone with ``build`` linked to
an empty folder. It brings together the outline of run 19, the input diodes
of the partition (runs/r14), the clock trees with skew and insertion targets
(runs/r13), the top's ECO rounds that route only the nets that they change
(runs/r12), and a repeat of any ECO round that faults with sizing alone.

The build started at commit 553bcc4 and was emptied and started again at
49d7946 during the partition's placement, when that repeat was added. It was
stopped once more at the partition's final stage, because the partition's
fourth ECO round had read +0.068 ns on its estimates and -0.014 ns on the
extraction of its result, while the third round's result read +0.054 ns.
Commit b299970 added ``flow/eco_pick.tcl``, which starts the electrical
rounds from the round whose result times best, and ``make signoff`` was
resumed in the same folder. The content stamps kept every stage up to the
ECO rounds, whose inputs and recipes that commit does not change, and the
electrical rounds, the final stage and the views ran again. The top was
built entirely at b299970. All figures below come from this build.

::

    round, extracted (func)             setup WNS  setup TNS  hold slow  hold fast
    round 1                                -0.060     -0.068      0.211      0.018
    round 2                                -0.024     -0.024      0.248      0.060
    round 3                                 0.054      0.000      0.247      0.060
    round 4                                -0.014     -0.014      0.248      0.060

    electrical rounds start from       round 3

2. Partition
============

The partition's stage figures are listed below, from the stage reports
(setup at slow, hold at slow and fast, in ns, with the kit's Liberty).

=========================================  =========  =========  =========
Stage                                      Setup WNS  Hold slow  Hold fast
=========================================  =========  =========  =========
Placement (after repair)                   +0.181     -0.334     -0.135
Clock tree (final)                         +0.079     +0.077     +0.001
Global route (after antenna repair)        -0.223     +0.152     +0.053
Detailed route, global-route RC            -0.223     +0.152     +0.053
Detailed route, extracted                  -0.245     +0.071     +0.003
ECO round 3 result, extracted              +0.054     +0.247     +0.060
Final                                      +0.054     +0.247     +0.060
=========================================  =========  =========  =========

The floorplan put the core at 52.0% (cells and SRAMs over the core, 396
rows), and placement at 54.9% (rows 44.7%), with 154 input diodes joined to
their pins' nets. Global route had no overflow, and detailed route ended
with 0 violations in 860 s.

Sign-off ran in the background while the top was built.

::

    SIGNOFF PASS element_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... die_area_um2=1.026e+06 ... power_mw=13.892 ... setup_slack_ns=0.20718 hold_slack_ns=0.084363

==================================  ==============================================
Check                               Result
==================================  ==============================================
Sign-off                            PASS, 28 checks (setup +0.207 ns, hold +0.084 ns)
DRC, LVS                            pass (kit's decks, 1,730 s for DRC)
Static IR, sign-off                 pass
Static IR, own script (0.2)         VDD 0.123%, VSS 0.102%, limit 1.2%
Clock report                        insertion 1.396 ns (at most 1.6), 0 of 2,306
                                    sinks outside the 0.15 ns window
Targets                             407 checked, 0 missed
Scan shift, reset simulation        pass (chains 0 and 1: 1,152 and 1,150 flops)
Mutants                             survivors 2 and 24, control 93, as named in
                                    the plan's section 13
==================================  ==============================================

3. Top
======

TOP

4. Flat timing and correlation
==============================

FLAT

5. Not run or open
==================

OPEN
