.. ===========================================================================
.. r03_rotated_sram.rst : rotated table SRAM route and supply check
.. ===========================================================================

============================================
Run 3: rotated table SRAM (R7) and grid (R6)
============================================

A scratch database held one table SRAM turned R90 as in the partition, with
all 372 signal pins wired to cells, the partition's keep-out and its power
grid. The detailed router's violations fell from 439 to 9, 5 and 0 over its
passes, and every pin is reached by a short Metal2 segment against Metal2's
preferred direction. The macro's Metal3 obstruction covers the whole macro,
pin edge included, so the pins are reached on Metal2 alone. KLayout's DRC
with the PDK's maximal deck ran 292 rules in 10.4 minutes and found no
marker. The density rules were not run, because the trial has no fill. The
rotated floorplan is therefore kept.

At the power-grid stage of each level, ``check_power_grid`` reports every
shape connected on VDD and VSS, and nothing is drawn on TopMetal2. The vias on
each SRAM supply pin are counted per Metal4 bar.

==============================  ==================  ==================  ==================
Macro                           VDD! bars, fewest   VDDARRAY!           VSS!
==============================  ==================  ==================  ==================
Each table SRAM                 40, 2 vias          32, 3 vias          40, 5 vias
Reference and observation       36, 2 vias          32, 5 vias          36, 8 vias
Gain capture                    68, 2 vias          64, 5 vias          68, 8 vias
==============================  ==================  ==================  ==================

A separate TopMetal1 macro grid over each table SRAM cut the partition's own
straps over it and left the SRAM with no path to the supply pins. The
partition's straps are therefore placed densely enough to serve as the macro
grid (two VDD straps across each 47 um VDD! bar), and the SRAM grid adds only
the stacked Via4 and TopVia1.
