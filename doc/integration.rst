.. ===========================================================================
.. integration.rst : chip integration notes for Mistassini-DBF
.. ===========================================================================

=================================
Mistassini-DBF integration notes
=================================

1. Placement in the chip
========================

The beamformer chip carries four Mistassini-DBF blocks for a 64-element
transmit subarray. Each block is a rectangle of about 3:2 with its long edge
facing south, towards the converter-interface neighbor. All data ports sit on
the south edge, and the ring, clock, reset and test ports on the west edge.

2. South pin order
==================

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

The pins are placed in two clusters in the gaps between the three capture
SRAMs. The pitch and the exact coordinates are given by the block's LEF
abstract.

3. Clocks and resets
====================

The clock and reset requirements at the block's pins are listed below.

================  ==========================================================================
Pin               Requirement
================  ==========================================================================
``clk``           135 MHz (7.407 ns) in ``func``, 25 MHz in ``shift``. Jitter and duty-cycle
                  error are covered by the 0.22 ns setup uncertainty.
``ring_clk``      20 MHz in ``func``, 25 MHz in ``shift``. No phase relation to ``clk``.
``rst_n``         Asynchronous, active low, at least 20 ns wide. Released within the block by
                  two-stage synchronizers on ``clk``.
``ring_rst_n``    Asynchronous, active low, at least 100 ns wide. Released within the block
                  by a two-stage synchronizer on ``ring_clk``.
================  ==========================================================================

Either reset can be asserted alone while the other domain runs. The effects are
given in the block specification, section 2.3.

4. Power
========

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``, which
run north to south across the partitions and the strip. The chip's TopMetal2
straps run east to west above the block and join the block's straps by
TopVia2 where they cross. TopMetal2 inside the block outline is the chip's.

For the block's static IR-drop analysis, the chip's TopMetal2 straps are
assumed to be 10 um wide, alternating ``VDD`` and ``VSS``, with a pitch of
200 um between straps of one net. The crossing points of these straps with the
block's TopMetal1 straps of the same net are the sources. The 2% limit per
rail is shared as 1.2% inside a partition and 0.8% at the top level.

5. Scan
=======

The block has eleven scan chains, ``scan_in[10:0]`` to ``scan_out[10:0]``. The
chains and their clocks are listed in the block specification, section 10.
``scan_en`` and ``test_mode`` are held at 1 in ``shift`` and at 0 in ``func``.
In ``test_mode`` the reset synchronizers are bypassed, so ``rst_n`` and
``ring_rst_n`` drive the flops' resets directly and must be held inactive while
shifting. Scan shift runs both clocks at 25 MHz from their own pins.

6. Ring
=======

The block is one node of the chip's register ring. A frame passes the block in
one ``ring_clk`` cycle, so each node adds one cycle to the ring's latency. The
frame format and the register map are in the interface specification.

7. Antenna data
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
(ratio 200, relaxed by connected diffusion) and per layer on cuts. Note that
OpenROAD's ``check_antennas`` reads only the gate and diffusion areas of a
macro pin and leaves the partial areas out.

An input without ``ANTENNADIFFAREA`` has no diode inside the block, and the
chip's antenna repair must protect the gates behind it.
