.. ===========================================================================
.. r31_release_build.rst : runs 27 to 30, the release 1.1 build
.. ===========================================================================

====================================
Runs 27 to 30: the release 1.1 build
====================================

Run 27
======

``make signoff THREADS=8`` from a fresh clone of commit 0ada22d (set-up
revision 2, flow as at 0eb53d5) with an empty build folder, started 19:08
on 22 December. The partition gave run 26's figures exactly and passes
sign-off::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its path correlation and stage margins, read by ``scripts/correlate_setup.tcl``
on that build while the top was built:

==============  ========  ========  ============  =========  ========  =====================
Stage           WNS (ns)  margin    WNS - margin  routed     final     verdict
==============  ========  ========  ============  =========  ========  =====================
floorplan       0.892     1.200     -0.308        -0.269     0.083     not optimistic
place           0.263     0.650     -0.387        -0.269     0.083     not optimistic
cts             0.196     0.550     -0.354        -0.269     0.083     not optimistic
global_route    -0.232    0.100     -0.332        -0.269     0.083     not optimistic
detail_route    -0.232    0.100     -0.332        -0.269     0.083     not optimistic
==============  ========  ========  ============  =========  ========  =====================

Two of the 200 paths lie outside 5% (0.9440 to 1.0401)::

    14    0.187     7.819     7.423  0.9495  u_config.register_rdata[0]$_DFF_PN0_/D *
   194    0.781     4.071     3.843  0.9440  cfg_rdata[30] *

Both are configuration read-back paths, and on both the layer RC gives the
shorter delay. On ``cfg_rdata[30]`` the repeater's 0.124 pF output net
(0.091 pF from the layer RC) and the clock's insertion (1.338 against
1.281 ns) make most of the 0.228 ns.

The top repeated run 26 up to its routed database (-0.445 ns before the
ECO rounds, by the flow and by the correlation script's own extraction), so
its placement figure less its margin (0.216 - 0.650 = -0.434 ns) is 0.011
ns optimistic. Its first ECO round did not converge::

  [INFO DRT-0199]   Number of violations = 38722.
  [INFO DRT-0199]   Number of violations = 25077.
  ...
      Completing 70% with 23511 violations.

The route stage had started from 8,299 markers and ended at 0. The round
had buffered 951 partition outputs again, whose new buffers, put at the
pins, were legalized up to 173 um away (1,010 cells moved in the round's
legalization). Each output's net held the placement's buffer and a
partition-pin diode, placed at global route, 75 to 80 um from the pin, so
the macro-output rule found every one far. Reading the saved guides first
(commit 7ba5d37) was ruled out: a round without it gave the same track
assignment and the same 38,722 markers. The top was stopped after 55
minutes in the round.

Two changes followed (commits 2fc83a1 and 6ec08e8): the diodes are not
counted as loads, and in the ECO rounds a macro output whose only load is
already a buffer is left alone. With the diodes alone left out, a trial
round on run 27's routed top still added 727 buffers; with both, 20, and
its legalization moved cells 2,354 um in all against 89,919.

Run 28: bus spacing
===================

A trial from a fresh clone of run 27's commit with the partition's
configuration-bus nets over 100 um at twice the minimum spacing
(``spaced_bus_ports`` set to ``cfg_*``, the way that gave 0 of 200 at the
route stage in r11), at 4 threads. Its first global route took 24 minutes
(about 2.5 without the rule), and the router gave up the rule on 46 nets
to clear congestion, among them 18 of ``u_config.cfg_rdata[12]`` to ``[31]``::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_config.cfg_rdata\[30\]

So the rule is dropped exactly where the read-back bundle meets the pin
window. The run was stopped in the stage's second global route, and the
change was not kept.

Run 29: revision 3 margins
==========================

A trial of a third set-up revision, with floorplan and placement margins of
1.25 and 0.7 ns (the largest losses of runs 25 and 26 rounded up), from a
fresh clone at 8 threads. The partition signs off (``SIGNOFF PASS
element_partition: 29 passed``, setup +0.217 ns, hold +0.079 ns) and its
routed database before the ECO rounds reads -0.183 ns by the flow's own
extraction, so every stage margin holds there. Its clock report, however, finds 6 of 2,306 clock
sinks outside 1.410 +- 0.150 ns at slow (the sinks span 1.285 to 1.569 ns), where
revision 2 had none. The top was stopped in its first ECO round for the
cause above. Revision 3 was not adopted, and the top's placement margin
stays 0.011 ns optimistic.

Run 30
======

``make signoff THREADS=8`` from a fresh clone of commit 6ec08e8 with an
empty build folder, started 21:40 and ended 23:25. Both levels pass
sign-off::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

and the run ends on the set-up's two results alone::

  correlate_setup: 2 of 200 paths outside 5.0%
  correlate_setup: 1 stage margins optimistic against the routed database before the ECO rounds
  make signoff: failed: setup_correlation setup_margins_before_eco_mistassini_dbf

The partition gave run 27's figures exactly, since its ECO rounds buffer no
macro output. The figures of the build are listed below.

==================================  ==================  ==================
Figure                              Partition           Top
==================================  ==================  ==================
setup WNS, slow (sign-off)          +0.202 ns           +0.474 ns
hold WNS, fast (sign-off)           +0.081 ns           +0.070 ns
placed cells (sign-off)             27,011              13,743
routed, extracted, before the ECO   -0.269 ns           -0.445 ns
final, extracted (flow)             +0.083 ns           +0.245 ns
ECO rounds stopped and repeated     none                round 3
macro-output buffers, ECO round 1   0                   20
IR drop, sign-off (worse rail)      0.044%              0.075%
flat setup, slow (kit's Liberty)    ``-``               +0.083 ns
flat hold, fast (kit's Liberty)     ``-``               +0.053 ns
partition pins apart, slow / fast   ``-``               0.029 / 0.016 ns
==================================  ==================  ==================

The top's four ECO rounds read +0.141, +0.205, +0.227 and +0.245 ns on
their extractions, each with 0 router violations. The third stopped inside
the resizer and was repeated with sizing and pin swaps alone::

  Signal 11 received
   8# rsz::Resizer::stitchTrees(...)
   9# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
  11# rsz::UnbufferMove::doMove(sta::Path const*, float)

The partition's rounds and the top's fourth ran in full, so the GRT-0703
and RSZ-0074 stops of earlier builds did not recur.

The partition's stage margins hold, and the top's placement reads 0.011 ns
optimistic::

  level            mistassini_dbf
  stage               WNS   margin   WNS - margin   routed    final  verdict
  place             0.216    0.650         -0.434   -0.445    0.245  OPTIMISTIC by 0.011 ns
  cts               0.053    0.550         -0.497   -0.445    0.245  not optimistic
  global_route     -0.423    0.100         -0.523   -0.445    0.245  not optimistic

The partition clock pins, on the top's final database at slow and fast
(clock report, late, with the derate) and in flat timing of both netlists
against the partition's view and hand-off models (insertion to the 2,306
register and table SRAM clock pins, without the derate) are listed below.

================  ======  ============  =========  ===================
Partition         Corner  Arrival (ns)  Slew (ns)  Insertion (ns)
                                                   min, mean, max
================  ======  ============  =========  ===================
``u_partition0``  slow    1.443         0.036      1.155, 1.298, 1.437
``u_partition1``  slow    1.440         0.038      1.156, 1.299, 1.438
``u_partition2``  slow    1.469         0.038      1.157, 1.300, 1.438
``u_partition3``  slow    1.450         0.037      1.156, 1.299, 1.438
``u_partition0``  fast    0.680         0.016      0.518, 0.581, 0.635
``u_partition1``  fast    0.677         0.017      0.518, 0.581, 0.635
``u_partition2``  fast    0.691         0.018      0.518, 0.582, 0.636
``u_partition3``  fast    0.675         0.017      0.518, 0.581, 0.635
================  ======  ============  =========  ===================

The view's and the hand-off models' clock tree paths read 1.137, 1.277 and
1.418 ns at slow and 0.513, 0.572 and 0.630 ns at fast, so the worst
difference is +0.022 ns at slow and +0.010 ns at fast (u_partition2's
mean), inside the model check's 0.05 ns. Flat timing in ``make signoff``
ran before the hand-off and read the view alone; it was run again after
``make handoff`` with the hand-off models, with the same figures.

Hand-off and release
--------------------

``make handoff`` wrote 36 files and their checksums, with the top's GDS
filled (fill in 135 s). ``signoff run --release`` passes at each level::

  SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

The filled GDS was judged by ``signoff run signoff/mistassini_dbf.toml -D
variant=filled --only drc``. Every rule of the kit's main deck with the
density rules passes but two::

  fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The fill's own count of the filled GDS, against run 24's failures:

==========  ==========  ==========  =====================
Layer       Run 24      Run 30      Rule
==========  ==========  ==========  =====================
Metal1      33.47%      47.17%      M1.j, passes
Metal2      34.16%      36.59%      M2.j, passes
Metal3      35.01%      37.64%      passes
TopMetal1   20.30%      20.51%      TM1.c, fails (25%)
Activ       35.07%      35.59%      passes
==========  ==========  ==========  =====================

Run 24's figures are sign-off's, run 30's the fill's own count (sign-off
prints no figure for a passing density rule).

Not run
=======

Run 28 reached no final database, so bus spacing was not judged on the
correlation. Run 29's top did not reach the correlation script. The kit's
extra deck (filler width and spacing) was not run on the filled GDS, since
sign-off leaves it out above 10,000 cells.
