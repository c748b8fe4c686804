.. ===========================================================================
.. r24_metal_fill.rst : metal and Activ fill of the top's GDS
.. ===========================================================================

==========================================
Metal and Activ fill of the top's GDS
==========================================

1. Fill
=======

The hand-off carries the top's GDS with the four partitions merged and
filled. ``flow/fill.py`` reads ``build/mistassini_dbf/8_final.gds`` and
writes ``8_filled.gds`` with fill boxes added to the top cell alone, on the
kit's filler datatype (22) of Metal1 to Metal5, TopMetal1 and Activ. Nothing
is added over TopMetal1, since TopMetal2 belongs to the chip, and the
database, extraction and timing views stay unfilled. The Makefile runs it as
a stage of its own (``make fill LEVEL=mistassini_dbf``), stamped on the
final GDS and the script, and ``make handoff`` builds it and copies the
filled GDS for the top. The partition's own GDS in the hand-off is not
filled.

The die is cut into tiles of 200 um, which forked workers fill in parallel.
In each tile the shapes of the layer are flattened from every level (the
partitions included), grown by the keep-out and cut from the die less a
margin of 3.2 um. KLayout's ``fill_region`` then places box footprints in
what is left, per polygon, in four passes from large boxes to small, each
pass working in what the earlier one left. A footprint is the box with half
the fill space round it, so boxes of neighbouring tiles keep the space too.
The patterns are given in the table below.

==========  ======================================  ========  ========
Layer       Boxes (um), in order of the passes      Space     Keep-out
==========  ======================================  ========  ========
Metal1-5    4 x 4, 4 x 2, 2 x 4, 2 x 2              0.6       0.5
TopMetal1   10 x 10, 10 x 5, 5 x 10, 5 x 5          3.05      3.05
Activ       4.8 x 4.8, 4.8 x 2, 2 x 4.8, 2 x 2      1.2       1.2
==========  ======================================  ========  ========

The kit's filler rules in its rule table and decks set the limits. Metal
filler is at most 5 um wide (MFil.a2) and 0.42 um from Metal(n) (MFil.c).
The table also lists 2.0 um and 0.6 um for MFil.a1 and MFil.b, whose wording
was not read, so boxes stay at least 2 um wide and 0.6 um apart. TopMetal1
filler is 5 to 10 um wide (TM1Fil.a, TM1Fil.a1) and 3 um from other filler
and from TopMetal1 (TM1Fil.b, TM1Fil.c). Activ filler is 1 to 5 um wide
(AFil.a1, AFil.a), 0.42 um from other filler and from Activ (AFil.b,
AFil.c1), 1.1 um from GatPoly and Cont (AFil.c) and 1 um from NWell
(AFil.d). Activ keeps 1.2 um from the full extent of every cell instance
(standard cells, SRAMs and partitions, wells included), so it never lies
over a cell. Metal1 to Metal4 fill stays 1 um off the SRAMs, whose layers
they are. GatPoly is not filled, because it passes its density rule without
fill (22.1% against 15%). The layout has no TRANS, nofill or NoMetFiller
shapes.

2. Runs
=======

The input is a copy of the release build's final files in
``/var/cache/mdbf-fill/build`` (top ``8_final.gds`` of sha256 1cda2ed2...,
partition ``8_final.gds`` of 6f6baa97...). ``flow/fill.py`` was run by hand
at ``THREADS=2``, since the copies carry no stamps and ``make fill`` would
rebuild every stage. The Makefile was read with ``make -n fill`` and ``make
-n handoff``. The fill took 438 s (7.5 min at 2 workers) and printed the
following lines.

::

    fill: layer          boxes     area um2  of die
    fill: Metal1         40315       459880   8.49%
    fill: Metal2        107352      1109748  20.48%
    fill: Metal3         90798       959440  17.71%
    fill: Metal4        118716      1350584  24.92%
    fill: Metal5        189980      2283752  42.14%
    fill: TopMetal1       1455       144900   2.67%
    fill: Activ           8077       145501   2.69%

Sign-off judged both GDS files with ``signoff run ... --only drc`` and
``[decks] density = true`` in scratch copies of the top's configuration
(``signoff/mistassini_dbf_nofill.toml`` on ``8_final.gds`` and
``signoff/mistassini_dbf_fill.toml`` on ``8_filled.gds``), which are not
committed. The unfilled run used ``-j 2`` and ``--out
build/signoff_nofill/drc``, the filled run ``-j 4`` and ``--out
build/signoff_fill/drc``.

The decks' run times are given in the table below, in seconds from their
logs. The unfilled run was stopped once its density and front-end decks had
ended, to free threads for the filled run, so it wrote no ``report.json``.
A first filled run at ``-j 2`` was stopped after 9 minutes and started
again at ``-j 4``, which took 2,889 s in all and ended as follows.

::

    FAIL  drc          3 of 8 items passed, 2889 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1420.48, 953.72) in mistassini_dbf
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1420.48, 953.72) in mistassini_dbf
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1420.48, 953.72) in mistassini_dbf
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf

The items that passed are ``gds/cells``, ``gds/wires`` and ``deck``, so the
filled GDS matches the database, and the five density rules are the only
markers. The decks' run times are given in the table below, in seconds from
their logs.

==============================  ==============  ==============
Deck                            Unfilled        Filled
==============================  ==============  ==============
Density (``density.log``)       2,122           1,074
Front end (``front.log``)       2,114           1,855
Wells (``wells.log``)           not ended       717
Back end (``back.log``)         not ended       1,805
==============================  ==============  ==============

The front-end deck holds the Activ filler rules (AFil.c, AFil.c1, AFil.d,
AFil.e), and the back-end deck the metal and TopMetal1 filler rules
(MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1) with every metal spacing rule. Each
ended with no marker on the filled GDS, as did the wells deck. The unfilled
front-end deck had no marker either.

3. Density
==========

The table below gives the density deck's figures for the whole die
(5,418,961 um2) before and after fill, from ``density.log`` of each run.
The local windows are 800 um with a step of 400 um. A window count is the
number of markers in ``density.lyrdb``.

=========  =============  ==========  ==========  =============  =============
Layer      Global limits  Before      After       Windows below  Windows below
                                                  25%, before    25%, after
=========  =============  ==========  ==========  =============  =============
Activ      35 to 55%      32.40% (g)  35.09%      0              0
GatPoly    at least 15%   22.09%      22.09%      ``-``          ``-``
Metal1     35 to 60%      24.99% (j)  33.48% (j)  11             0
Metal2     35 to 60%      13.54% (j)  34.02% (j)  28             0
Metal3     35 to 60%      17.17% (j)  34.87% (j)  25             0
Metal4     35 to 60%      16.27% (j)  41.19%      22             0
Metal5     35 to 60%      10.91% (j)  53.06%      28             0
TopMetal1  25 to 70%      17.61% (c)  20.28% (c)  ``-``          ``-``
TopMetal2  25 to 70%      0.00% (c)   0.00% (c)   ``-``          ``-``
=========  =============  ==========  ==========  =============  =============

A letter marks a broken global rule (AFil.g, Mn.j, TM1.c, TM2.c). The
windows are those of AFil.g2 for Activ and MnFil.h for the metals. In the
unfilled block the metal windows read 7.2% to 24.8%. No window exceeds its
upper limit (AFil.g3 65%, MnFil.k 75%) before or after, and LBE is absent.

The unfilled block breaks 13 density rules (6 global Activ and metal
rules, 5 metal window rules with 114 windows, TM1.c and TM2.c), so the deck
fires on a bad input. The filled block breaks 5: M1.j, M2.j, M3.j, TM1.c
and TM2.c.

4. Rules not met
================

Five global rules stay broken after fill. None of them was waived, and the
fill rules were not relaxed to meet them.

* M1.j (33.48%, 1.52 points or about 82,000 um2 short). Metal1 is taken by
  the rails and cell metal of the standard-cell rows in the partitions and
  the top, and a 2 um box with its keep-out rarely fits inside a row.
* M2.j (34.02%, 0.98 points or about 53,000 um2 short) and M3.j (34.87%,
  0.13 points or about 7,000 um2 short). The routing over the partitions
  leaves gaps narrower than a 2 um box and two keep-outs. Smaller boxes
  (the kit's own filler script places 1 x 1 um squares) or a keep-out
  nearer MFil.c's 0.42 um would add fill there. Neither was tried, because
  the minimum filler width of MFil.a1 was not read from the layout rules.
* TM1.c (20.28%, 4.72 points or about 256,000 um2 short). TopMetal1 filler
  must be at least 5 um wide and 3 um from the straps of the partitions and
  the top, so only gaps of 11 um or more take it. The rule is not met by
  fill within the kit's rules.
* TM2.c (0.00%). TopMetal2 belongs to the chip and the block carries none,
  so the block breaks TM2.c whatever its fill. It can be met at the chip
  level only.

Activ passes with 0.09 points to spare. The sign-off configuration of the
top therefore fails on density until these five rules are met or the chip
judges them.

5. Not run
==========

The following were not run or did not end:

* LVS of the filled GDS (``--only lvs``), for lack of time. Fill is not
  shown free of shorts by LVS, only by the spacing rules above.
* The unfilled run's wells and back-end decks, stopped as described.
* ``make fill`` and ``make handoff`` themselves. Only the script was run,
  and the Makefile was read with ``make -n``.
* The kit's maximal deck, which holds the further filler rules (AFil.a,
  AFil.a1, AFil.b, TM1Fil.a, TM1Fil.b), because the top's sign-off leaves
  the extra rules out.
* Timing with fill. The extraction and the timing views have no fill, so
  the coupling of signal nets to the fill (at least 0.5 um away on Metal1
  to Metal5) is not in any timing figure.
