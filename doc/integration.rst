.. ===========================================================================
.. integration.rst : chip integration notes for Mistassini-DBF
.. ===========================================================================

=================================
Mistassini-DBF integration notes
=================================

1. Block
========

The beamformer chip carries four Mistassini-DBF blocks for a 64-element
transmit subarray. Each block is a rectangle with its long edge facing south,
towards the converter-interface neighbor. The data ports sit on the south
edge, and the ring, clock, reset and test ports on the west edge. The outline
is 2840.96 x 1907.44 um (5.419 mm2). Every figure below comes from run 42
(commit f5b2a3b, release 1.5, set-up revision 3) unless another run is
named. Run 42 built both levels anew from release 1.5's RTL.

``make handoff`` writes the views into ``build/handoff``. They are listed
below for the block. The partition's folder holds the same files, its
shift-mode models included, for reference.

=================================================  ================================================
File                                               Contents
=================================================  ================================================
``mistassini_dbf.gds``                             layout with the four partitions, the three
                                                   capture SRAMs, standard-cell fill, and metal
                                                   and Activ fill merged
``mistassini_dbf.lef``                             abstract (section 7)
``lib/mistassini_dbf_<corner>.lib``                timing model in ``func`` at slow, typical and
                                                   fast, for max analysis (section 8)
``lib/mistassini_dbf_early_<corner>.lib``          the same models for min analysis
``lib/mistassini_dbf_shift_<corner>.lib``          timing model in ``shift`` at the same corners
``lib/mistassini_dbf_shift_early_<corner>.lib``    the same models for min analysis
``mistassini_dbf.v``                               netlist without supply pins and fill
``mistassini_dbf_power.v``                         netlist with supply pins, for LVS
``spef/mistassini_dbf_<corner>.spef``              top-level parasitics, with the partitions as
                                                   instances
``sdc/mistassini_dbf_<mode>.sdc``                  constraints of ``func`` and ``shift``
``../SHA256SUMS``                                  checksums of the files of both levels
=================================================  ================================================

To time the block from netlists, the partition's SPEF is read into each of
``u_partition0`` to ``u_partition3`` by instance path.

The block's metal and Activ fill is drawn on the kit's filler datatype. By
the fill's own count on run 42, TopMetal1 lies at 27.14% (TM1.c requires at
least 25%), Activ at 35.60% and Metal1 to Metal5 at 36.54% to 53.69%.
Sign-off's DRC of run 42's filled GDS with the kit's density rules passes
TM1.c, which run 30 broke at 20.51% with 2.2 um straps. It breaks one global
rule, TM2.c (TopMetal2, at least 25% required), because TopMetal2 over the
block is the chip's and the block has none. That run includes the kit's
extra rules, among them the filler width and spacing rules, which pass. It
treats the partitions and SRAMs as black boxes; each partition's own
sign-off runs the same rules inside it.

2. Pins
=======

The south edge follows the converter-interface neighbor's pin order. The
groups are listed below from west to east. Within an element, I precedes Q,
and each bus runs MSB first.

=====  ==========================================================
Group  Pins
=====  ==========================================================
1      ``elem_valid[0]``, ``elem00_i`` to ``elem03_q``
2      ``beam_valid``, ``beam0_i``, ``beam0_q``
3      ``elem_valid[1]``, ``elem04_i`` to ``elem07_q``
4      ``obs_valid``, ``obs_i``, ``obs_q``
5      ``elem_valid[2]``, ``elem08_i`` to ``elem11_q``
6      ``beam1_i``, ``beam1_q``
7      ``elem_valid[3]``, ``elem12_i`` to ``elem15_q``
=====  ==========================================================

Groups 1 to 3 form the west cluster and groups 4 to 7 the east cluster, in
the gaps between the capture SRAMs. South pins are 0.24 x 0.72 um on Metal4
at a 1.92 um pitch, and west pins the same size on Metal3 at 2.52 um. Every
pin is listed below in that order, then the west edge from south to north,
with the centre of its shape in block coordinates. The table was generated
from run 42's abstract, and its 572 pins lie where those of runs 30, 32 and
36 did, on the same layers.

.. include:: integration_pins.rst

3. Clocks and resets
====================

The clock and reset requirements at the block's pins are listed below.

================  ==========================================================================
Pin               Requirement
================  ==========================================================================
``clk``           135 MHz (7.407 ns) in ``func``, 25 MHz in ``shift``. Jitter and duty-cycle
                  error are covered by the 0.22 ns setup uncertainty.
``ring_clk``      20 MHz in ``func``, 25 MHz in ``shift``. No phase relation to ``clk``.
``rst_n``         Asynchronous, active low, at least 20 ns wide with ``clk`` running. Released
                  within the block by two-stage synchronizers on ``clk``. The SRAM interfaces
                  are cleared at the third or fourth ``clk`` edge after the fall, so SRAM
                  contents are kept whatever the moment at which it comes.
``ring_rst_n``    Asynchronous, active low, at least 100 ns wide. Released within the block
                  by a two-stage synchronizer on ``ring_clk``.
================  ==========================================================================

The port budgets of the interface specification count from the clock's
arrival at a reference register near the mean insertion delay of the
block's registers, not from the clock pin. A beam input budget of 2.6 ns
therefore means data at the pin 2.6 ns after that reference arrival. The
reference arrivals and the range of the block's insertion delay on run 42
are listed below. They were measured on the flat netlists of both levels
with their extracted parasitics, from the clock pin with the pin undriven,
early and late with the 5% derate. The range runs from the earliest early
arrival to the latest late arrival over the clock pins of every flop and
SRAM on the clock, the partitions' included. ``scripts/model_check.tcl``
writes the same reference arrivals at the head of its flat reports.

==============  ===========  =========================  ===========================
Clock           Corner       Reference arrival (ns)     Insertion delay range (ns)
==============  ===========  =========================  ===========================
``clk``         slow         2.453 early, 2.771 late    2.325 to 2.874
``clk``         fast         1.105 early, 1.264 late    0.999 to 1.326
``ring_clk``    slow         1.041 early, 1.172 late    1.036 to 1.336
``ring_clk``    fast         0.448 early, 0.507 late    0.447 to 0.613
==============  ===========  =========================  ===========================

The timing models' clock tree paths (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge) are the same arrivals without the
derate, except on ``clk``. For ``ring_clk`` they run from 1.091 to 1.273 ns
at slow and from 0.471 to 0.583 ns at fast. For ``clk`` the longest path
(1.365 ns at slow, 0.637 ns at fast) is the latest partition clock pin's
arrival. It leaves out the partition's own tree and so reads below every
register, and below the shortest path too. The shortest path is the
earliest register at both corners (2.447 ns at slow, 1.051 ns at fast),
where run 36's model gave a partition clock pin at slow (1.306 ns). The
chip must take the ``clk`` insertion delay from the table above, not from
the models.

The top's ECO rounds trim the four partition clock pins towards each
other, and a last stage sizes the pins' drivers and the trunk stages ahead
of them on two extractions. Run 42's clock report at slow, with the clock
pin driven by the SDC's driving cell, gives late arrivals of 2.682 to 2.874
ns at the top's flops on ``clk`` and 1.465 to 1.499 ns at the partition
clock pins, which are therefore 0.034 ns apart at slow and 0.027 ns apart
at fast, within the 0.05 ns of the block specification (section 9.1). The
flat timing of both levels follows each pin's own arrival, and it passes
with a worst setup slack of 0.112 ns at slow and a worst hold slack of
0.016 ns at fast.

The partition clock pins are listed below at slow and at fast. Arrival and
slew come from the clock report on the top's final database with its
extraction, late and with the derate. The insertion runs from each pin to
the partition's 2,312 register and table SRAM clock pins in the flat timing
of both netlists with their SPEFs, without the derate (earliest, mean and
latest). The last column is the largest difference of the flat figures from
the view's clock tree paths (1.155 and 1.351 ns at slow, 0.529 and 0.619 ns
at fast) and from their mean, which the top takes as the partitions'
insertion delay. The hand-off models carry the same paths.

================  ======  ============  =========  ===================  ==============
Partition         Corner  Arrival (ns)  Slew (ns)  Insertion (ns)       Flat less view
                                                   min, mean, max       (ns)
================  ======  ============  =========  ===================  ==============
``u_partition0``  slow    1.465         0.036      1.174, 1.287, 1.370  +0.034 (mean)
``u_partition1``  slow    1.465         0.038      1.175, 1.288, 1.371  +0.035 (mean)
``u_partition2``  slow    1.499         0.038      1.175, 1.289, 1.371  +0.036 (mean)
``u_partition3``  slow    1.475         0.048      1.180, 1.294, 1.377  +0.041 (mean)
``u_partition0``  fast    0.679         0.017      0.533, 0.585, 0.624  +0.011 (mean)
``u_partition1``  fast    0.678         0.018      0.534, 0.586, 0.625  +0.012 (mean)
``u_partition2``  fast    0.692         0.018      0.534, 0.586, 0.625  +0.012 (mean)
``u_partition3``  fast    0.665         0.021      0.535, 0.587, 0.626  +0.013 (mean)
================  ======  ============  =========  ===================  ==============

The four pins' slews lie within 0.012 ns of each other at slow and 0.004 ns
at fast, far below the 0.12 ns that the block specification (section 9)
allows the trim. ``u_partition3``'s driver is a buf_8, which gives its pin
the highest slew. Because the view is taken at a sharp edge, the pin's slew
makes the earliest and latest flat paths 0.019 to 0.026 ns longer than the
view's at slow and 0.004 to 0.007 ns longer at fast. The mean reads
further off, because the view's figure is the midpoint of the earliest and
latest register, not the mean of all registers. Every difference, against the view
and the hand-off models alike, is inside the 0.05 ns that the model check
allows, and the flat timing script fails beyond it.

Either reset can be asserted alone while the other domain runs, with the
effects listed below.

================  ================================================================================
Reset             Effect
================  ================================================================================
``rst_n``         Clears the datapath, the configuration registers, the element outputs, the
                  capture and update engines and the status registers, and sets every
                  predistorter to bypass. Table and capture SRAM contents are kept. The ring
                  side stays up and answers register accesses with the not-ready status.
``ring_rst_n``    Clears the ring node's frame state, response status and request, and stops
                  forwarding while asserted. The main domain runs on.
================  ================================================================================

No port accepts a transfer while the logic behind it is in reset. After
``rst_n`` rises, the first two ``clk`` edges release the synchronizers and a
beam or observation sample is accepted from the third edge on. After
``ring_rst_n`` rises, the node takes the first frame that starts after it
has seen ``ring_in_valid`` low.

4. Power
========

The block's supply pins are TopMetal1 straps of ``VDD`` and ``VSS``, 3.0 um
wide, one strap of each net every 23.68 um with the other net halfway
between. They run north to south over the partitions and through the strip.
The chip's TopMetal2 straps run east to west above the block and must land
on these straps by TopVia2 where they cross a strap of their own net.
TopMetal2 over the block is the chip's, and the block has no shape on it.

The static IR-drop limit of 2% per rail is counted from those crossing
points, so the chip's own drop down to them is outside it. The block shares
the limit as 1.2% inside a partition and 0.8% at the top, and its analysis
assumes TopMetal2 straps 10 um wide, ``VDD`` and ``VSS`` in turn, 200 um
apart for one net. The drops measured on run 42 are listed below.

==========  ========  ======  ==================  =========================
Level       Rail      Limit   Sign-off, workload  Own script, activity 0.2
==========  ========  ======  ==================  =========================
Partition   ``VDD``   1.2%    0.027%              0.135%
Partition   ``VSS``   1.2%    0.029%              0.090%
Top         ``VDD``   0.8%    0.042%              0.145%
Top         ``VSS``   0.8%    0.066%              0.352%
==========  ========  ======  ==================  =========================

The drops of the two levels add on each rail. Summed, ``VSS`` is the worse
rail, and the block uses about 0.44% of the 2% on it by its own script and
0.09% at sign-off (``VDD`` 0.28% and 0.07%).

5. Scan
=======

The block has eleven scan chains, ``scan_in[k]`` to ``scan_out[k]`` on the
west edge. ``scan_en`` and ``test_mode`` are held at 1 in ``shift`` and at 0
in ``func``. Both clocks shift at 25 MHz from their own pins, and each scan
port has 25% of the shift period as its budget. The chains are listed below,
with their lengths from run 42's scan shift simulation.

=============  ========================  ============  ======
Chains         Registers                 Clock         Flops
=============  ========================  ============  ======
0, 2, 4, 6     one in each partition     ``clk``       1,155
1, 3, 5, 7     one in each partition     ``clk``       1,153
8              top                       ``clk``       567
9              top                       ``clk``       563
10             top                       ``ring_clk``  159
=============  ========================  ============  ======

Chains ``2p`` and ``2p+1`` belong to ``u_partition<p>``. In ``test_mode`` the
reset synchronizers are bypassed and ``rst_n`` and ``ring_rst_n`` drive the
flops' resets directly. They must be held inactive while shifting. A reset
pulse in ``test_mode`` is timed by the shift-mode model, whose reset arcs
differ from the functional ones (section 8).

6. Register ring
================

The block is one node of the chip's register ring. ``ring_out_valid`` and
``ring_out_data`` of one node drive ``ring_in_valid`` and ``ring_in_data`` of
the next, and the order of the four blocks in the chain is the chip's
choice. Every node forwards each byte one ``ring_clk`` cycle after it
arrives and lowers the hop count by one, and the node that receives a hop
count of 0 executes the frame. A frame for the node at position ``n`` after
the originator, counting from 0, therefore carries a hop count of ``n``, and
each node adds one ``ring_clk`` cycle to the ring's latency.

A frame is nine bytes in nine consecutive cycles. The originator must leave
at least one idle cycle (``ring_in_valid`` low) between frames, so frames
start at least ten ``ring_clk`` cycles apart. The frame format, the status
codes and the register map are in the interface specification.

7. Placement and abstract
=========================

The block was built and checked in R0 only. Other orientations were not
checked, and a mirror about the vertical axis would reverse the south pin
order. Over the block, the chip may route on TopMetal2 alone.

The abstract obstructs Metal1 to Metal5 over the whole outline, and
TopMetal1 everywhere except around the supply pins. It carries every
TopMetal1 strap of the block as a supply pin, the partitions' straps
included, so that the chip's TopMetal2 straps can land over the partitions
as well as over the strip. No halo was derived for the chip. The block's
own cells stay at least 14.24 um inside the outline on run 42, while its
pins and its supply straps reach the edge.

8. Timing model
===============

The timing models are written from the routed, extracted block with only
their own corner loaded, the clock ports undriven and no source latency.
They hold setup and hold arcs at every timed input, clock-to-output arcs at
every output, and the clock tree path of each clock. ``scan_en`` and
``test_mode`` are held constant in both modes and have no arcs. The
``shift`` models differ from the ``func`` models only at the reset pins,
because in ``test_mode`` the resets reach every flop. The scan ports' arcs
are the same in both, and every other figure of the two agrees within
0.001 ns on run 42.

Each model is a pair of libraries of one cell at each corner. The pair is
listed below for ``func``. The ``shift`` pair carries ``_shift`` after the
block's name.

==========================================  ========  =======================  ===================
Library                                     Analysis  Clock-to-output          Setup and hold
==========================================  ========  =======================  ===================
``lib/mistassini_dbf_<corner>.lib``         max       late, without derate     with the 5% derate
``lib/mistassini_dbf_early_<corner>.lib``   min       early, without derate    with the 5% derate
==========================================  ========  =======================  ===================

The chip must read the pair as the cell's max and min library
(``read_liberty -max`` and ``read_liberty -min`` in OpenSTA). A single
library cannot hold both clock-to-output figures, because OpenSTA merges two
unconditional arcs between the same pins. A tool that reads the first
library alone takes its late clock-to-output for hold as well, which is
optimistic by the spread between the block's early and late paths to an
output. On run 32 at slow that is up to 0.089 ns at the element outputs,
and 1.172 ns at the partition's read-data outputs. At fast it is up to
0.057 ns at the element outputs. There 433 port checks of the block (425 at
the element outputs, 8 at ``scan_out``) read more than 0.05 ns optimistic
with the first library alone.

The chip must derate the block's clock-to-output arcs as it derates its own
cells, 5% early and late, since those figures carry no variation. The setup
and hold figures already carry the block's 5% on its clock tree and input
paths, so no check derate may be set on the block. A chip derate other than
5% changes the clock-to-output with it, but not the setup and hold figures.

``make handoff`` writes the pair from the view of the routed block. Every
setup and hold figure is moved, per pin, data transition and clock, by the
block's worst slack without the derate less its worst slack with it. Where
the budget counts from a reference register, the change of that register's
arrival is taken out again, because the chip brings its own budget. The
early library's clock-to-output is the block's early arrival over the early
derate. The partition's figures come from its netlist and SPEF, from which
its model was written. The top's model is written through the partition's
model, so its derated figures come from the flat netlists of both levels
with each level's SPEF, and its late clock-to-output is moved by any
difference between the two as well.

The models leave out the following:

* the slew at an input and at the clock pin, since the setup and hold
  figures are single values and the clock-to-output tables depend on the
  load alone.
* the bound from ``rst_n`` and ``ring_rst_n`` to their synchronizers, which
  ignores clock latency and has no model arc.
* crosstalk.

The supply pins ``VDD`` and ``VSS`` appear in the models as input pins
without timing.

``scripts/model_check.tcl`` compares each port's slack through a model with
the flat timing of the routed block under the same port budgets, at setup
and hold, at either level. It reads the early library beside a model for
min analysis, and fails when the model is more optimistic than the flat
figure by more than 0.05 ns. Its results in ``func`` are listed below, as
the largest difference of model less flat over the judged port checks (ns).
The hand-off models were checked on run 42 at slow, typical and fast. The
flow's views, which are the models before the correction, were last checked
on run 36.

=========  =======  ==============  ===  =========  ==========  ==========
Level      Corner   Models          Run  Checks     Faults      Largest
                                         judged     at 0.05 ns  difference
=========  =======  ==============  ===  =========  ==========  ==========
Partition  slow     flow's views    36   784        472         +1.172
Partition  slow     hand-off        42   784        0           +0.010
Partition  typical  hand-off        42   784        0           +0.006
Partition  fast     flow's views    36   784        268         +0.454
Partition  fast     hand-off        42   784        0           +0.004
Block      slow     flow's views    36   1,132      645         +0.486
Block      slow     hand-off        42   1,132      0           +0.041
Block      typical  hand-off        42   1,132      0           +0.026
Block      fast     flow's views    36   1,132      252         +0.245
Block      fast     hand-off        42   1,132      0           +0.017
=========  =======  ==============  ===  =========  ==========  ==========

On run 42 the hand-off models agree with the flat timing at every judged
port check of both levels at every corner, from 0.040 ns pessimistic to
0.041 ns optimistic (setup and hold of the block's ``scan_in[5]`` at slow).
The ``shift`` models of both levels were checked in the same way at the
same corners, with 0 faults and the same extremes as in ``func``. The chip
can therefore use the models without added margin at the data, ring and
scan ports, as long as it reads both libraries and derates the
clock-to-output arcs by 5%. The reset pins are bounded from the pin without
clock latency, which no arc can carry, and the model reads about 1.1 ns
more slack there at slow (``rst_n`` 5.628 ns against 4.548 ns flat), so the
chip must time ``rst_n`` and ``ring_rst_n`` from the netlists.

9. Antenna data
===============

The block's LEF abstract carries antenna data on every signal pin, written
from the routed database. The statements are listed below.

===========================  ==============================================================
Statement                    Value
===========================  ==============================================================
``ANTENNAGATEAREA``          Inputs. The sum of the gate areas that the pin's net reaches
                             inside the block.
``ANTENNADIFFAREA``          Outputs, from the driving cell's output, and inputs whose net
                             reaches a diode inside the block.
``ANTENNAPARTIALMETALAREA``  Every pin. Metal of the pin's net inside the block, per layer.
``ANTENNAPARTIALCUTAREA``    Every pin. Cuts of the pin's net inside the block, per layer.
===========================  ==============================================================

The layer named with a gate or diffusion area is the highest metal that the
net uses inside the block, since a wire on the pin meets those gates and
diodes only from that layer up. The kit's rules are cumulative on metal
(ratio 200, relaxed by connected diffusion) and per layer on cuts. OpenROAD's
``check_antennas`` reads only the gate and diffusion areas of a macro pin and
leaves the partial areas out.

An input without ``ANTENNADIFFAREA`` has no diode inside the block, and the
chip's antenna repair must protect the gates behind it.

10. Kit revisions
=================

The revisions that timing and sign-off used are listed below.

============================================  =====================================  ==========
Data                                          Used by                                Revision
============================================  =====================================  ==========
Standard-cell Liberty of the kit              flow, flat timing, timing models       0.1.4
Standard-cell Liberty of the flow platform    sign-off                               0.1.3
SRAM Liberty of the kit, 256x32, both ports   flow, flat timing, timing models,      1.0.0
                                              sign-off
SRAM Liberty of the kit, 256x64               flow, flat timing, timing models       1.0.4
SRAM Liberty of the flow platform, 256x64     sign-off                               1.0.4
============================================  =====================================  ==========

Each timing model names its standard-cell revision in its ``comment``. The
flow platform's 256x64 copy differs from the kit's only in the unit of one
``max_capacitance``. The older standard-cell copy reads faster. On the
partition netlist of runs 32 and 36 and extraction, the worst setup slack at slow is 0.183 ns
with it and 0.096 ns with the kit's, so the flow's figure is the lower of
the two. The SRAM fast views are characterised at -55 C, the cells at
-40 C.

11. Release 1.5
===============

Release 1.5 is a new layout of both levels, built from RTL that holds release
1.4's CLIP register and the mends to the main reset. Every file of the
hand-off is new and must replace release 1.4's as a set. The pin table
generated from run 42's abstract is identical to run 36's, which releases
1.3 and 1.4 share, so the pins, their order, layers and positions and the
outline are unchanged. The port budgets are unchanged too. The items that
differ for chip integration are listed below.

====================  ===========================================================================
Item                  Release 1.5 against release 1.4
====================  ===========================================================================
Views                 GDS, abstract, netlists, parasitics and timing models of both levels are
                      new, from a new synthesis, placement and route
``rst_n``             ``clk`` must run while ``rst_n`` is low (at least 20 ns). The SRAM
                      interfaces are cleared at the third or fourth ``clk`` edge after the fall,
                      so table and capture SRAM contents survive a reset at any moment
Ring access after     the main side starts no access until 16 ``clk`` cycles after its reset
``rst_n``             ends, and a WRITE or READ accepted in that time is performed after it
                      (interface specification, section 3.4)
Scan chains           1,155 and 1,153 flops in each partition (release 1.4: 1,156 and 1,150),
                      567, 563 and 159 at the top (release 1.4: 563, 561 and 159)
CLIP register         as in release 1.4, at local address 0x021 of each partition (interface
                      specification, section 4.4), now built from the RTL
====================  ===========================================================================
