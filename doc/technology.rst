.. ===========================================================================
.. technology.rst : SG13G2 technology set-up datasheet
.. ===========================================================================

=================================
SG13G2 technology set-up
=================================

1. Set-up
=========

The technology set-up is the flow platform on which every stage of
Mistassini-DBF runs, and the starting point of the next block on IHP
SG13G2. ``tech/build_setup.tcl`` builds it from the installed PDK
(``$PDK_ROOT``) and the flow platform (``$FLOW_HOME``), and ``make tech``
runs it without reading any design file. It restricts the kit and never
edits the kit's rules. The current revision, the third, is frozen at commit
5ba4359 and changes only the floorplan and placement margins (section 6).
The release 1.2 and 1.3 builds (runs 32 and 36) run it unchanged. The second revision was frozen at
commit cd6d960 and served runs 25 to 30, the first at commit 87bb1f0 for
runs 14 to 24.

The set-up writes the files listed below into ``build/tech``.

======================  ==================================================================
File                    Contents
======================  ==================================================================
``platform.tcl``        kit paths, corners, cell lists, margins and the procedures that
                        the stages call
``rc.tcl``              layer and via RC for estimates before extraction
``tracks.tcl``          routing tracks, Metal1 to TopMetal2
``rcx_patterns.rules``  run-time copy of the flow platform's OpenRCX rules
``sg13g2.lyt``,         run-time copies of the flow platform's KLayout technology, layer
``sg13g2.lyp``,         properties and GDS layer map
``sg13g2.map``
======================  ==================================================================

The stages use the set-up through the procedures below.

==================================  ===============================================
Procedure                           Action
==================================  ===============================================
``read_platform_lefs``              reads the technology, cell and SRAM LEFs
``read_platform_libs``              reads the Liberty of the named corners
``set_platform_dont_use``           bars the cells of section 3.1
``make_platform_tracks``            makes the tracks of section 4
``set_platform_rc``                 sets the layer RC of section 5
``set_platform_route_adjustment``   sets the global-route capacity of section 4
``setup_margin``                    returns a stage's setup margin (section 6)
==================================  ===============================================

A stage reads the SRAM macros that its level instantiates from the list of
every SRAM of the kit (section 3.4), and streams only those into its GDS.

2. Corners and libraries
========================

Timing uses the three corners below. Setup is signed off at slow and hold
at slow and fast.

====================  =======  ==========================================  =============================
Corner                Role     Standard-cell Liberty                       SRAM Liberty
====================  =======  ==========================================  =============================
``slow_1p08V_125C``   slow     ``sg13g2_stdcell_slow_1p08V_125C.lib``      ``*_slow_1p08V_125C.lib``
``typ_1p20V_25C``     typ      ``sg13g2_stdcell_typ_1p20V_25C.lib``        ``*_typ_1p20V_25C.lib``
``fast_1p32V_m40C``   fast     ``sg13g2_stdcell_fast_1p32V_m40C.lib``      ``*_fast_1p32V_m55C.lib``
====================  =======  ==========================================  =============================

The kit characterises its SRAMs' fast corner at -55 C, and the set-up pairs
it with the cells' -40 C corner. The standard cells are timed with the
kit's Liberty, revision 0.1.4. Sign-off reads the flow platform's copy,
revision 0.1.3, which times the partition's worst path 0.21 ns (run 16) and
0.166 ns (run 20) faster, so the flow's slack is the lower of the two. The SRAM Liberty is
revision 1.0.0 for the 256x32 macros and 1.0.4 for the 256x64 macro.

3. Cell lists
=============

3.1 Barred cells
----------------

The cells below are barred from synthesis and from every repair, each for
the reason given.

====================  ===============================================================================
Cell                  Reason
====================  ===============================================================================
``sg13g2_lgcp_1``     clock gates come only from the wrapper, which needs the scan enable of
                      ``sg13g2_slgcp_1``
``sg13g2_slgcp_1``    instantiated by the clock-gate wrapper alone, and no tool may add or resize one
``sg13g2_sighold``    bus keeper, and the design has no tri-state bus
``sg13g2_ebufn_2``,   tri-state drivers, and the design has no tri-state bus
``_4``, ``_8``
``sg13g2_einvn_2``,   tri-state inverters, and the design has no tri-state bus
``_4``, ``_8``
``sg13g2_dlhq_1``,    latches; the design has none, so an inferred latch must stop synthesis
``sg13g2_dlhr_1``,
``sg13g2_dlhrq_1``
``sg13g2_dllr_1``,    latches; chains never mix clocks, so no lockup latch is needed
``sg13g2_dllrq_1``
``sg13g2_sdfbbp_1``   set-and-reset scan flop; set flops map to reset flops, so that each has a
                      plain scan twin
``sg13g2_dfrbp_2``    barred by the stock platform; the drive-1 flop and its scan twin serve
====================  ===============================================================================

Synthesis also leaves out the scan flops ``sg13g2_sdfrbp_1``, ``_2``,
``sg13g2_sdfrbpq_1`` and ``_2``, which scan insertion puts in, and the delay
cells ``sg13g2_dlygate4sd1_1``, ``sd2_1`` and ``sd3_1``, which are kept for
hold repair.

3.2 Cell roles
--------------

The cells that the stages take for given jobs are listed below.

==================  =============================================================
Role                Cells
==================  =============================================================
Tie high, low       ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo`` (``L_LO``)
Smallest buffer     ``sg13g2_buf_1``
Input driver        ``sg13g2_buf_4``, the driving cell of every SDC input
Clock buffers       ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``, with ``_16`` at the root
Clock gate          ``sg13g2_slgcp_1`` (``CLK``, ``GATE``, ``SCE``, ``GCLK``)
Antenna diode       ``sg13g2_antennanp``
Fill                ``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``
Decap               ``sg13g2_decap_8``, ``_4``
==================  =============================================================

The kit has no dedicated clock buffers. The fanout limit is 8, for the
clock tree's sink clusters too.

3.3 Longest wire per driver
---------------------------

The layer RC has no coupling term. A net that runs between neighbours on
both adjacent tracks at the minimum pitch extracts up to 1.58 times its
layer-RC capacitance (the read-back net of run 24), and a weak driver turns
that difference into delay that no estimate shows. The set-up therefore
gives every cell the longest wire that it may drive,

   L = 0.07 ns / (R x (1.58 - 1) x 1.618E-04 pF/um)

where R is the cell's drive resistance at slow, the slope of its slowest
delay table between 23.4 and 64.8 fF at the third input slew, and 0.07 ns
is a third of the 5% band on a 4.3 ns path. The values for common drives are
listed below.

======================================  ==========  ===========
Cell                                    R (kohm)    L (um)
======================================  ==========  ===========
``sg13g2_nor4_1``                       18.6        40
``sg13g2_a221oi_1``, ``sg13g2_nor3_1``  13.9        54
``sg13g2_o21ai_1``                      10.6        70
``sg13g2_a21oi_1``, ``sg13g2_xor2_1``   9.1         82
``sg13g2_nand2_1``                      6.8         109
``sg13g2_buf_1``, ``sg13g2_inv_1``      4.4         170
``sg13g2_sdfrbpq_1``                    4.4         171
``sg13g2_buf_2``                        2.2         342
``sg13g2_buf_4``                        1.1         684
``sg13g2_buf_8``                        0.55        1365
======================================  ==========  ===========

At placement and after global route, every signal net whose pin box is
longer than its driver's L gets the smallest stronger size of the driver
that covers it, or, where the kit has none, a buffer beside the driver that
takes every load. Clock nets, port nets, macro drivers and hold delay cells
are left alone. ``platform.tcl`` holds R and L for every cell
(``drive_resistance``, ``max_wire_length``).

3.4 SRAM macros
---------------

The set-up takes every SRAM of the kit that has a LEF, a GDS, a Verilog
model and a Liberty view at each corner (28 macros in the installed kit, of
which this design uses three). A macro that lacks a view is left out and
named in ``sram_macros_left_out`` with the missing files.

4. Routing tracks
=================

The stock tracks miss the cell pin grid, so Metal1 to Metal5 get a 0.48 um
pitch across and 0.42 um along the 3.78 um rows (nine tracks per row). The
tracks are listed below (um).

===========  ========  =======  ========  =======
Layer        x offset  x pitch  y offset  y pitch
===========  ========  =======  ========  =======
Metal1       0.0       0.48     0.0       0.42
Metal2       0.0       0.48     0.0       0.42
Metal3       0.0       0.48     0.0       0.42
Metal4       0.0       0.48     0.0       0.42
Metal5       0.0       0.48     0.0       0.42
TopMetal1    1.46      2.28     1.46      2.28
TopMetal2    2.0       4.0      2.0       4.0
===========  ========  =======  ========  =======

Global routing removes the fraction of each layer's capacity given below,
and a level can add its own on top.

===========  ==========
Layer        Adjustment
===========  ==========
Metal2       0.65
Metal3       0.5
Metal4       0.15
Metal5       0.15
TopMetal1    0.15
===========  ==========

5. Layer RC
===========

5.1 Derivation
--------------

The stock layer RC (``setRC.tcl`` of the flow platform) put 108 of the 200
worst paths of run 11's routed partition outside 5% of the OpenRCX-extracted
delay. Its layer resistance is 1.4 to 5.7 times the wire's own, because it
carries the vias that its via value of 2 ohm leaves out. The set-up's values
were derived in three steps:

1. Each routed signal net of 20 um or more in run 11 (7,243 nets) gave its
   extracted total resistance and capacitance against its routed length per
   layer, with the via count as a separate term for the resistance. The
   least-squares fit gives each layer's R and C and 20 ohm per via, the
   kit's value.
2. With the fitted values the global-route estimate still read the median
   path 3% long, because the global route is longer than the detailed one.
   The fitted R and C were therefore scaled by 0.92, which brings the median
   ratio to 1.014.
3. The result is written as a scale on the stock value of each layer, so the
   set-up stays a restriction of the flow platform's file.

The values are listed below (R in kohm/um, C in pF/um). Metal1 carries no
routed signal wire in the partition and keeps its stock values.

=======  ===========  ===========  =======  =======  ===========  ===========
Layer    Stock R      Stock C      R scale  C scale  Set-up R     Set-up C
=======  ===========  ===========  =======  =======  ===========  ===========
Metal1   8.54576E-03  1E-10        1        1        8.54576E-03  1E-10
Metal2   2.53519E-03  1.69121E-04  0.161    0.666    4.08166E-04  1.12635E-04
Metal3   1.54329E-03  1.82832E-04  0.262    0.973    4.04342E-04  1.77896E-04
Metal4   6.31424E-04  1.66454E-04  0.638    0.918    4.02849E-04  1.52805E-04
Metal5   6.84051E-04  8.57431E-05  0.590    1.566    4.03590E-04  1.34274E-04
=======  ===========  ===========  =======  =======  ===========  ===========

5.2 Vias and placement wires
----------------------------

The via and wire values are listed below (kohm per cut, kohm/um and pF/um).
Placement estimates have no vias, so the signal wire takes the routed
partition's mean resistance per length with its vias included, and its mean
capacitance.

================  ===========================  ===========================
Item              Stock                        Set-up
================  ===========================  ===========================
Via1 to Via4      2.0E-03                      2.0E-02
TopVia1           0.4E-03                      0.4E-03
TopVia2           0.22E-03                     0.22E-03
Signal wire       2.07259E-03, 1.73072E-04     3.769E-03, 1.618E-04
Clock wire        2.48603E-03, 1.44812E-04     2.48603E-03, 1.44812E-04
================  ===========================  ===========================

6. Setup margins
================

Each stage repairs setup to its margin, so that the figure it reports, less
the margin, is not more optimistic than the routed and extracted figure
before the ECO rounds. Revision 3 (commit 5ba4359) takes the floorplan and
placement margins from the top's losses in run 30, the release 1.1 build:
1.876 ns from the floorplan, once its figure leaves out the reset net that
placement buffers, and 0.661 ns from placement. The partition lost 1.161 and
0.532 ns over the same steps. The tree and route margins of revision 2
hold at both levels (run 30: losses of 0.498 and 0.037 ns at most).

==============  ==========  ==========  ==========  ==================================================
Stage           Revision 1  Revision 2  Revision 3  Derivation of revision 3
==============  ==========  ==========  ==========  ==================================================
floorplan       1.0         1.2         2.0         the top's 1.876 ns loss from its register-to-register
                                                    slack without wires (+1.431 ns), guard 0.124 ns
place           0.2         0.65        0.7         the top's 0.661 ns loss from placement, guard
                                                    0.039 ns
cts             0.1         0.55        0.55        the top's 0.498 ns loss from the tree, guard
                                                    0.052 ns
global_route    0.05        0.1         0.1         the estimate stays at or below the routed figure
detail_route    0.05        0.1         0.1         as global_route
ECO rounds      --          0.1 / 0.40  0.1 / 0.40  partition / top, the top's for the update
                                                    engine's product path
==============  ==========  ==========  ==========  ==================================================

Most of the top's loss from placement lies in the placement estimate: on
one routed database the top's worst path reads 0.463 ns slower with the
global-route estimate than with the placement wire, because the placement
wire carries the routed partition's mean capacitance per length and short
nets carry 25 to 36% more (runs/r34, section 1). A placement wire fitted
on path delays would leave a smaller loss to the margin. It was not made
in this revision.

Hold repair keeps a margin of 0.05 ns. That value was not derived from a
measurement.

7. Acceptance
=============

The set-up is accepted on two measured results: on a routed partition the
delay from the layer RC must lie within 5% of the OpenRCX-extracted delay on
each of the 200 worst setup paths at slow, and no stage's worst setup slack,
less its margin, may be more optimistic than the routed, extracted figure
before the ECO rounds, at both levels. ``scripts/correlate_setup.tcl``
measures the paths on the final partition database and the margins on each
level's routed database before the ECO rounds, extracted with the set-up's
OpenRCX rules at the slow corner's scale.

Path correlation, every attempt on a final partition (design changes beside
the RC fits):

==========  ==========  ==================================================  ==================
Run         Commit      Change                                              Paths outside 5%
==========  ==========  ==================================================  ==================
11          --          stock layer RC                                      108 of 200
14          08837f2     fitted layer RC (revision 1)                        20 (0.846-1.025)
14, refit   --          fresh fit on run 14                                 118 of 200
16          d1ad6d9     revision 1                                          20 (0.753-1.022)
11, route   --          double spacing on the long bus nets, route stage    0 of 200, not
                        only                                                carried to a final
                                                                            database
20          --          revision 1, before the bus repeaters                15 (0.838-1.056)
22          3debb81     bus repeaters on the configuration bus              1 (0.947-1.027)
24          5139c8c     pin access points refreshed after the ECO rounds    1 (0.918-1.026)
25          cd6d960     revision 2: weak drivers of long nets resized or    2 (0.9432-1.0381)
                        buffered at placement and after global route
27          0ada22d     revision 2, repeated                                2 (0.9440-1.0401)
28          --          double spacing on the configuration bus nets over   not reached: the
                        100 um                                              router gave up the
                                                                            rule on 46 of them
30          6ec08e8     revision 2, the release 1.1 build                   2 (0.9440-1.0401)
31          --          clock nets at twice the minimum spacing, from run   2 (0.9708-1.0517)
                        30's tree
32          26a135e     revision 3, the partition tree's latency-buffer     0 (0.9529-1.0414)
                        trim, the release 1.2 build
33          --          configuration bus buffers 60 um north of the pin    1 (0.9472-1.0395)
                        window, spaced bus nets beyond them, from run 30's
                        tree
36          acdd052     revision 3, the release 1.3 build; partition equal  0 (0.9529-1.0414)
                        to run 32's
37          --          run 33's window buffers with the rule on both       0 (0.9667-1.0490)
                        halves of each repeated net, from run 32's tree
42          cd05047     revision 3, the release 1.5 build from new RTL      0 (0.9533-1.0286)
==========  ==========  ==================================================  ==================

Stage margins against the routed database before the ECO rounds:

==========  ==========  ===============================================================
Run         Commit      Result
==========  ==========  ===============================================================
24          5139c8c     revision 1; partition routed -0.285 ns: floorplan (-0.108),
                        placement (-0.019) and tree (-0.021) read optimistic; top
                        routed -0.855 ns
25          cd6d960     revision 2; partition routed -0.318 ns: floorplan -0.308 reads
                        0.010 ns optimistic, placement -0.387, tree -0.354 and global
                        route -0.329 do not; the top did not build
27          0ada22d     revision 2; partition routed -0.269 ns, no stage optimistic;
                        top routed -0.445 ns: placement -0.434 reads 0.011 ns
                        optimistic, tree -0.497 and global route -0.523 do not
                        (run 26 at 0eb53d5 gave the same top figures)
29          --          revision 3 trial (floorplan 1.25, placement 0.7); partition
                        routed -0.183 ns by the flow, no stage optimistic, but 6 of
                        2,306 clock sinks outside the insertion window; top not
                        built; not adopted
30          6ec08e8     revision 2, the release 1.1 build; as run 27 (partition
                        routed -0.269 ns, no stage optimistic; top placement 0.011 ns
                        optimistic against -0.445 ns)
32          26a135e     revision 3, the release 1.2 build; partition routed -0.203
                        ns, top routed -0.399 ns, no stage of either level
                        optimistic, the top's floorplan line judged (-0.569 ns)
36          acdd052     revision 3, the release 1.3 build; as run 32 (the top's
                        changes begin after its routed database)
42          cd05047     revision 3, the release 1.5 build, new RTL; partition routed
                        -0.064 ns, top routed -0.096 ns, no stage of either level
                        optimistic; paths 0 of 200 outside (0.9533 to 1.0286)
==========  ==========  ===============================================================

Both results are met on the release 1.5 build, run 42, with revision 3
unchanged, as they were on the release 1.3 build, run 36, and the release
1.2 build, run 32, whose partition run 36 repeats (netlist, views and
abstract byte for byte, GDS and extraction in content). The figures below
are those of runs 32 and 36 unless run 42 is named. The path result has
little margin: the
lowest paths are configuration read-back paths at 0.953 to 0.957, whose
long nets run between neighbours on both adjacent tracks and extract more
coupling than the layer RC holds. The upper end, 1.0414, is a Farrow
datapath path whose layer RC reads longer than its extraction (the record
of run 32 gave 1.0399, the second highest). The clock's layer-RC estimate
is short of its extraction at every partition sink, by 3.2% on average in
runs 32 and 36 and 2.2% in run 30 (runs/r34, section 5; runs/r35, section
3). Clock nets cannot take their own values in the flow's estimate, and
spacing them (run 31) turned the error to +2.6% and put two multiplier
paths above 1.05. Buffers at the pin window with the bus nets spaced
beyond them (run 33) kept the rule on every net but left one read-back net
of 186 um, split by its repeater into two halves under 100 um, at minimum
spacing. With the rule on both halves (run 37) no path was outside, and
the read-back paths rose to 0.9667 and above, but the seven Farrow
``w1_ii`` paths rose from an average of 1.0305 to 1.0433 and the highest
reached 1.0490, so the smallest distance to the limit fell from 0.003 to
0.001 (runs/r39). In the final databases of runs 30 to 37 the 200 ratios
spread over 0.081 to 0.096 of the 0.10 that the limit allows, so a single
value per layer can hold both the bundled read-back nets and the sparser
datapath only just. None of the three trials was taken into a release.

8. Use on a new block
=====================

A new block on SG13G2 keeps ``tech/build_setup.tcl`` unchanged, runs
``make tech`` and sources ``build/tech/platform.tcl`` from each stage. Two
parts of the set-up rest on Mistassini-DBF and must be checked first:

* ``make tech`` takes every SRAM macro of the kit that has LEF, GDS,
  Verilog and the three corners' Liberty (section 3.4), so a block with
  other kit macros uses the set-up unchanged; its stages stream only the
  macros that it places.
* the reasons for barring tri-state cells, latches and lockup latches hold
  only while the new block has no tri-state bus, no latch and no chain that
  mixes clocks.

A new revision must pass the acceptance of section 7 again. With the
set-up unchanged, the following must still be measured again on the new
block's first routed partition, since every figure above comes from this
design:

* the path correlation on its final database and the stage margins on its
  routed database, with ``scripts/correlate_setup.tcl``.
* the floorplan loss, from its register-to-register slack without wires to
  its extracted slack.
* the difference between the two Liberty revisions on its worst paths.
