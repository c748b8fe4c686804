.. ===========================================================================
.. r39_window_rule_halves.rst : run 37, pin window buffers with the spacing
.. rule on both halves of each repeated bus net
.. ===========================================================================

=====================================================================
Run 37: pin window buffers, spacing rule on both halves of a long net
=====================================================================

Run 37 is a trial on the element partition and is not merged (local
branch ``window2``, commit 4c61b0e). It carries run 33's configuration bus
buffers north of the pin window (runs/r36) onto commit acdd052, with one
change: when a long window net gets its bus
repeater before the first route, both halves take the double-spacing rule,
whatever their own length. Run 33 had left ``cfg_rdata[17]``'s 185.7 um net
split into halves of 89.3 and 94.8 um, neither over the 100 um at which a
net takes the rule, and that path was its one outside 5%.

1. Build
========

The build folder was a copy of run 32's partition (release 1.2), whose
floorplan, power grid, placed and clock tree databases are those of this
commit too. ``make final LEVEL=element_partition THREADS=4`` was run with
those four databases, the synthesized and scanned netlists and the platform
held as they were (``make -o``), so that it rebuilt from global route on.
The release build of run 36 used 8 threads on the machine at the same time,
so run times are not a clean comparison, and the thread count differs from
run 32's 8 from global route on.

2. Results
==========

Run 32's figures are from its build (``make signoff``), run 37's from this
build and from ``scripts/correlate_setup.tcl`` on ``7_route.odb`` and on
``8_final.odb``.

================================  =========================  =========================
Partition                         run 32 (release 1.2)       run 37
================================  =========================  =========================
window buffers / repeaters        none                       71 / 65
nets at bus spacing               none                       134
rules given up (GRT-0273)         no rule                    0
overflow                          0                          0
router violations, route stage    0                          0
routed WNS, layer RC (func)       -0.202 ns                  -0.246 ns
routed WNS, extracted             -0.203 ns                  -0.107 ns
paths outside 5%, routed          ``-``                      0 of 200
ratio range, routed               ``-``                      0.9632 to 1.0484
paths outside 5%, final           0 of 200                   0 of 200
ratio range, final                0.9529 to 1.0414           0.9667 to 1.0490
final WNS, extracted (flow)       +0.096 ns                  +0.075 ns
================================  =========================  =========================

The configuration paths among the 200 moved up, from an average of 0.9693
(39 paths) in run 32 to 0.9781 (40 paths), and the lowest is now
``u_config.register_rdata[0]`` at 0.9667, with ``cfg_rdata[31]`` and
``cfg_rdata[28]`` next. The top of the range moved the other way: the
seven ``u_farrow_engine.w1_ii`` paths average 1.0433 against 1.0305 in run
32, and ``w1_ii[22]`` reads 1.0490, 0.001 inside the limit (run 32:
1.0414). Their logic and constraints are the same in both builds; why their
layer-RC delay reads longer against extraction here was not traced.

3. Verdict
==========

Not taken. The lower end gains 0.014, but the smallest distance to the
limit falls from 0.003 (run 32, lower end) to 0.001 (run 37, upper end),
and the final WNS is 0.021 ns lower. In the final databases of runs 30 to 37 the 200
ratios spread over 0.081 (run 31) to 0.096 (run 30) of the 0.10 that the
limit allows, so a change
that moves one group of paths tends to bring another to an edge. A single
value per layer cannot hold both the bundled read-back nets, which couple
more than it assumes, and the Farrow datapath, which couples less.

The spacing rule went onto both halves as intended: all 134 nets kept it
through the route (no GRT-0273).

4. Not run
==========

Hand-off, sign-off and the top were not run on this trial.
