.. ===========================================================================
.. r34_setup_causes.rst : causes behind the set-up's two open results
.. ===========================================================================

==================================================
Set-up acceptance: causes traced on runs 29 and 30
==================================================

The records below were read on the databases of run 30 (the release 1.1
build, commit 6ec08e8) and run 29 (the revision 3 trial of r31), and on
run 31, a partition trial made for this record. Every figure is at the
slow corner (1.08 V, 125 C).

1. The top's loss from the tree to global route
===============================================

Run 30's top reads +0.053 ns after the tree and -0.423 ns at global route.
The worst path at both stages runs from ``u_update_engine.accumulator[1]``
to ``accumulator[30]``, a carry chain of 36 cells on short nets. The
difference splits as follows.

========================================  ========  ============  ==========
Part of the path                          tree      global route  change
========================================  ========  ============  ==========
launch clock                              2.675     2.561         -0.114
data path (36 cells)                      6.668     7.099         +0.431
capture clock less reconvergence          2.030     1.906         -0.124
slack                                     +0.053    -0.423        -0.476
========================================  ========  ============  ==========

The data path carries 0.431 ns of the loss. Every net on it reads 10 to 25%
more capacitance at global route than at placement (for example 0.040
against 0.044 pF at the launch flop, 0.014 against 0.017 pF at the first
XOR), and every cell is slower by as much. The clocks move by 0.044 ns
together. No strip detour, channel or pin window is on the path.

The same routed database, timed once with the placement estimate and once
with the global-route estimate, separates the estimate from the placement:

==================  =========================  =========================
Level               placement estimate (ns)    global-route estimate (ns)
==================  =========================  =========================
element_partition   +0.075                     -0.232
mistassini_dbf      +0.040                     -0.423
==================  =========================  =========================

Over all signal nets of that database, the global route gives 14%
(partition) and 8% (top) more wire capacitance than the placement
estimate, and 25 to 36% more on nets under 10 fF. The set-up's placement
wire carries the routed partition's mean capacitance per length, which the
long nets set, so short nets are estimated low at both levels. A wire
capacitance of 2.10E-04 pF/um in place of 1.618E-04 brings the partition's
placement figure to its global-route figure (-0.256 against -0.232 ns); the
top would need about 1.4 times the present value. A refit of the placement
wire on path delays was not made in this round, because it changes every
placement repair and could not be judged on both levels before the release
build. Revision 3 covers the loss with its placement margin instead
(section 3).

2. The top's floorplan figure
=============================

The top's floorplan line read -52.843 ns, the path from the main reset
synchronizer into the four partitions' ``rst_n`` pins, one net of 1,094
loads that placement buffers. At the partition such paths fall into the
asynchronous group and are left out. The floorplan stage now leaves out an
endpoint whose worst path runs through a net of more than 64 loads; the
datapath nets on the worst 3,000 paths of either level have 10 loads at
most. On run 30's floorplan databases:

==================  ================  =========================================
Level               setup WNS (ns)    endpoints left out
==================  ================  =========================================
element_partition   +0.892            0 (unchanged)
mistassini_dbf      +1.431            4 (``u_partition0`` to ``3``/``rst_n``)
==================  ================  =========================================

Against run 30's routed top (-0.445 ns) the top's floorplan figure has lost
1.876 ns, more than the 1.2 ns margin, so the line reads 0.676 ns
optimistic once it is measured.

3. Revision 3 margins
=====================

The losses of run 30 from each stage to the routed and extracted database
before the ECO rounds are listed below, with the margins of revision 3.

==============  ===============  ===============  ==========  ========
Stage           partition loss   top loss         margin      guard
==============  ===============  ===============  ==========  ========
floorplan       1.161            1.876            2.0         0.124
place           0.532            0.661            0.7         0.039
cts             0.465            0.498            0.55        0.052
global_route    0.037            0.022            0.1         0.063
detail_route    0.037            --               0.1         0.063
==============  ===============  ===============  ==========  ========

The guard is the margin less the larger loss. The placement margin is the
value that run 29 tried; its guard is thin, and a refit of the placement
wire (section 1) would be the way to a larger one.

4. Run 29's six clock sinks
===========================

Run 29 put 6 of the partition's 2,306 clock sinks outside 1.410 +- 0.150
ns. All six are ``u_config.g_pair[0].weight_word`` registers behind one
clock gate, the latest branch in both runs:

=================================  ===========  ==========  ===========
Sink (``u_config.g_pair[0].``)     run 29 (ns)  over mean   run 30 (ns)
=================================  ===========  ==========  ===========
``weight_word[2]``                 1.5692       +0.159      1.5500
``weight_word[6]``                 1.5671       +0.157      1.5470
``weight_word[7]``                 1.5668       +0.157      1.5468
``weight_word[8]``                 1.5664       +0.157      1.5465
``weight_word[9]``                 1.5658       +0.156      1.5453
``weight_word[11]``                1.5652       +0.155      1.5441
=================================  ===========  ==========  ===========

The tree builder put two delay buffers (0.103 ns each) ahead of the weight
gates of pairs 0, 2 and 7. Behind them the X1 gate (0.25 ns) and a gated
tree of 24 sinks over 294 x 265 um already made that branch the latest.
At the tree it stood +0.090 ns after the mean by the placement estimate.
Extraction moves the ungated register tree 0.046 ns earlier against the
mean, and the gated branches 0.02 to 0.07 ns later. The tree stage was
identical in runs 29 and 30. The routed trunk net into the branch was 74
um longer in run 29 (0.145 against 0.120 pF), which added 0.024 ns. Run 30
passed by 0.004 ns on the same registers.

The partition's tree stage now takes out a delay buffer on the latest
branch while its sinks lie more than the window less a 0.07 ns drift guard
after the mean, provided every sink behind the buffer stays inside. On run
30's placement it took out two and gave 1.381 to 1.525 ns around 1.456 ns
by the placement estimate (-0.075 / +0.069), where the untrimmed tree had
+0.090 ns on the late side. Setup after the tree is unchanged (+0.196 ns),
and the tree has 35 skew pad buffers against 91. The routed and extracted
figures of the trimmed tree come from the release 1.2 build.

5. Clock insertion: layer RC against extraction
===============================================

At all 2,306 partition sinks of run 30's final database, the layer-RC
estimate of the clock arrival is short of the extracted one:

======================  ====================  ===========================
Database                estimate / extract    estimate - extract (ns)
======================  ====================  ===========================
run 30, final           0.978 (0.957-1.002)   -0.030 (-0.058 to +0.003)
run 30, routed          0.978 (0.957-1.003)   -0.030 (-0.057 to +0.004)
======================  ====================  ===========================

The error is systematic. Totalled over the 591 clock nets, the extraction
against the estimate gives:

=========  ================  ================  ================
Run        clock C           clock R           signal C
=========  ================  ================  ================
29         1.146             0.787             1.122
30         1.142             0.789             1.126
=========  ================  ================  ================

The clock nets' global route is 1.40 times their detailed length (108,554
against 77,435 um), so the 0.92 scale of the fitted RC (technology
datasheet, layer RC) does not stand for them. Their extracted capacitance
per routed length is 0.181 fF/um, against 0.13 to 0.18 fF/um for the
layers that they use: they run through the sink rows between signal wires
on both sides, with a via stack at every sink. The longer route and the
higher capacitance per length nearly cancel in capacitance, but the
resistance error is smaller than on signal nets, so the clock buffers see
14% more load than the estimate gives them.

Fitted values for clock nets (resistance 0.787, capacitance 1.146 of the
layer RC, from run 29) cannot be applied in the flow's estimate:

* ``estimate_parasitics -global_routing`` takes one layer RC for every net.
  ``set_wire_rc -clock`` has no effect after global route (one clock net
  read 30.0 fF before and after setting it to a fifth of its value).
* A round trip through the estimate's own SPEF (written by
  ``estimate_parasitics -spef_file``, clock nets scaled, read back with
  ``read_spef``) does not reproduce the estimate even unscaled: wire
  capacitances come back 5 to 15% lower (3.021 against 2.556 fF on the
  worst path's first net) and the partition's WNS moves from -0.161 to
  +0.055 ns.

Run 31 tried the other side: the clock nets were given twice the minimum
spacing in global and detailed route, so that their extraction comes
nearer to the layer RC. It was built from run 30's tree (commit 6ec08e8
with the rule added in ``flow/grt.tcl``, 8 threads) to the routed
database.

======================================  ====================  ====================
Routed partition                        run 30                run 31
======================================  ====================  ====================
global route, WNS by layer RC (ns)      -0.232                -0.213
detailed route markers, iterations 0-3  5,835 / 1,342 /       9,337 / 2,050 /
                                        1,087 / 48            1,816 / 99
routed WNS, extracted (ns)              -0.269                -0.210
clock estimate / extraction             0.978 (0.957-1.003)   1.026 (1.000-1.041)
extracted insertion, mean (ns)          1.404                 1.345
sinks about the mean (ns)               -0.120 / +0.146       -0.107 / +0.122
paths outside 5%, routed database       2 (0.9417-1.0391)     1 (0.9479-1.0483)
======================================  ====================  ====================

The spacing takes more of the clock's capacitance away than the estimate
missed: the error changes sign and keeps its size (+2.6%). On the routed
database ``cfg_rdata[30]`` comes inside (0.9427 in run 30), and the paths'
upper end rises from 1.039 to 1.048. The lower end is
``u_config.register_rdata[0]`` at 0.9479, whose 0.42 ns difference lies in
the configuration address nets (``bus_repeater_5513398``: 0.129 pF over
eight loads), not in the clock. The rule was not taken into the release,
since it does not give the clock nets their estimate and moves the
correlation's upper end toward the limit. Run 31 was carried on to a final
database with three threads (four ECO rounds and the electrical rounds, as
the flow runs them). There the upper end crosses it: 2 of 200 paths lie
outside 5%, both above (0.9708 to 1.0517, ``u_farrow_engine.w1_ii[22]`` at
1.0517 and ``w1_ii[23]`` at 1.0504), and the final WNS is +0.070 ns.

6. What was not done
====================

* A refit of the placement wire on path delays (section 1).
* Fitted clock values in the flow's estimate, which this OpenROAD cannot
  apply (section 5).
* The routed and extracted figures of the trimmed tree before the release
  build (section 4).
