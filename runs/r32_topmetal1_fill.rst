.. ===========================================================================
.. r32_topmetal1_fill.rst : TopMetal1 fill sized to the gaps
.. ===========================================================================

================================
TopMetal1 fill of the top's GDS
================================

1. Cause
========

The top's hand-off GDS breaks TM1.c (global TopMetal1 density at least
25%) after fill. The input here is run 30's final top GDS (commit 6ec08e8),
whose die is 5,418,961 um2. Its drawn TopMetal1 (126/0) covers 956,457 um2,
or 17.65%, nearly all of it supply straps 2.2 um wide at a pitch of
11.84 um that run the full height of the die over the partitions and the
top alike. The gap between two straps is 9.64 um. A filler box must be at
least 5 um wide (TM1Fil.a) and 3 um from TopMetal1 (TM1Fil.c), so it needs
a gap of 11 um, and no box fits anywhere in the strap field.

No other datatype blocks the fill. The pin shapes (126/2, 951,125 um2) lie
wholly inside the drawn straps, the text shapes (126/25) have no area, and
the SRAMs carry no TopMetal1. The layout holds no TopMetal1:nofill (126/23),
NoMetFiller (160/0) or TRANS (26/0) shapes.

Outside a 3.05 um keep-out from the straps and the 3.2 um die margin,
1,785,323 um2 (32.9% of the die) is free, but only 300,650 um2 (5.55%) of
it lies where a 5 um square fits. Of that, 192,680 um2 lies in the three
channels between the partitions, each split by one strap into gaps of
21.48 and 33.32 um, and 107,970 um2 in the strips along the left, right and
top edges of the die. Even if it were filled solid, TopMetal1 would reach
23.20% (23.61% with a keep-out of exactly 3 um and no die margin), so TM1.c
cannot be met by TopMetal1 fill within the kit's filler rules. It can be
met only with more drawn TopMetal1 or with strap gaps of 11 um or more.
Each 0.1 um added to the width of the 227 full-height straps adds about
43,000 um2, or 0.79 points.

2. Fix
======

``flow/fill.py`` now fills TopMetal1 in two steps. The part of each tile's
footprint area that holds a 5 um box is cut into rectangles, once in
horizontal and once in vertical slabs, and each polygon keeps the cut that
takes more fill. Each rectangle is split into as few footprints as keep a
box at most 10 um on a side (TM1Fil.a1), so every box is between 5 and
10 um and sized to its gap. The footprint carries half of the 3.05 um
space on each side, as before, and edges are snapped to the kit's 5 nm
grid. The fixed box sizes of 10 to 5 um then fill what the rectangles
leave. The other layers' fill is unchanged.

3. Runs
=======

The fill was run by hand on the copy of run 30's build, before and after the
change, with four workers::

    THREADS=4 $PYTHON_EXE flow/fill.py build/mistassini_dbf/8_final.gds build/mistassini_dbf/8_filled.gds

The unchanged script reproduced run 30's hand-off figures exactly. Each run
took about 4 minutes (234 s for the new script alone, 250 s for the
unchanged one beside the sign-off run below), against run 30's 135 s with
eight workers. The fill's own count of each layer is given in the table
below, as a percentage of the die (drawn and fill, slits removed).

==========  ============  ============  ======================
Layer       Before        After         Rule (global minimum)
==========  ============  ============  ======================
Metal1      47.17%        47.17%        M1.j (35%)
Metal2      36.59%        36.59%        M2.j (35%)
Metal3      37.64%        37.64%        M3.j (35%)
Metal4      43.73%        43.73%        M4.j (35%)
Metal5      54.74%        54.74%        M5.j (35%)
TopMetal1   20.51%        20.86%        TM1.c (25%)
Activ       35.59%        35.59%        AFil.g (35%)
==========  ============  ============  ======================

TopMetal1 fill went from 1,653 boxes of 155,050 um2 (2.86% of the die) to
2,815 boxes of 173,806 um2 (3.21%), which is 0.35 points and 58% of the area
where a box fits.

Sign-off judged the new filled GDS, with a scratch folder outside the
worktree as ``OUT``::

    signoff run signoff/mistassini_dbf.toml -D variant=filled --only drc -j 4 --out OUT

The run took 944 s (895 s for run 30's filled GDS) and ended as
follows::

    FAIL  drc          3 of 5 items passed, 944 s
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf
    SIGNOFF FAIL mistassini_dbf-filled (not signed off): 0 passed; failed: drc; not run: ...

The items that passed are ``gds/wires``, ``gds/cells`` and ``deck`` (590
KLayout rules and the density rules), as for run 30's filled GDS. The
front-end, wells and back-end decks, which hold the TM1Fil.c and TM1Fil.a1
rules, wrote no marker, and the density deck wrote two, TM1.c and TM2.c.
The density deck reads 1,130,262.89 um2 of TopMetal1, which is 20.86% of
the die and matches the fill's own count. TM1.c therefore still fails, and
TM2.c fails because the block carries no TopMetal2. The partitions and
SRAMs were judged as black boxes, as in run 30.

The GDS judged here was written before the script skipped non-rectangular
slabs, which this layout does not have. The committed script was run again
(246 s) and wrote the same 2,815 TopMetal1 boxes, with an empty XOR of
126/22 against the judged GDS and the same figures for every layer.

4. Not checked
==============

The kit's extra deck, which holds TM1Fil.a (5 um minimum width) and TM1Fil.b
(3 um filler space), was not run, since sign-off leaves it out above 10,000
cells. Those two rules and the 10 um maximum were instead measured on the
new GDS with KLayout's width, space and bounding-box checks on 126/22,
which found no box under 5 um or over 10 um, no two boxes closer than 3 um,
no box within 3 um of drawn TopMetal1 and no vertex off the 5 nm grid. The
same checks flagged a 4 um box added to a copy of the fill. LVS of the
filled GDS, ``make fill`` and ``make handoff`` were not run.
