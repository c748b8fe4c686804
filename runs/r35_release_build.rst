.. ===========================================================================
.. r35_release_build.rst : run 32, the release 1.2 build
.. ===========================================================================

=================================
Run 32: the release 1.2 build
=================================

1. Build
========

``make signoff THREADS=8`` from a fresh clone of commit 26a135e with an
empty build folder, started 01:07 and ended 03:10 on 23 December. The
commit runs set-up revision 3 (frozen at 5ba4359) unchanged, and carries
beside it the partition tree's latency-buffer trim, the top's floorplan
figure without the reset net, the top's ECO rounds without buffer removal,
TopMetal1 straps of 3.0 um and the fill's gap-sized TopMetal1 boxes. Both
levels pass sign-off, and so does every own script::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
  correlate_setup: 0 of 200 paths outside 5.0%
  make signoff: every step passed

The figures of the build are listed below.

==================================  ==================  ==================
Figure                              Partition           Top
==================================  ==================  ==================
setup WNS, slow (sign-off)          +0.203 ns           +0.549 ns
hold WNS, fast (sign-off)           +0.083 ns           +0.081 ns
placed cells (sign-off)             26,952              13,562
cell area (sign-off)                403,307 um2         225,693 um2
routed, extracted, before the ECO   -0.203 ns           -0.399 ns
final, extracted (flow)             +0.096 ns           +0.298 ns
ECO rounds stopped and repeated     none                rounds 2, 3 and 4
IR drop, sign-off (worse rail)      0.031%              0.052%
IR drop, own script (VDD / VSS)     0.111% / 0.108%     0.125% / 0.278%
flat setup, slow (kit's Liberty)    ``-``               +0.107 ns
flat hold, fast (kit's Liberty)     ``-``               +0.058 ns
mutants (control)                   29 of 30 (20/20)    28 of 30 (20/20)
==================================  ==================  ==================

2. Set-up acceptance
====================

The path correlation on the final partition leaves no path outside 5%::

  worst ratio      0.9529
  outside 5%      0

The range is 0.9529 to 1.0399. The lowest paths are still configuration
read-back paths (``u_config.register_rdata[5]`` at 0.9529,
``register_rdata[0]`` at 0.9567), and ``cfg_rdata[30]`` is no longer among
the 200. The lower end lies 0.003 inside the limit, so the cause of runs
25 to 30 (coupling on the read-back nets, and a clock estimate short of
extraction)
is still present and only the margin has changed: the trimmed tree and its
slower branches moved these paths' slack, not their wires (runs/r34,
sections 4 and 5).

No stage less its margin is more optimistic than the routed database
before the ECO rounds, at either level::

  level            element_partition
  stage               WNS   margin   WNS - margin   routed    final  verdict
  floorplan         0.892    2.000         -1.108   -0.203    0.096  not optimistic
  place             0.263    0.700         -0.437   -0.203    0.096  not optimistic
  cts               0.196    0.550         -0.354   -0.203    0.096  not optimistic
  global_route     -0.202    0.100         -0.302   -0.203    0.096  not optimistic
  detail_route     -0.202    0.100         -0.302   -0.203    0.096  not optimistic

  level            mistassini_dbf
  floorplan         1.431    2.000         -0.569   -0.399    0.298  not optimistic
  place             0.150    0.700         -0.550   -0.399    0.298  not optimistic
  cts               0.081    0.550         -0.469   -0.399    0.298  not optimistic
  global_route     -0.361    0.100         -0.461   -0.399    0.298  not optimistic
  detail_route     -0.361    0.100         -0.461   -0.399    0.298  not optimistic

The smallest guard is 0.099 ns at the partition (global route) and
0.062 ns at the top (global route), with 0.151 ns at the top's placement.
The top's floorplan line is now judged, at -0.569 ns.

3. Clock tree
=============

The partition's tree took out two latency buffers (``delaybuf_7_clk`` and
``delaybuf_5_clk``) and added 35 skew pad buffers. The clock report on the
final database reads, at slow and fast::

  PASS 0 of 2306 clk sinks outside 1.393 +- 0.150 ns (earliest ... 1.271, latest u_config.weight_active[157]$_DFF_PN0_/CLK 1.508)
  PASS 0 of 2306 clk sinks outside 0.623 +- 0.150 ns (earliest ... 0.566, latest u_config.weight_active[157]$_DFF_PN0_/CLK 0.673)

so the late side keeps 0.035 ns of the window at slow, where run 30 kept
0.004 ns. The layer-RC estimate of the clock arrival at the 2,306 sinks is
3.2% short of this extraction on average (0.949 to 0.997, -0.045 ns), where
run 30's was 2.2% short. The trimmed tree has 647 cells against 705, so
more of its delay lies in wire, which the estimate reads short; this was
not traced further. At the top the four partition clock pins lie 0.013 ns apart at
slow and 0.023 ns at fast, with a pin slew of at most 0.039 ns, and 0 of
the top's 1,127 sinks lie outside its window. In flat timing each copy's
mean insertion lies within 0.038 ns (slow) and 0.017 ns (fast) of the
partition's view.

4. ECO rounds
=============

The top's ECO rounds now repair setup without buffer removal, so the
resizer fault of run 30 (signal 11 under ``UnbufferMove``) did not recur.
Rounds 2, 3 and 4 stopped instead at the flow's own removal of rebuffer
chains, inside the incremental global route, and were repeated with sizing
and pin swaps alone::

  [ERROR GRT-0013] Net _02473_ is not present in FastRouteCore structures when trying to merge with net net8309
  Error: eco.tcl, 432 GRT-0013

Round 1 ran in full (49 cells added) and so did the partition's four
rounds. The rounds read +0.240, +0.298, +0.297 and +0.289 ns on their
extractions, and the electrical rounds start from round 2, which needed no
repair. The release build therefore still depends on the repeat of a round
that stopped, now on the chain removal rather than in the resizer.

5. Hand-off
===========

``make handoff`` on this build wrote 42 files and ``SHA256SUMS``, with the
top's GDS filled and, new in this release, the partition's shift models at
the three corners. The fill's own count::

  fill: TopMetal1       2815       167587   3.09%   27.16%
  fill: Metal1        136536      1182337  21.82%   47.18%
  fill: Activ           9187       156076   2.88%   35.56%

Sign-off's DRC of the filled GDS with the kit's density rules
(``signoff run signoff/mistassini_dbf.toml -D variant=filled --only drc``)
fails TM2.c alone, since TopMetal2 belongs to the chip::

  FAIL  drc          3 of 4 items passed, 930 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf

TM1.c passes: the TopMetal1 straps are 3.0 um wide, where run 30's 2.2 um
straps left gaps of 9.64 um that no filler box fits and the layer at 20.51%
(runs/r32). The kit's extra deck with the filler width and spacing rules
was not run.

The model check on the hand-off models (``scripts/model_check.tcl`` with
``MODEL_DIR=build/handoff/<level>/lib``, ``MODE=func`` and ``shift``, all
three corners) found no fault:

==================  ======  ===========  ============  ===================
Level               Mode    Corners      Port checks   Worst model over flat
==================  ======  ===========  ============  ===================
element_partition   func    slow, typ,   789 each      +0.013 ns (slow)
                            fast
element_partition   shift   slow, typ,   789 each      +0.013 ns (slow)
                            fast
mistassini_dbf      func    slow, typ,   1,138 each    +0.032 ns (slow)
                            fast
mistassini_dbf      shift   slow, typ,   1,138 each    +0.032 ns (slow)
                            fast
==================  ======  ===========  ============  ===================

Flat timing run again with the hand-off models read gives the figures of
section 1, and each copy's clock insertion lies within 0.038 ns (slow) and
0.017 ns (fast) of the hand-off models and their early copies.

6. Release runs
===============

Each level's figures were written to ``runs/signoff.csv`` by a run of its
own with ``--record`` (sign-off refuses to record in a release run), and
``signoff run --release`` was then run on each level of this build::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the record runs, the last two the release runs.
CI (``.ci/run`` under ``env -i`` with an empty home) passed 9 of 9 on a
clone of commit 8561403, which holds the recorded figures.

7. Not run
==========

* The kit's extra DRC deck (sign-off leaves it out above 10,000 cells), on
  the unfilled and the filled GDS.
* A planted-fault test of the model check on the partition's new shift
  models (the block's shift models were planted in runs/r33).
