.. ===========================================================================
.. r07_eco_and_signoff_corners.rst : run 14, ECO stage and extraction corners
.. ===========================================================================

=========================================================
Run 14: calibrated set-up, ECO stage and sign-off corners
=========================================================

1. Partition stages
===================

Run 14 is the first run with the calibrated set-up (plan section 11.1). It
started from the frozen RTL, with two flow changes against run 13: clock nets
over the fanout limit are split behind buffers after the tree, and a new ECO
stage repairs the routed database on its own extraction. The stages of the
partition's final build are listed below (setup at slow, hold at slow and
fast, in ns).

=============================  =========  =========  =========  =========
Stage                          Setup WNS  Setup TNS  Hold slow  Hold fast
=============================  =========  =========  =========  =========
Floorplan, without wires       +0.892     ``-``      ``-``      ``-``
Placed, ideal clocks           +0.069     0.0        -0.341     -0.139
Tree and repair (6_cts)        -0.196     -0.7       +0.035     +0.037
Global route and repair        -0.364     -3.1       +0.224     +0.062
Routed, extracted at slow      -0.404     -5.6       +0.240     +0.058
ECO round 1, extracted         -0.046     -0.1       +0.250     +0.060
ECO round 2, final extracted   +0.026     0.0        +0.195     +0.028
=============================  =========  =========  =========  =========

The tree split the two gated roots that run 13 had left with 16 loads. The
set-up's new layer RC read 0.2 ns less pessimistic at global route than run
13's (-0.364 against -0.577 ns). Detailed routing ended with 0 violations.

2. ECO stage
============

The first ECO, on the nominal extraction, brought the partition from -0.129
to +0.012 ns and cleared the flow's own slew and load check. Its sign-off run
then failed on two checks that the nominal extraction had passed.

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
            u_tap1_table.u_macro/B_DOUT[20] 69.18 fF (at most 64)
    FAIL  slack        37 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.031037 ns (at least 0),
            cfg_addr[9] to u_config.register_rdata[23]$_DFF_PN0_/D
            fail output_setup/func/slow_1p08V_125C: -0.062032 ns (at least 0),
            u_config.read_done[0]$_DFF_PN0_/Q to cfg_rdata[26]
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
    capacitance times 1.12 and 0.88

The flow had given every corner the nominal extraction. The ECO and final
stages now scale the capacitance as sign-off does, which moved the routed
partition from -0.129 to -0.404 ns at slow. Two further causes were found in
the reports:

* The SRAM read-data pins drive their registers over wires of up to 280 um
  (the registers sit near the south pin window), and repair_design leaves
  macro-driven nets alone. The ECO now buffers every SRAM output whose
  register lies over 50 um away (115 buffers).
* The ECO's estimates of the nets that it changed read about 0.1 ns better
  than the extraction that followed. The ECO runs in two rounds, each on the
  extraction of the database before it, with a setup margin of 0.1 ns.

Cells in the bands in front of the table SRAMs' pins are moved out in the
ECO, with a temporary blockage over the whole band that the legalizer
honours. The band had to be taken past the macro's ends by the halo, as the
target check takes it.

3. Partition sign-off
=====================

A full ``signoff run signoff/element_partition.toml --record`` of the final
database (two ECO rounds, sign-off's RC corners) passed every check. Its
figures are in ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1330 s
    SIGNOFF PASS element_partition: 28 passed; not applicable: frozen,
    rebuilt, levels, goals, faults, record

The figures below are the sign-off run's own.

==================================  ==============================
Figure                              Value
==================================  ==============================
Setup slack, slow, func             +0.134 ns
Hold slack, fast, func              +0.077 ns
Shift setup, slow                   +15.790 ns
Clock latency (mean), skew          1.698 ns, 0.239 ns
Static IR drop                      0.048% (0.58 mV)
Power at the workload               14.4 mW
DRC markers, router violations      0, 0
Mutants, control mutants            93.3%, 95.0%
Lines, branches                     100%, 99.0%
Placed cells, cell area             27,205, 402,891 um2
==================================  ==============================

The project's own scripts on the same database: scan shift through both
chains (1,152 and 1,150 flops) passes, the four-state reset simulation
passes, the IR script gives 0.138% on VDD and 0.208% on VSS at an activity
of 0.2 against 1.2%, and the clock report gives 1.445 to 1.895 ns at the
flops (spread 0.450 ns) and 0.370 ns at the port registers. The target check
on the placed database still finds two cells in the halo past the ends of
the table SRAMs' bands (a tie cell and a gate); the ECO moves them, and the
final database is clear of the bands.

4. Update engine
================

The top's update engine was the top's worst path in run 13. Its RTL was
changed three times in this run, each time for a report line, as plan
section 12.4 lists: nibble multiplies with a registered sum (run 13's
sign-off, -0.669 ns), the rounding offset loaded a beat ahead (run 14's
placed top, -0.099 ns), and a carry-select accumulate adder (run 14's top at
global route, -0.823 ns through a 32-bit ripple chain). The top's
register-to-register slack without wires went from +0.398 to +1.65 ns in the
engine. The bench, coverage and mutants pass at the top after each change.

5. Set-up correlation
=====================

The comparison of plan section 11.2 was made on the final database: 20 of
200 paths lie outside 5% against the slow corner's extraction, all of them
configuration-bus port paths (ratios 0.846 to 1.025, median 0.999), and no
stage margin is optimistic. The run's own fit of the layer RC was tried as a
third attempt and gave 118 of 200 outside, because the ratios spread over
18% whatever the RC.

6. Top
======

The top was built on the signed-off partition's views with the update
engine changes. The stages are listed below.

=============================  =========  =========  =========  =========
Stage                          Setup WNS  Setup TNS  Hold slow  Hold fast
=============================  =========  =========  =========  =========
Placed, ideal clocks           +0.206     0.0        -0.590     -0.245
Tree and repair (6_cts)        +0.083     0.0        +0.068     +0.042
Global route and repair        -0.257     -1.0       +0.124     +0.051
Routed, extracted at slow      -0.624     -16.6      +0.123     -0.021
ECO round 1, estimate          +0.120     0.0        +0.137     +0.053
=============================  =========  =========  =========  =========

Global routing had no overflow with the 1,584 partition-pin diodes, and the
detailed route ended with 0 violations and one antenna net. The three
TopMetal1 straps that run 13 had carried into the partitions' obstruction now
stop short of them, because no partition strap lies under them.

The ECO's first round repaired 63 slew and 99 load misses (100 buffers) and
brought the estimate to +0.120 ns, but its detailed route did not finish.
It went from 13,183 violations to 12 in ten iterations (about 40 minutes),
then, after the antenna round, stayed at 26 violations in a single
iteration for over 20 minutes, and was stopped. The ECO changed fewer than
200 cells, so the cause is the strip's rerouting of long broadcast and
partition nets whose wires the ECO removed, which is left for the next run.
The top's final stage was therefore run on the routed database without the
ECO (``7_eco.odb`` is a copy of ``7_route.odb`` in this run).

The extracted worst path is a crossing from the ring node's held address to
the capture's skip counter, bounded by ``set_max_delay`` at one ``clk``
period less uncertainty:

::

    Startpoint: u_ring_node.held_address[13]$_DFF_P_ (ring_clk)
    Endpoint: u_capture.skip_count[2]$_DFFE_PN0P_ (clk)
                                7.000    7.000   max_delay
                                        -0.624   slack (VIOLATED)

The full ``signoff run signoff/mistassini_dbf.toml --record`` of that
database gave the following verdict and lines.

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: reference_word[10] on
            Metal3 at _09528_/A2 (ratio 274.20, at most 200.00)
    OPEN  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 47 pins over; worst
            partition_antenna_1209/A 2.793 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 76 pins over; worst
            place4403/X 825.2 fF (at most 600)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.51191 ns (at least 0),
            u_cfg_master.cfg_addr[5]$_DFF_PN0_/Q to u_partition0/cfg_addr[5];
            35 of 3338 endpoints miss
    PASS  lvs          12 of 12 items passed, 806 s
    PASS  drc          3 of 3 items passed, 843 s
    SIGNOFF FAIL mistassini_dbf (not signed off): 27 passed; failed:
    antenna; open: slack, electrical; not applicable: frozen, rebuilt,
    faults, record

The top's DRC ran to the end for the first time (14 minutes, without the
kit's extra rules, as at a release of a block over 10,000 cells), with 0
markers, and LVS is clean with the signed-off partition inside. Hold is met
(+0.016 ns at fast), and routing, clocks, IR drop (0.069%), levels and goals
pass. The remaining misses are those the ECO stage is for: the load of the
configuration bus and broadcast drivers across the strip, slew at the
partition-pin diodes, and the one antenna net that the route stage's single
antenna round left.

The project's own scripts on the top's final netlist: scan shift through all
11 chains passes, the four-state reset simulation passes, the target check
passes (596 targets), the IR script gives 0.110% on VDD and 0.116% on VSS
against 0.8%, and the clock report gives 2.82 to 3.63 ns at the top's flops
and a spread of 0.416 ns at its port registers. Flat timing across both
levels gives -0.987 ns at slow (top to partition, ``cfg_addr``, TNS -35.1
ns) and -0.021 ns of hold at fast.

7. Not run
==========

The top's ECO stage was stopped, so its second round, the top's timing views
and the hand-off copy were not made in this run. The partition's views were
written, and the partition is signed off. A CI dry run of this state (fresh
clone, empty HOME, system Python) passed 8 of 9 steps and failed the model
tests, because pytest was missing for the system Python; the CI script now
installs it from Debian's packages, and the model tests then pass (58).
