.. ===========================================================================
.. runs.rst : table of flow runs and their records
.. ===========================================================================

======================
Mistassini-DBF runs
======================

1. Table
========

Every run that decided something is listed below. WNS and TNS are setup
figures at the slow corner (1.08 V, 125 C) with 5% OCV, 0.22 ns uncertainty,
ideal clocks and placement parasitics, after the placement stage's repair
where it had one. Hold is the worst hold slack at slow and fast before any
hold repair. Overflow is global-route overflow, counted only where a global
route was run. Area is the standard-cell area after placement. A dash marks a
figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 9 9 14 9 7 10

   * - Run
     - Level and RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - partition, degree 2, first RTL
     - placement, no repair
     - -2.710
     - -343.8
     - -0.247 / -0.096
     - ``-``
     - ``-``
     - 412,244
   * - 2
     - partition, degree 2, gain multiply split
     - placement, no repair
     - -1.323
     - -243.9
     - -0.406 / -0.160
     - ``-``
     - ``-``
     - 404,286
   * - 2
     - top, degree 2
     - placement, no repair
     - -15.043
     - -11,210
     - -0.644 / -0.268
     - 4,686
     - ``-``
     - ``-``
   * - 3
     - R7 trial, one rotated table SRAM
     - detailed route, DRC
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 0
     - ``-``
   * - 4
     - partition, degree 1, operand stages
     - placement, one repair round with rebuffering
     - -1.350
     - -15.2
     - -0.369 / -0.154
     - ``-``
     - ``-``
     - ``-``
   * - 5
     - partition, degree 1, operand stages
     - placement, repair without rebuffering
     - -0.284
     - -3.2
     - -0.369 / -0.154
     - ``-``
     - ``-``
     - 386,387
   * - 6
     - partition, degree 1, 680.64 um outline
     - placement, one repair round
     - -0.419
     - -3.2
     - -0.340 / -0.142
     - ``-``
     - ``-``
     - 386,264
   * - 6
     - top, degree 1
     - placement, one repair round
     - -0.211
     - -0.6
     - -0.512 / -0.215
     - ``-``
     - ``-``
     - 134,650
   * - 7
     - partition, degree 1, two repair rounds
     - placement
     - -0.362
     - -2.6
     - -0.340 / -0.142
     - ``-``
     - ``-``
     - 386,894
   * - 7
     - top, degree 1, on run 7's partition views
     - placement
     - -0.187
     - -0.3
     - -0.512 / -0.215
     - ``-``
     - ``-``
     - 134,750

   * - 8
     - partition, Booth-recoded gain rows
     - placement
     - +0.054
     - 0.0
     - -0.379 / -0.158
     - ``-``
     - ``-``
     - 366,001
   * - 8
     - top, on run 8's partition views
     - placement
     - -0.318
     - -0.8
     - -0.514 / -0.217
     - ``-``
     - ``-``
     - 135,186

Runs 1, 2 and 4 to 8 are described in the records below. The global-route
overflow of run 2's top was measured on its placed database with the set-up's
layer adjustments.

2. Records
==========

The records are in the files of this folder, one a run or a pair of runs:

* ``r01_first_trial.rst``: first synthesis, cell counts and Farrow degree.
* ``r02_scan_enable_and_strip.rst``: the scan-enable constraint and the top
  strip's congestion.
* ``r03_rotated_sram.rst``: the R7 trial route and DRC, and the R6 grid check.
* ``r04_placed_timing.rst``: pipelining, repair and the placed timing of runs 4
  to 8.
