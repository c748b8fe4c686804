.. ===========================================================================
.. r18_model_check.rst : hand-off timing models with on-chip variation
.. ===========================================================================

==================================================
Hand-off timing models with the on-chip variation
==================================================

1. Material
===========

The partition and top of run 20 (the closing build, ``/var/cache/mdbf-close``
at commit b299970) were copied into ``/var/cache/mdbf-model/build``: each
level's final netlist, its SPEF and its timing views at every corner. The
copies were checked against their source by checksum before each level's
runs. The scripts ran from branch ``model`` at commit 845f711 (the later
commits change only documents), in sessions of one or two threads. The
script was developed on a copy of the same build's first ECO round and
reached the same verdicts there.

2. Cause
========

``write_timing_model`` leaves the SDC's 5% derate out of every arc. A chip
session derates a model's clock-to-output arcs as cell delays, so late
clock-to-output agrees with flat timing, but it sets no derate on setup and
hold figures, and it takes early and late clock-to-output from one table.
Run 20's partition views show all three effects in the model check.

::

    slow_1p08V_125C  cfg_addr[*]            setup     10      0.136     -0.102        0.238
    slow_1p08V_125C  cfg_rdata[*]           setup     32      0.203      0.202        0.001
    slow_1p08V_125C  cfg_rdata[*]           hold      32      1.836      0.926        1.699
    slow_1p08V_125C: 789 port checks compared, 5 untimed in both, 1 not judged, 488 faults at a tolerance of 0.05 ns

The input figures are optimistic by the derate on the data path and the
capture clock, 0.24 ns at most at slow. The read-data outputs are exact at
setup, and optimistic at hold by the spread between their shortest and
longest paths from the clock, since their hold is timed with the late
table. A second timing group with the early tables between the same pins
was tried and had no effect: OpenSTA gives both arcs the first group's
delays.

3. Change
=========

``make handoff`` now runs ``flow/handoff_models.tcl`` on every copied
model. It times the block twice, with the SDC's derate and without, and
moves each setup and hold figure by the underated less the derated worst
slack of its pin, data transition and clock, with the change of the
budget's reference arrival taken out. It writes an early copy of each model
(``<block>_early_<corner>.lib``) whose clock-to-output is the block's early
arrival over the early derate, for the chip to read as the min library. At
the top, the derated figures come from the flat netlists of both levels,
because the top's model was written through the partition's model.

``scripts/model_check.tcl`` takes ``LEVEL`` for the partition, reads an
early copy beside the model with ``read_liberty -min``, and lists the
model's supply pins (``VDD``, ``VSS``, pins without timing that the flat
netlist lacks) apart instead of as faults. Its bad case now also plants an
early copy whose output is 1 ns slower, and fails at both levels.

4. Results
==========

The model check's largest differences per group of ports are listed below,
before (the flow's views) and after (the hand-off models), as model less
flat slack in ns.

=========  =================================  ==========  ===========  ===========  ===========  ===========
Level      Ports                              Models      Setup, slow  Hold, slow   Setup, fast  Hold, fast
=========  =================================  ==========  ===========  ===========  ===========  ===========
Partition  Broadcast inputs                   views       +0.151       +0.117       +0.061       +0.050
Partition  Broadcast inputs                   hand-off    +0.000       +0.000       +0.000       +0.000
Partition  Configuration and tap inputs       views       +0.238       +0.109       +0.097       +0.046
Partition  Configuration and tap inputs       hand-off    +0.000       -0.000       +0.000       -0.000
Partition  Element outputs                    views       +0.002       +0.052       +0.001       +0.032
Partition  Element outputs                    hand-off    +0.002       -0.000       +0.001       -0.000
Partition  Read-data and tap outputs          views       +0.001       +1.699       +0.001       +0.622
Partition  Read-data and tap outputs          hand-off    +0.001       -0.000       +0.001       -0.000
Partition  Scan inputs                        views       +0.096       +0.121       +0.042       +0.051
Partition  Scan inputs                        hand-off    -0.012       +0.012       -0.004       +0.004
Partition  Scan outputs                       views       +0.001       +0.041       +0.001       +0.027
Partition  Scan outputs                       hand-off    +0.001       -0.000       +0.001       -0.000
Block      Beam and observation inputs        views       +0.160       +0.169       +0.069       +0.073
Block      Beam and observation inputs        hand-off    -0.004       +0.007       -0.002       +0.002
Block      Element outputs                    views       +0.031       +0.082       +0.012       +0.051
Block      Element outputs                    hand-off    +0.001       -0.000       +0.001       -0.000
Block      Ring inputs                        views       +0.200       +0.111       +0.077       +0.045
Block      Ring inputs                        hand-off    -0.004       +0.005       -0.002       +0.002
Block      Ring outputs                       views       +0.000       +0.029       +0.000       +0.020
Block      Ring outputs                       hand-off    +0.000       +0.000       +0.000       -0.000
Block      Scan inputs                        views       +0.508       +0.199       +0.247       +0.082
Block      Scan inputs                        hand-off    -0.005       +0.015       -0.002       +0.006
Block      Scan outputs                       views       +0.029       +0.064       +0.010       +0.046
Block      Scan outputs                       hand-off    +0.000       +0.000       +0.000       -0.000
=========  =================================  ==========  ===========  ===========  ===========  ===========

The totals are listed below.

===========  =========  =============  ======================  ==================
Level        Corner     Checks judged  Faults, before / after  Range after (ns)
===========  =========  =============  ======================  ==================
Partition    slow       784            488 / 0                 -0.014 to +0.012
Partition    fast       784            273 / 0                 -0.005 to +0.004
Block        slow       1,132          634 / 0                 -0.019 to +0.015
Block        fast       1,132          172 / 0                 -0.008 to +0.006
===========  =========  =============  ======================  ==================

The block's closing lines after the change read:

::

    slow_1p08V_125C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    fast_1p32V_m40C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns

The largest setup correction is at the block's scan inputs that pass through
a partition (``scan_in[4]`` 3.363 ns in the model against 2.855 ns flat at
slow before, 2.842 ns after). Those inputs, and the partition's scan inputs,
keep the largest remainder, 0.012 to 0.019 ns either way, which was not
broken down. With the hand-off models' first library read alone, so without the
early copy, the block still fails at slow (461 faults, element outputs up
to 0.077 ns optimistic at hold) and the partition at both corners (186 and
125, read-data outputs 1.699 and 0.622 ns), so the early copy is needed.

The bad case fails as it must at both levels:

::

    model_check: slow_1p08V_125C ring_in_valid setup: absent from the model session
    model_check: slow_1p08V_125C ring_out_data[0] hold: model 2.585 ns, flat 1.606 ns, 0.979 ns optimistic
    model_check: slow_1p08V_125C ring_out_valid setup: model 29.375 ns, flat 28.325 ns, 1.050 ns optimistic
    model_check: slow_1p08V_125C cfg_valid setup: absent from the model session
    model_check: slow_1p08V_125C cfg_rvalid hold: model 1.488 ns, flat 0.506 ns, 0.982 ns optimistic
    model_check: slow_1p08V_125C tap_valid setup: model 2.848 ns, flat 1.797 ns, 1.051 ns optimistic

5. Not run and open
===================

``make handoff`` as a whole was not run, because it rebuilds the views of
both levels first. Its new loop ran on the partition's copies alone
(taken from ``make -n handoff``), and wrote the same libraries as the
direct runs with the kit revision in every ``comment``. The block's models
were corrected by direct runs of ``flow/handoff_models.tcl`` at slow,
typical and fast in ``func``, and at slow in ``shift`` on a shift view
written here by ``flow/shift_view.tcl``. The block's ``shift`` models at
typical and fast were not made.

The model check covers ``func`` at slow and fast. The typical corner and
the ``shift`` models are corrected but not checked. In ``shift`` the
block's ``rst_n`` figure moves by 3.42 ns at slow, because the partition's
views, which are written in ``func``, do not show the reset reaching the
partition's flops, and the flat netlists do. The reset pins stay unjudged
(``rst_n`` at slow: 5.069 ns in the model, 3.974 ns flat). The early
copies were read by OpenSTA alone, and no other tool's handling of the
max and min pair was tried.

The flow's views stay as they were. The top's flow reads them and derates
the partition's clock-to-output as a cell, but sets no derate on the
partition's setup and hold figures and takes its hold from the late
clock-to-output table. The top's own timing of paths into and out of the
partitions is therefore optimistic by the partition's figures above (up to
0.24 ns at setup into the configuration inputs and 1.70 ns at hold from
the read-data outputs, at slow), which only the flat timing of sign-off
sees. That was not changed here.

6. Run 22
=========

The model check was run again on the hand-off models of run 22, the release
build (commit 3debb81, release v1.0), at both levels and at slow and fast.
Its flat sessions read that build's final netlists and SPEF, and the script
and constraints were those of the same commit. The flat reports begin with
the reference arrivals below (block, then partition, at slow).

::

    # reference clk 2.299223 2.601261
    # reference ring_clk 1.123390 1.278897
    # reference clk 1.154383 1.318583

The partition's closing lines read:

::

    slow_1p08V_125C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    fast_1p32V_m40C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns

The block's closing lines read:

::

    slow_1p08V_125C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    fast_1p32V_m40C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns

The totals are listed below beside the flow's views and the hand-off
models' first library read alone, as in section 4.

===========  =========  =============  ==========================  ==================
Level        Corner     Checks judged  Faults, views / hand-off /  Range, hand-off
                                       first library alone         (ns)
===========  =========  =============  ==========================  ==================
Partition    slow       784            480 / 0 / 178               -0.016 to +0.014
Partition    fast       784            271 / 0 / 125               -0.006 to +0.004
Block        slow       1,132          639 / 0 / 462               -0.019 to +0.020
Block        fast       1,132          178 / 0 / 3                 -0.008 to +0.008
===========  =========  =============  ==========================  ==================

The extremes are again scan inputs (the block's ``scan_in[4]`` at slow,
2.875 ns in the model against 2.894 ns flat at setup and 1.481 ns against
1.461 ns at hold). The first library alone is optimistic at hold by up to
0.084 ns at the block's element outputs and 1.401 ns at the partition's
read-data outputs, both at slow. The reset pins stay unjudged (the block's
``rst_n`` at slow: 4.957 ns in the model, 3.775 ns flat). The typical corner
and the ``shift`` models were not checked.
