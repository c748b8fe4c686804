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

The top's stage figures are listed below in the same way.

=========================================  =========  =========  =========
Stage                                      Setup WNS  Hold slow  Hold fast
=========================================  =========  =========  =========
Placement (after repair)                   +0.095     -0.577     -0.240
Clock tree (final)                         +0.013     +0.174     +0.039
Global route (after antenna repair)        -0.477     +0.213     +0.055
Detailed route, extracted                  -0.600     +0.214     +0.028
ECO round 1 result, extracted              +0.143     +0.214     +0.038
ECO round 2 result, extracted              +0.165     +0.214     +0.055
ECO round 3 result, extracted              +0.226     +0.214     +0.055
ECO round 4 result, extracted              +0.206     +0.214     +0.055
Final (from round 3, electrical rounds)    +0.227     +0.214     +0.055
=========================================  =========  =========  =========

Global route had no overflow, and detailed route ended with 0 violations in
1,336 s. The ECO rounds routed only the nets that they changed (660, 131,
40 and 36 nets in 916, 742, 249 and 273 s), each with 0 router violations.
Round 4 stopped in its setup repair on the message below, and its repeat
with sizing and pin swaps alone finished. Its result timed worse than round
3's, so the electrical rounds started from round 3. The first electrical
round upsized 9 drivers and routed 22 nets, and the second passed the
database on unchanged.

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_07202_/Y' and net '_02261_' at grid (810000, 198000): found route to 1 pins, expected 2
    [mistassini_dbf] eco_4 stopped, see build/mistassini_dbf/logs/eco_4_first.log; repeated with sizing and pin swaps alone

Sign-off ran on the top's database with the partition's abstract, which now
carries pin antenna data (154 of 155 inputs reach a diode, ``clk`` aside).

::

    SIGNOFF PASS mistassini_dbf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: ... die_area_um2=5.419e+06 ... power_mw=59.21 period_ns=7.407 setup_slack_ns=0.43729 hold_slack_ns=0.064274

==================================  ==============================================
Check                               Result
==================================  ==============================================
Sign-off                            PASS, 29 checks (setup +0.437 ns, hold +0.064 ns)
DRC, LVS                            pass (DRC with 590 rules, without the kit's
                                    extra rules as the configuration gives)
Antenna                             0 nets, with the partition's antenna data
Static IR, sign-off                 VDD 0.058%, VSS 0.073%, limit 0.8%
Static IR, own script (0.2)         VDD 0.200%, VSS 0.380%, limit 0.8%
Clock report                        partition pins 0.033 ns apart (at most 0.05),
                                    pin insertion 1.327 ns (at most 1.5), 0 of
                                    1,127 sinks outside 2.575 +- 0.15 ns
Targets                             596 checked, 0 missed
Scan shift, reset simulation        pass (11 chains)
==================================  ==============================================

The lock check is not applicable in a clone outside the project's folder,
and CI runs it (9 of 9 steps passed at commit 49d7946).

The clock figures before and after the trees of runs/r13 are compared below
(slow corner, extracted).

==========================================  ======================  ======================
Figure                                      Before (runs 16, 18)    Run 20
==========================================  ======================  ======================
Partition insertion delay (at most 1.6)     1.853 ns                1.396 ns
Partition sinks outside +- 0.15 ns          1                       0 of 2,306
Top partition pins apart (at most 0.05)     0.548 ns                0.033 ns
Top partition pin insertion (at most 1.5)   1.152 to 1.700 ns       1.316 to 1.349 ns
Top registers from the reference            +0.565 ns               +0.024 ns
Top sinks outside +- 0.15 ns                1,127 of 1,127          0 of 1,127
==========================================  ======================  ======================

4. Flat timing and correlation
==============================

Flat timing (``scripts/flat_timing.tcl``, the kit's Liberty, each partition
copy by its path with its own SPEF) passes at both corners.

::

    corner           check  worst (ns)   TNS (ns)  worst boundary paths (slack in ns)
    slow_1p08V_125C  setup       0.054      0.000  top to partition        0.617
                                                   partition to top        0.399
    fast_1p32V_m40C  hold        0.055      0.000  top to partition        0.262
                                                   partition to top        0.349

The set-up's path correlation on the final partition misses its bar, and
its stage margins hold.

::

    paths            200
    worst ratio      0.8377
    outside 5%      15

Eleven paths read below 0.95, all on the configuration bus (eight
``cfg_rdata`` outputs, 0.838 to 0.947, and three register read-backs), and
four read above 1.05 (at most 1.056). The median is 0.998. Run 16 had 20
outside (0.753 to 1.022). The correlation run also warned that 1,001 nets
of the SPEF were not found in the database (STA-0361, partition port nets
such as ``c0_i[0]``) and that 14 pins had no global route (EST-0026). These
were not traced.

5. Not run or open
==================

``make signoff`` ended with ``failed: setup_correlation`` and every other
step passed. The correlation stays in ``signoff/pending``. The build was
resumed once after a flow change, as section 1 says, so it is not a build
from an empty folder at one commit. Run 21 repeats it from a clean clone.
``make handoff THREADS=2`` ran afterwards in the same folder at commit
b95720c, whose stage recipes equal b299970's, so it rebuilt no stage. It
wrote 36 files into ``build/handoff`` (GDS, abstract, netlists, SDC per mode
and SPEF per corner for both levels, Liberty models at three corners in
``func`` for both levels and in ``shift`` for the top, each with an early
copy). Its ``SHA256SUMS`` listed itself with an empty file's hash, which
the Makefile no longer does. The model check on those models passes at
both levels.

::

    element_partition slow_1p08V_125C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    element_partition fast_1p32V_m40C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    mistassini_dbf slow_1p08V_125C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    mistassini_dbf fast_1p32V_m40C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns

The block's GDS merges the partitions and the standard-cell fill but has no
metal density fill, and sign-off did not check density.

6. Run 21
=========

Run 21 is ``make signoff THREADS=8`` from a clean clone of commit c85b8da,
with ``build`` linked to an empty folder and no restart. It differs from
run 20 by the configuration-bus repeaters of runs/r11 (170 ``sg13g2_buf_4``
after the partition's global route), besides documents and hand-off
scripts. Up to the clock tree its partition reports are the same as run
20's, figure for figure.

The partition's first ECO round stopped in its setup repair on GRT-0703,
and its repeat with sizing and pin swaps alone took the extracted WNS from
-0.285 to -0.126 ns. The later rounds ran in full.

::

    round, extracted (func)             setup WNS  setup TNS  hold slow  hold fast
    round 1                                -0.126     -0.208      0.225      0.016
    round 2                                -0.004     -0.004      0.222      0.040
    round 3                                 0.043      0.000      0.224      0.056
    round 4                                 0.029      0.000      0.224      0.055

    electrical rounds start from       round 3

Both electrical rounds passed the database on unchanged, and the final
partition is round 3's (+0.043 ns setup, +0.224 and +0.056 ns hold). Its
checks passed while the top was built.

::

    SIGNOFF PASS element_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.15709 hold_slack_ns=0.081933 ...
    PASS insertion delay 1.405 ns, at most 1.600
    PASS 0 of 2306 clk sinks outside 1.405 +- 0.150 ns
    407 targets checked on element_partition, 0 missed
    level checks element_partition: every step passed

The correlation on the final partition's database misses by one path of
200 (0.947, runs/r11 section 4.7), and no stage margin is optimistic
against its extraction (+0.043 ns).

The top's detailed route ended with 0 violations in 856 s and read
-1.129 ns on its extraction (run 20: -0.600 ns), and the first ECO round's
repair reached +0.400 ns on its estimates. The top's later ECO rounds,
final stage, sign-off, flat timing and the closing correlation step were
still running when this record was written, and their figures are not
here.
