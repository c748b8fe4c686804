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
to clear congestion, among them ``u_config.cfg_rdata[12]`` to ``[31]``::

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
routed database before the ECO rounds reads -0.183 ns, so every stage
margin holds there. Its clock report, however, finds 6 of 2,306 register
clock pins outside 1.410 +- 0.150 ns at slow (1.285 to 1.569 ns), where
revision 2 had none. The top was stopped in its first ECO round for the
cause above. Revision 3 was not adopted, and the top's placement margin
stays 0.011 ns optimistic.

Run 30
======

``make signoff THREADS=8`` from a fresh clone of commit 6ec08e8 with an
empty build folder, started 21:40. It was running when this was written.

Not run
=======

Run 28 reached no final database, so bus spacing was not judged on the
correlation. Run 29's top did not reach the correlation script.
