.. ===========================================================================
.. r17_outline.rst : run 19, both levels on the outline at 52%
.. ===========================================================================

=========================================
Run 19: the outline at 52% utilization
=========================================

1. Change
=========

Runs 14 to 18 built the partition on 398 rows (680.64 x 1515 um) and the top
on a 2840.96 x 1915 um die, 5.440 mm2, which misses the specification's
outline goals of at most 1,026,100 um2 for the partition and 5,419,000 um2 for
the top. The block specification, section 12.2, derives the outline from the
synthesized partition. At commit b1f4bc4 the partition has 396 rows
(680.64 x 1507.44 um, core 4.8 3.78 675.36 1500.66 um) and the top a
2840.96 x 1907.44 um die (core 14.88 15.12 2826.72 1892.44 um). Pin windows,
keep-out bands, SRAM places, the grid and the top's strip follow by query.

The target check now also holds the partition to the row count that puts
the core nearest 52%. On run 16's floorplan it failed as it should.

::

    MISS outline: 398 rows, 396 put the core at 52.0%

2. Results
==========

Both levels were built at 8 threads from commit b1f4bc4's flow (worktree at
79d3c1b, which changes no flow file). The partition reached its views, and
the top its placement. The figures below come from the stage reports.

=====================================  =================  ========================
Figure                                 Run 16 (398 rows)  Run 19 (396 rows)
=====================================  =================  ========================
Partition die area (um2)               1,031,170          1,026,023
Partition core utilization, floorplan  51.7%              52.0%
Partition core utilization, placed     ``-``              55.0% (rows 44.8%)
Partition setup, clock tree (ns)       ``-``              -0.101
Partition setup, global route (ns)     ``-``              -0.227, no overflow
Partition router violations            0                  0
Partition ECO rounds 1 / 2 / 3 (ns)    ``-``              -0.450 / -0.008 / +0.028
Partition final setup (ns)             +0.011             +0.063
Partition final hold slow / fast (ns)  +0.256 / +0.059    +0.192 / +0.056
Partition cells without fill           ``-``              26,707
Top die area (um2)                     5,440,438          5,418,968
Top placed setup (ns)                  ``-``              +0.145
Top placed hold slow / fast (ns)       ``-``              -0.665 / -0.277
Top cells at placement                 ``-``              9,613
=====================================  =================  ========================

The final figures are the flow's, with the kit's Liberty and the flow's
extraction. The run-16 column gives only what its records hold. The top's
hold figures come before the clock tree and its hold repair.

3. Not run
==========

The partition's ``signoff run --record`` was started on run 19's final
database, and the top was waiting for the clock-tree changes of runs 20 and
later. The machine that held run 19 was replaced before either finished, and
its databases were lost, so run 19 has no sign-off verdict and no top past
placement. The closing build (run 20) rebuilds both levels on this outline
from a clean checkout.
