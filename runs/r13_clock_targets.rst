.. ===========================================================================
.. r13_clock_targets.rst : clock trees against skew and insertion targets
.. ===========================================================================

===============================================
Clock trees with skew and insertion targets
===============================================

1. Starting point
=================

No level had a skew or insertion target, and the tree builder's macro tree
carried the four partition clock pins at the top. Run 18's final top and run
16's final partition, timed on their own extraction by the new clock report,
gave the figures below at slow (late arrivals).

::

    partition clock pins    4     1.152     1.700     1.411     0.548     0.673
    partition registers   331     3.186     3.516     3.315     0.330     0.694
    MISS partition pin spread 0.548 ns (u_partition3/clk 1.152 to u_partition2/clk 1.700), at most 0.050
    partition registers' mean 3.315 ns, +0.565 ns from the reference

The top's registers at the partition pins were clocked 0.57 ns after the
partitions' mean register arrival, and the pins lay 0.55 ns apart. Inside the
partition the registers spread over 0.268 ns at 1.853 ns of insertion. Flat
timing passed, with +0.011 ns inside the partition and +0.335 ns on the
boundary paths.

For the comparison below the old flow's trees were built again, on run 19's
placed partition and on the top's placed database of runs 16 to 18. The
macro tree left ``u_partition3/clk`` at 1.164 ns of
slew, and the tree builder had kept placement's buffer on the ``clk`` net
664 um east of the pin as the root of the whole top tree.

2. Change
=========

The targets are derived in the block specification, section 9.1, and stand in
the level files. ``flow/cts.tcl`` now builds the trees as follows.

* Placement's buffers on a clock port net are removed, and after the tree each
  clock pin drives one buffer beside it.
* At the top the partition clock pins are taken off before the tree and fed
  by a binary trunk from the ``clk`` pin buffer, in the strip's top row, with
  a stage at least every 500 um and equal stages on sibling branches. Pins
  and rows are found by query.
* The tree builder runs with buffers up to 300 um apart and clusters of
  100 um in the partition (200 and 100 um at the top), against 100 and 60 um
  before.
* A group of sinks behind one driver that arrives more than 0.15 ns before
  the latest sink gets one ``sg13g2_buf_8`` stage (about 0.11 ns at slow).
* At the top, stages after the pin buffer balance the mean of the registers
  at partition pins against the mean pin arrival plus the view's insertion
  delay (1.339 ns at slow), to within 0.05 ns.
* An SRAM clock pin more than 100 um from a leaf with room gets a copy of the
  nearest leaf buffer beside it (the top's reference SRAM had been hung on a
  leaf 694 um away, at 0.34 ns of slew).

``scripts/clock_report.tcl`` judges the targets at one corner and exits 1 on
a miss. ``make signoff`` runs it at slow and fast on both levels.

3. Runs
=======

The partition is run 19's placed database at the 396-row outline. The top is
the placed database of runs 16 to 18 at the old outline, linked with run 16's
partition views. Each went through ``flow/cts.tcl`` at commit b1f4bc4
(before) and at commit 15fa20a (after), with 1 to 3 threads. The figures are
from the clock-tree database (``6_cts.odb``) with propagated clocks and
placement estimates.

The partition's figures are listed below.

=====================================  ============  ============  ============  ============
Figure                                 Before, slow  After, slow   Before, fast  After, fast
=====================================  ============  ============  ============  ============
Register arrival (ns)                  1.655-1.968   1.423-1.578   0.821-1.081   0.713-0.882
Register skew (ns)                     0.312         0.155         0.260         0.169
Spread with OCV (ns)                   0.516         0.340         0.369         0.271
Insertion delay, mean (ns)             1.817         1.482         0.919         0.790
Table SRAM clock pins (ns)             1.879-1.899   1.481-1.520   0.981-1.003   0.854-0.883
Sinks outside the 0.15 ns window       51            0             20            0
Clock power, default activity (mW)     7.57          6.97          12.43         11.45
Setup WNS after the stage (ns)         -0.100        +0.102
Hold WNS after the stage (ns)          +0.182        +0.082        +0.025        +0.048
=====================================  ============  ============  ============  ============

The tree has 645 cells after (56 of them skew stages and 3 SRAM leaf copies)
against 721 before, and hold repair added 304 buffers against 421. The tree
stage read -0.366 ns with the new tree before repair, against -0.557 ns.

The top's figures are listed below. The reference is the mean partition pin
arrival plus the view's insertion delay (1.339 ns at slow, 0.621 ns at fast).

=====================================  ============  ============  ============  ============
Figure                                 Before, slow  After, slow   Before, fast  After, fast
=====================================  ============  ============  ============  ============
Partition clock pins (ns)              1.667-1.763   1.385-1.389   0.925-1.117   0.782-0.787
Partition pin spread (ns)              0.096         0.004         0.192         0.005
Worst clock pin slew (ns)              1.164         0.175         0.965         0.161
Top flop arrival (ns)                  3.061-3.459   2.688-2.806   1.483-1.684   1.336-1.462
Top flop skew (ns)                     0.397         0.118         0.201         0.126
Reference (ns)                         3.045         2.726         1.638         1.405
Registers at partition pins, mean      +0.263        +0.000        -0.025        -0.030
against the reference (ns)
Sinks outside the 0.15 ns window       1019          0             8             0
Clock power, default activity (mW)     7.33          6.13          11.84         9.93
Setup WNS after the stage (ns)         -0.017        +0.041
Hold WNS after the stage (ns)          +0.110        +0.185        +0.042        +0.047
=====================================  ============  ============  ============  ============

The top's tree has 472 cells after (11 trunk stages, 38 skew stages and 7
balance stages on the register side) against 530, and hold repair added 263
buffers against 451. The trunk alone brings the pins to 1.39 ns, while the
register tree reaches its flops at about 2.0 ns, so the registers wait about
0.7 ns behind the pin buffer for the partitions' 1.34 ns inside.

The clock report's lines for the top after the change, at slow:

::

    PASS partition pin spread 0.004 ns (u_partition0/clk 1.385 to u_partition1/clk 1.389), at most 0.050
    PASS partition pin insertion delay 1.387 ns, at most 1.500
    reference    2.726 ns: pins 1.387 and the view's insertion delay 1.339
    PASS 0 of 1127 clk sinks outside 2.726 +- 0.150 ns (earliest u_capture.tap_word[38]$_DFF_PN0_/CLK 2.688, latest u_capture.u_reference_ram.u_macro/A_CLK 2.833)

4. Routed top
=============

The top's clock-tree database was routed by ``flow/grt.tcl`` and
``flow/route.tcl`` at commit 15fa20a (0 router violations, one antenna net
left after one repair round, 37 minutes at 3 threads) and extracted by
``flow/extract.tcl``. The ECO stage was not run. Before is run 16's routed top
(``7_route.odb``) on the extraction that its first ECO round read. Both are
at the same stage.

=====================================  ============  ============  ============  ============
Figure                                 Before, slow  After, slow   Before, fast  After, fast
=====================================  ============  ============  ============  ============
Partition clock pins (ns)              1.279-1.819   1.354-1.394   0.599-0.795   0.592-0.615
Partition pin spread (ns)              0.540         0.039         0.196         0.023
Worst clock pin slew (ns)              0.343         0.128         0.235         0.056
Top flop arrival (ns)                  3.196-3.656   2.630-2.788   1.361-1.571   1.170-1.240
Top flop skew (ns)                     0.460         0.158         0.210         0.071
Reference (ns)                         2.875         2.709         1.307         1.221
Registers at partition pins, mean      +0.568        -0.024        +0.193        -0.029
against the reference (ns)
Sinks outside the 0.15 ns window       1127          0             1019          0
Clock power, default activity (mW)     7.82          6.61          12.10         10.15
Setup WNS, extracted (ns)              -0.819        -0.957
Hold WNS, extracted (ns)               +0.077        +0.183        +0.012        +0.033
=====================================  ============  ============  ============  ============

The route moved the trunk's pins apart by 0.035 ns, within the 0.05 ns
target, while the macro tree's pins had moved from 0.10 ns to 0.54 ns apart.
The worst setup path is the update engine's product path in both databases,
inside the top. Its launch register now arrives 0.156 ns after its capture
register, CRPR credited, against 0.061 ns before, which accounts for most of
the 0.14 ns. A path from the ring side's held address to ``u_capture.skip_count[4]``,
a crossing bounded at 7.0 ns without clock latency, also reads -0.172 ns
against +0.078 ns before, so its data path came out 0.25 ns longer. The ECO stage repaired run 16's routed top from -0.819 ns and was not
run here.

5. Bad input
============

``scripts/clock_report_bad.sh`` plants three ``sg13g2_buf_4`` stages in front
of ``u_partition2/clk`` and three in front of the clock pin of one register
at a partition pin (``tests/cases/clock_bad.tcl``) and runs the report on the
result. It failed as it must, naming both faults.

::

    MISS partition pin spread 0.597 ns (u_partition0/clk 1.385 to u_partition2/clk 1.982), at most 0.050
    MISS 474 of 1127 clk sinks outside 2.874 +- 0.150 ns (earliest u_capture.tap_word[38]$_DFF_PN0_/CLK 2.688, latest u_capture.armed$_DFFE_PN0P_/CLK 3.112)

6. Not run
==========

The top was routed but not taken through the ECO stage. The partition's views were not rewritten, so the top was balanced
to run 16's view, and its pin still carries the 0.246 pF of that view. Flat
timing, sign-off and the ECO stage were not run. The top was built at the old
outline, not the 396-row one.
