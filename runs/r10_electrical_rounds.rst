.. ===========================================================================
.. r10_electrical_rounds.rst : runs 17 and 18, electrical rounds at the top
.. ===========================================================================

===============================================
Runs 17 and 18: electrical rounds after the ECO
===============================================

1. Starting point
=================

Run 16 left the top failing sign-off's electrical check alone, on pins that
its fourth ECO round had not touched.

::

    slew/func/slow_1p08V_125C: 4 pins over; worst place5409/A 3.073 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C: 3 pins over; worst place5410/X 472.6 fF (at most 300)

``place5410`` is a ``sg13g2_buf_1`` driving a ``sg13g2_buf_16`` over a strip
net that the round's route of every net made longer than its estimate. The
other pins were a configuration-bus flop (``cfg_wdata[25]``, 317 fF), a
``sg13g2_buf_1`` at 315 fF and a partition's tap output at 2.586 ns of slew.
The flow's own count on the same extraction gave the same seven pins.

2. Fix
======

The ECO keeps its four rounds, and two electrical rounds follow it
(``flow/eco_electrical.tcl``, make's ``electrical`` stamp). Each round
extracts the database before it, repairs slew, load and fanout with the ECO's
margins of a fifth, and routes only the nets that it changes, so the wires
of every other net stay as extracted. A database with no pin over a limit is
passed on as the same file, so the partition's final database and views are
unchanged and the top was not rebuilt ahead of this stage.

``repair_design`` judges a routed net by its placement estimate. On run 16's
top it found the configuration-bus flop, the 315 fF buffer and the tap
output, but changed none of them. A net that the extraction still puts over
a limit after ``repair_design`` therefore gets a stronger driver: the cell's
next size, or a ``sg13g2_buf_4`` beside a partition's or an SRAM's output
pin (``repair_design`` never sizes those drivers).

Runs 17 and 18 continue run 16's build (its fourth ECO round, with the
partition unchanged) by ``make all`` and ``make views`` at 8 threads, run 17
at commit 90472e2 and run 18 at commit 2ea519b.

3. Run 17
=========

The top's electrical rounds gave the following pin counts (slew, load,
fanout) on each round's extraction and after each repair step.

======================  ==========  ==========  ==========  ==========
Step                    Round 1     Round 1     Round 2     Round 2
                        extracted   repaired    extracted   repaired
======================  ==========  ==========  ==========  ==========
Slew                    4           0           2           0
Load                    3           0           0           0
Fanout                  0           0           0           0
======================  ==========  ==========  ==========  ==========

Round 1 added 6 cells, resized 3 and rerouted 21 nets in 17 minutes, round
2 added 2 cells and rerouted 4 nets in 14 minutes, each with 0 router
violations and 0 antenna nets. Round 2's two slew pins were the other tap
output, which had been under its limit and read 2.63 ns after the net beside
it was buffered. The final extraction read setup +0.080 ns at slow and hold
+0.151 / +0.053 ns with the kit's Liberty.

Sign-off (``signoff run signoff/mistassini_dbf.toml --record``, with run 16's
partition sign-off in place) then missed by one pin, which round 2's reroute
had put just over its limit:

::

    OPEN  electrical   17 of 19 items passed, 83 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cfg_master.cfg_wdata[12]$_DFF_PN0_/Q 300.2 fF (at most 300)
    SIGNOFF OPEN mistassini_dbf (not signed off): 28 passed; open: electrical

Setup passed at +0.339 ns and hold at +0.059 ns. Flat timing, scan shift
through all 11 chains, the reset simulation, the target check (596 targets,
0 missed) and the IR script (0.11% and 0.12%) passed on this database.

The stronger-driver step now also takes a net within a tenth of its limit
(commit 2ea519b). On run 17's final database that selects three nets: the
flop above, the other tap output at 2.39 ns and an observation SRAM's enable
at 0.57 ns against 0.60.

4. Run 18
=========

Run 18 repeated both electrical rounds on the same fourth-round database with
the margin of a tenth. The partition's rounds found no pin over a limit and
passed its database on, so its final database and views are the same files
as run 16's (compared byte for byte). The top's rounds gave the counts
below.

======================  ==========  ==========  ==========  ==========
Step                    Round 1     Round 1     Round 2     Round 2
                        extracted   repaired    extracted   repaired
======================  ==========  ==========  ==========  ==========
Slew                    4           0           2           0
Load                    3           0           0           0
Fanout                  0           0           0           0
======================  ==========  ==========  ==========  ==========

Round 1 added 7 cells (two of them buffers at partition tap outputs), resized
6 (five of them drivers upsized after ``repair_design``) and rerouted 33 nets
in 21 minutes. The router's search and repair moved a third tap output
(``tap_data[268]`` from 0.340 to 0.407 pF, 2.64 ns of slew), which round 2
buffered, rerouting 2 nets in 13 minutes. Both rounds ended with 0 router
violations and 0 antenna nets. On the final extraction no pin was within a
tenth of its slew or load limit with the kit's Liberty.

The top's stages after the fourth ECO round are listed below (setup at slow,
hold at slow and fast, in ns, with the kit's Liberty).

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Round 4 of the ECO, extracted   +0.089     0.0        +0.151     +0.048
Electrical round 2, extracted   +0.094     0.0        +0.152     +0.051
Final, extracted                +0.088     0.0        +0.151     +0.053
==============================  =========  =========  =========  ==========

Sign-off was run at commit 52c5d31, which removes the electrical row from
the pending list (a first run at 2ea519b, with the row still listed, gave
"nothing fails under the pending row mistassini_dbf:electrical: remove the
row" and was stopped).

::

    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        39 of 39 items passed, 98 s
    PASS  ir           2 of 2 items passed, 668 s
    PASS  mutants      2 of 2 items passed, 701 s
    PASS  lvs          12 of 12 items passed, 772 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS mistassini_dbf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The figures that it recorded (``runs/signoff.csv``) are below, with run 16's
fourth round for comparison.

==========================  ===============  ===============
Figure                      Run 16           Run 18
==========================  ===============  ===============
Setup slack at slow (ns)    +0.348           +0.348
Hold slack (ns)             +0.059           +0.059
Slew and load pins over     4 and 3          0 and 0
IR drop, worst rail         0.074%           0.074%
Power (mW)                  61.34            61.34
Cell area (um2)             206,836          207,018
Wire length (um)            1,804,280        1,802,530
==========================  ===============  ===============

The worst slew at sign-off is now an SRAM address pin (0.533 ns against
0.595), the worst load an SRAM output (15 fF against 64), and the worst
fanout 8 against 8.

The project's own scripts pass on this database: scan shift through all 11
chains, the four-state reset simulation, the target check (596 targets, 0
missed) and the IR script (VDD 0.112%, VSS 0.122% against 0.8%). The clock
report at slow gives 2.732 to 3.516 ns at the top's flops on ``clk``
(spread 0.784 ns), 1.027 to 1.700 ns at the four partition clock pins and
1.117 to 1.386 ns at the ``ring_clk`` flops.

Flat timing across both levels passes: setup +0.011 ns at slow, inside the
partition as in run 16, and hold +0.022 ns at fast. The worst boundary paths
are listed below (slack in ns).

=====================  =========  =========================================================
Boundary               Slack      Path
=====================  =========  =========================================================
Top to partition       +0.553     ``u_capture.busy`` to u_partition0's
                                  ``u_predistorter.operand_tap`` (setup, slow)
Partition to top       +0.335     u_partition3's ``u_config.read_done[0]`` to
                                  ``u_ring_bridge.read_data[29]`` (setup, slow)
Top to partition       +0.298     ``u_cfg_master.cfg_addr[9]`` to u_partition2's
                                  ``u_config.table_select`` (hold, fast)
Partition to top       +0.254     u_partition2's ``tap_word[63]`` to
                                  ``u_capture.tap_word[63]`` (hold, fast)
=====================  =========  =========================================================

Commit ca414c5 then made the margin step list every pin. It had asked the
timer for 1,000 pins, which come sorted by slack rather than by their ratio
to the limit, so SRAM pins could fill that list ahead of cell pins. Both
electrical rounds were run again at ca414c5 on the same build, and each
wrote a database identical byte for byte to run 18's, so make rebuilt
nothing after them and run 18's sign-off stands for that commit.

5. Open
=======

Both levels now give SIGNOFF PASS: the partition from run 16 (its database
is unchanged), the top from run 18. The set-up correlation stays at 20 of
200 paths outside 5% on run 16's partition and is the one open row.

The two runs continue run 16's build rather than starting from an empty
build folder. Every stage before the electrical rounds has the same input
content as in run 16 (the stamps were not rewritten), and run 16 built those
stages from a clean checkout at the same thread count, apart from the fourth
ECO rounds, which were run by the recipe's commands. A full ``make signoff``
from a clean checkout of the final commit was not run, since it takes longer
than the time that was left. The partition alone was rebuilt from a clean
checkout of commit 52c5d31 (``make views LEVEL=element_partition
THREADS=8``, 107 minutes): every stage database from synthesis to the final
one, the netlist, the SDC, the abstract and the three timing views are
identical byte for byte to run 16's, and the GDS and SPEF differ only in
their time stamps (the SPEF's ``*DATE`` line, and the date records of the
GDS library and its 237 structures). The top's stages from scan onward read
those views, so a clean build of the top at 8 threads starts from the same
inputs as run 16's; that build was not run.

``make handoff`` refilled the hand-off folder from run 18 without rebuilding
any stage. The stricter antenna probe of run 15 was not repeated.
