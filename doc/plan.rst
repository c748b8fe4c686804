.. ===========================================================================
.. plan.rst : Mistassini-DBF specification, floorplan and clocking
.. ===========================================================================

=====================================
Mistassini-DBF block specification
=====================================

1. Design
=========

Mistassini-DBF is a 16-element, two-beam digital transmit beamformer with
per-element predistortion for IHP SG13G2 at 135 MHz. Two beams of complex
12-bit samples enter at 16.875 MS/s. A front end at the top level forms each
beam's degree-1 Lagrange fractional-delay sub-filter outputs and broadcasts
them to four identical partitions. Each partition serves four elements with one
time-shared Farrow and weight engine, a beam combiner and a two-tap gain-table
predistorter. The top level also holds the observation capture, the update
engine that corrects the gain tables while traffic runs, and the block's node
of the chip's register ring.

The block is built as two levels. Level ``element_partition`` is hardened once
and placed four times as ``u_partition0`` to ``u_partition3``. Partition ``p``
serves elements ``4p`` to ``4p+3``. Level ``mistassini_dbf`` is the top.

The ports, registers, ring frame and configuration bus are specified in the
interface specification (Mistassini-DBF interface specification). Chip-level
assumptions are in the integration notes.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clock domains, listed in the following table.

=============  ==========  ===========================================================
Clock          Period      Drives
=============  ==========  ===========================================================
``clk``        7.407 ns    the datapath at both levels, all eleven SRAMs, the main side
                           of the ring node
``ring_clk``   50 ns       the ring side of the ring node only, asynchronous to ``clk``
=============  ==========  ===========================================================

Every sample period has eight ``clk`` cycles, called slots. Setup uncertainty
is 0.22 ns and hold uncertainty 0.05 ns for both clocks in both modes. Timing
is signed off at slow (1.08 V, 125 C) and fast (1.32 V, -40 C) with 5% OCV.

2.2 Modes
---------

The two modes are listed below.

=========  ===========  =============  ===========  ============
Mode       ``scan_en``  ``test_mode``  ``clk``      ``ring_clk``
=========  ===========  =============  ===========  ============
``func``   0            0              7.407 ns     50 ns
``shift``  1            1              40 ns        40 ns
=========  ===========  =============  ===========  ============

In ``shift`` both clocks run at 25 MHz from their own pins. Chains never mix
clocks, so no lockup latches are needed.

2.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage synchronizers on their own clocks. Each partition has its own
two-stage synchronizer on ``rst_n``, so a partition can be timed and signed
off alone. In ``test_mode`` every reset synchronizer is bypassed and the reset
pins drive the flops directly, so that scan controls them.

The registers that drive an SRAM's enable, address or data pins are not
cleared asynchronously, because a pin that changes inside the macro's setup
and hold window can write a partly cleared word at a partly cleared address,
and the SRAM contents outlive the reset. At each level a memory reset takes
the synchronized reset's assertion through two more stages on ``clk`` and
clears these registers synchronously, at the third or fourth ``clk`` edge
after ``rst_n`` falls, so ``clk`` must run during the reset. It is released at
the same edge as the synchronized reset. The SRAM pins therefore change only
after ``clk`` edges, an access already granted in those edges is completed
whole, and the minimum ``rst_n`` width of 20 ns covers the two stages. Until
the memory reset acts, the synchronized reset keeps observation samples and
tap words from being taken into the capture. The registers on the memory reset are
listed below. In ``test_mode`` they are cleared by ``rst_n`` directly, like
every other register.

=========================  ===================================================================
Level                      Registers on the memory reset
=========================  ===================================================================
``element_partition``      Port-B interface of the tables (pending access, table select,
                           write, address and data), ``CONTROL.PD_ENABLE``, the beam sums with
                           their valid bit and element number, and the tap-1 amplitude
                           indexes, which together give every port-A and port-B pin
``mistassini_dbf``         Observation input registers, tap word, capture sequence and
                           counters, latched ring read request, the update engine's entry
                           sequence, and the configuration bus master's write, address and data
                           words, from which a partition loads its table interface
=========================  ===================================================================

A reset of one domain alone has the following effects.

===============  ================================================================================
Reset            Effect
===============  ================================================================================
``rst_n``        Clears the input, front-end and broadcast registers, the partitions' pipelines,
                 configuration registers (shadow and active) and element outputs, the capture and
                 update engines, the configuration bus master and the status registers. Sets every
                 predistorter to bypass, because SRAM contents are undefined after power-up. Table
                 and capture SRAM contents are kept. Clears the main side's acknowledge. The ring
                 side's ready flag falls at once, so ring accesses get the not-ready status, and
                 it clears the first stage of the ring side's acknowledge synchronizer, so an
                 access whose request is up completes only on an acknowledge raised after the
                 reset.
``ring_rst_n``   Clears the ring node's frame state, response register status and request. Stops
                 forwarding while asserted. The held operation, address and data registers keep
                 their value. After release, the ring side raises no request until the acknowledge
                 is low.
===============  ================================================================================

No port accepts a transfer while the logic behind it is in reset. A
``beam_valid`` or ``obs_valid`` while ``rst_n`` is asserted, or in the
synchronizer's release cycles, is ignored. A ring frame while ``ring_rst_n`` is
asserted is neither executed nor forwarded.

3. Datapath arithmetic
======================

3.1 Notation
------------

All data is two's complement. Complex values have I and Q parts that are
processed alike unless stated. Two operators are used throughout.

* ``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for ``k`` of 1 or more, and
  ``v`` for ``k = 0``. It rounds half up and is an add and an arithmetic shift
  in hardware.
* ``sat(v, n)`` limits ``v`` to the ``n``-bit range ``-2^(n-1)`` to
  ``2^(n-1) - 1``.

3.2 Input registers and drop rule
---------------------------------

The input registers sample ``beam_valid`` and the four beam buses at every
edge. The edge at which they capture a ``beam_valid`` of 1 is called E0 of that
sample. A ``beam_valid`` that comes less than eight cycles after the previous
accepted one is dropped and sets the sticky ``BEAM_OVERRUN`` status bit. Gaps of
more than eight cycles are allowed and give idle output periods.

3.3 Lagrange front end
----------------------

For each beam the front end keeps the previous accepted sample ``x1``, zero
after reset. With ``x0`` the sample in the input register, the Farrow
coefficients of the degree-1 Lagrange interpolator are registered at E1, c0 as
a 12-bit and c1 as a 13-bit word.

======  ==========================================
Word    Value
======  ==========================================
c0      ``x0``
c1      ``x1 - x0``
======  ==========================================

The polynomial ``c0 + d c1`` passes through ``x0`` and ``x1`` at ``d`` of 0
and 1, so it gives the beam delayed by ``d`` samples. The engine evaluates it
for ``d = mu / 4096`` with ``mu`` from 0 to 4095. The history moves at E1
(``x1`` takes ``x0``). The coefficients are copied to the broadcast launch
registers at E2 and captured by every partition at E3 with ``bcast_valid``.

c1 holds every step between two 12-bit samples (-4095 to 4095), so it is
never saturated and the interpolation is exact to the final rounding for every
input. A 12-bit c1 would saturate on steps beyond the 12-bit range, which a
full-scale tone above one sixth of the sample rate reaches, and would distort
such tones by an amount that depends on each element's delay.

3.4 Farrow and weight engine
----------------------------

The partition's slot counter is 0 in the cycle after the edge that captures
``bcast_valid`` and counts to 7. It is held one-hot. One (element, beam) pair
is started per slot, pair ``s = 2e + b`` in slot ``s`` (element ``e`` = 0 to
3, beam ``b``). Every operand that a pair uses (c0 and c1 of its beam, its
delay fraction ``mu`` and its weight ``w``) is selected in the pair's own slot
and registered at the end of it, so the broadcast and active configuration
registers are read only in slots 0 to 7.

The stages are listed below with the edge at which each result is registered.

==========  ==================================================================================  =========
Stage       Result                                                                              Edge
==========  ==================================================================================  =========
Operands    c0, c1, ``mu`` and ``w`` of pair ``s``                                              E4 + s
Horner      ``y = c0 + rnd(mu c1, 12)``, 12 bits                                                E5 + s
Weight 1    products ``yi wi``, ``yq wq``, ``yi wq``, ``yq wi``, 24 bits each                   E6 + s
Weight 2    ``vi = sat(rnd(yi wi - yq wq, 11), 14)``, ``vq = sat(rnd(yi wq + yq wi, 11), 14)``  E7 + s
==========  ==================================================================================  =========

``mu`` is a 12-bit unsigned fraction. The weight is 12 bits signed per part
with 11 fraction bits, so a weight of ``0x7FF`` is 0.9995 and ``0x800`` is -1.
The Horner word needs no saturation. Because ``mu`` is below 1, ``y`` lies
between ``x0`` and ``x1`` and so within -2048 to 2047, and it is kept to 12
bits, so each weight product is 12 x 12 bits. With ``y`` in this range
``vi`` and ``vq`` lie in -4096 to 4096, so the saturation of the weight stage
never acts and is not built.

3.5 Beam combiner
-----------------

The beam sum of element ``e`` is registered at E9 + 2e as
``x = sat(v(b=0) + v(b=1), 14)`` for each part. It is the predistorter's input.

3.6 Amplitude index
-------------------

The amplitude index is formed from ``x`` between E9 + 2e and E10 + 2e by the
max-plus-half-min approximation of ``|x|``:

``m = max(|xi|, |xq|) + floor(min(|xi|, |xq|) / 2)``, ``a = min(63, floor(m / 128))``.

``|xi|`` of -8192 is 8192. Apart from the floor, which takes off at most 0.5,
``m`` is 0% to 11.8% above the true magnitude, so below the clamp an entry's
bin lies up to seven steps above that of ``|x|``. The table entries are
calibrated against the same index, so the error does not bias the correction.

3.7 Predistorter
----------------

The predistorter computes, for element ``e`` and sample ``n``,

``z[n] = x[n] G0(a[n]) + x[n-1] G1(a[n-1])``,

where ``x[n-1]`` and ``a[n-1]`` are the input and index of the element's
previous processed sample, whatever the gap, both zero after reset. The gains
are read from the tap-0 and tap-1 tables at addresses ``{e, a[n]}`` and
``{e, a[n-1]}`` (2-bit element, 6-bit index). A table word holds the gain's I
part in bits 31 to 16 and its Q part in bits 15 to 0, each 16 bits signed with
14 fraction bits, so ``0x4000`` is 1.0.

==============  ======================================================================  ==========
Stage           Result                                                                  Edge
==============  ======================================================================  ==========
Table read      both tables sample address, read enable and element history             E10 + 2e
Read data       ``G0`` and ``G1`` registered beside the macros                          E11 + 2e
Gain operands   ``G0``, ``G1``, ``x`` and ``x[n-1]`` registered beside gain 1           E12 + 2e
Gain 1          ``s0 + s1 + 2^13`` for each part as a sum word and a carry word         E13 + 2e
Gain 2          carry out of bits 13 to 0 of the two words                              E14 + 2e
Tap sum         ``rnd(s0 + s1, 14)`` for each part, 18 bits, held per element           E15 + 2e
==============  ======================================================================  ==========

The read data registers stay at the macro pins. The gain operand registers
give the wire from the macros' pin edge to gain 1 a cycle of its own,
because the read data arrives 5.3 ns after the clock at the slow corner.

Gain 1 recodes each 16-bit gain part into eight radix-4 Booth digits, so that
each of the four products of a part adds eight rows of 0, x or 2x, negated
where needed. The 32 rows, one correction word per product for the negated
rows and the rounding constant are reduced to a sum word and a carry word with
carry-save adders. No carry crosses the words until gain 2 adds bits 13 to 0
for the rounding carry, and the tap sum adds the upper 18 bits. The output
``z = sat(rnd(s0 + s1, 14), 14)`` is saturated between the holding registers
and the element output registers (section 3.8), so the tap sum's cycle holds
only the adder.

``CONTROL.PD_ENABLE`` of 0 (the reset value) puts the predistorter in bypass.
Then ``z = x``, the tables are not read, and the element history still moves.
In bypass the tap bus reports ``G0 = 0x40000000`` and ``G1 = 0``. A change of
PD_ENABLE takes effect for each element from its first table read
(E10 + 2e) after the edge that writes CONTROL, so one sample can hold elements
in both modes.

3.8 Element outputs
-------------------

The results of elements 0 to 3 are held and loaded together into the element
output registers at E22, saturated to 14 bits on the way. ``elem_valid[p]`` is
high for the one cycle after E22, with the four elements' I and Q words, 14
bits each.

3.9 Latency
-----------

The latency plan counts ``clk`` edges from E0 and is the same for all 16
elements. Pair order in a partition is element 0 beam 0, element 0 beam 1,
element 1 beam 0 and so on.

==============================  ==========  ============
Stage                           Level       Edge
==============================  ==========  ============
Input registers                 top         E0
Sub-filter outputs              top         E1
Broadcast launch                top         E2
Broadcast capture               partition   E3
Operands, pair s                partition   E4 + s
Horner                          partition   E5 + s
Weight multiply, two stages     partition   E7 + s
Beam sum, element e             partition   E9 + 2e
Table read                      partition   E10 + 2e
Read data register              partition   E11 + 2e
Gain operand register           partition   E12 + 2e
Gain multiply, two stages       partition   E14 + 2e
Tap sum and round               partition   E15 + 2e
Saturate, output registers      partition   E22
==============================  ==========  ============

The latency from the edge that samples ``beam_valid`` to the edge that
launches ``elem_valid`` is 22 cycles, against the 26 allowed. The operand and
gain operand registers were added for placed timing, and the operand stage
takes the cycle that the second Horner step had at degree 2. Four cycles
remain. A stage added to one path is added in every partition and every
broadcast path.

3.10 Output clipping flags
--------------------------

Release 1.4 adds CLIP (interface specification, section 4.4), one flag per
local element in the partition's configuration registers. At the edge at
which the holding registers pass to the output registers (E22,
``hold_done``), the predistorter raises ``clip_set[e]`` when the 18-bit held
I or Q of element ``e`` lies above 8191 or below -8192, that is, when the
saturation to 14 bits changes it. Each flag is a register on the ungated
``clk`` with an enable, loaded at every edge with
``clip_set | (flag & ~clear)``, where ``clear`` is a write to local address
0x021 with that bit at 1. The output registers' clock is gated by
``hold_done``, so a flag there would miss a clear in seven cycles of eight,
and a clear at the setting edge would win. The read-back word at 0x021 holds
the four flags in bits 3 to 0, and a read takes them as they were before the
edge at which it is taken.

The beam combiner's own saturation is not flagged. Each beam's weighted value
lies in -4095 to 4095 on I and -4094 to 4096 on Q, so the sum of two beams
leaves the 14-bit range only as Q at +8192. A flag for it could be set on
positive Q alone, and the mutants of its other three cases would survive.

4. Shared operands and configuration timing
===========================================

Delay fractions and weights have a shadow and an active copy in each
partition, for each of the eight pairs. Ring writes go to the shadow copy.
``cfg_apply`` reaches all partitions in one cycle and sets a pending flag.
Each partition copies shadow to active, and clears the flag, at the first edge
from the one that samples ``cfg_apply`` at which its slot counter either ends
slot 7 or is idle (no slot between samples). During traffic the copy therefore
falls on the boundary after the sample in progress, and between samples it is
made at the edge that samples ``cfg_apply``. All partitions count alike, so
they copy at the same edge. Because each pair takes its operands in its own
slot, all 16 elements change on the same sample and no sample mixes old and new
settings. A shadow write at the copy edge itself is not copied until the next
``cfg_apply``.

The copy never waits for a sample that has not arrived. If it did, shadow
writes made while the beams are idle after ``cfg_apply`` (a preload of the next
setting, say) would join a copy that was meant for the settings before them.
The settings that an apply copies are therefore exactly the shadow values when
``cfg_apply`` is sampled, because a ring write takes longer than the eight
cycles that the copy can wait.

With samples eight cycles apart the broadcast registers take sample ``n+1`` at
E11 of sample ``n``, the edge at which pair 7 has taken its last operand. No
second buffer is therefore needed.

5. Memories
===========

5.1 Instances
-------------

The block has eleven SRAMs, each behind a wrapper module, listed below. Each
SRAM's ``*_DLY`` pins are tied to 1 and its BIST inputs are tied inactive.

======================  ===================================  =======  ===========================================
Instance                Macro                                Count    Use
======================  ===================================  =======  ===========================================
Tap-0 table             ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4        port A read by the predistorter, port B
                                                                      written and read by the configuration bus
Tap-1 table             ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4        as tap-0
Reference capture       ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1        predistorter input of the captured element
Observation capture     ``RM_IHPSG13_1P_256x32_c2_bm_bist``  1        observation samples
Gain capture            ``RM_IHPSG13_1P_256x64_c2_bm_bist``  1        G0 and G1 used for each captured sample
======================  ===================================  =======  ===========================================

5.2 Port-B grant
----------------

The two-port macro has no conflict handling. Port B is granted only in a
cycle in which port A does not read, and the grant comes from the port-A read
enable carried down the predistorter pipeline, not from the slot counter. With
a gap of nine cycles the slot counter restarts while reads of the previous
sample are still in flight, so a grant by slot would put a write on a live read.
A read and a write therefore never meet in one cycle, and a read sees every
write made at an earlier edge. Each two-port wrapper carries an assertion that
port A and port B are never enabled at the same edge.

At the sustained rate port A reads in every second cycle, so a table access
waits at most one cycle for its grant.

5.3 Read timing
---------------

At the slow corner the macros give read data 5.3 ns after the clock. Read data
goes straight into a register placed at the macro's pins. Address and data hold
is about 0.85 ns at slow with a sharp clock and near 1.0 ns at the tree's real
slew (0.34 ns at fast), so hold is repaired at both corners and buffers are
budgeted on every SRAM input.

6. Register ring and configuration bus
======================================

The block is one node of the chip's daisy-chained register ring. Frames,
status codes and the register map are given in the interface specification.
Register accesses cross into ``clk`` through a four-phase request and
acknowledge handshake. Operation, address and write data are held stable in
registers without reset that load only while request and acknowledge are both
low, and a reset of either domain clears only the request or the acknowledge.
After its own reset the ring side waits for the acknowledge to fall before it
raises a new request, and it takes no frame until it has seen ``ring_in_valid``
low, so a reset that ends in mid-frame never makes a data byte the start of a
frame. The ring side's main-domain ready flag is cleared asynchronously by
``rst_n`` and released through a two-stage synchronizer on ``ring_clk``. The
flag also clears the first stage of the ring side's acknowledge synchronizer.
Without that, an acknowledge already in its first stage when ``rst_n`` falls
would complete the access at the next ring edge, although the reset undid the
WRITE or the READ's data predates it, and the main side would find no request
to restart. The second stage is cleared only by the ring reset, so the
acknowledge that the ring side uses still changes only at ``ring_clk`` edges.
An acknowledge that the second stage has taken completes the access, within
one ``ring_clk`` period of the fall of ``rst_n``. The main side therefore starts
no access until 16 ``clk`` cycles after its reset ends, so its held read data
stays stable until the ring side has taken it. For a
WRITE or READ the flag is sampled into one register at the edge that takes
byte 7, and the frame is decided from that one sample at the edge that takes
byte 8. The status and the request therefore always agree, and the sample has
a whole ``ring_clk`` period to settle before it is used. A frame whose byte 7
is taken while the main domain is in reset gets the not-ready status.

A read cannot return within its own frame, because the handshake alone takes
several ring cycles. Reads are therefore split: a read frame starts the access,
the result is held in the node's response register, and a later fetch frame
returns it with a status that says whether it is complete. A write that finds
the handshake busy is not executed and returns a busy status.

A main-domain bus master drives the configuration bus that the four partitions
share. Ring accesses have priority over the update engine on this bus, and
table entries are written and read through it.

7. Observation capture and update
=================================

7.1 Capture
-----------

The capture records 256 consecutive samples of one element, selected over the
ring. The selected partition sends, for that element, the predistorter input
``x`` and the gains ``G0`` and ``G1`` that it used on its tap bus, with
``tap_valid`` in the cycle in which ``elem_valid`` shows the sample. The
observation port gives the observed samples. The capture stores the reference
``x`` of the first 256 tap samples, their gains, and the observation samples
``D`` to ``D + 255``, where observation sample 0 is the first ``obs_valid``
taken at the ``clk`` edge that ends the cycle in which the first captured
sample shows on ``elem_valid``, or at a later edge. ``D`` is the ring-set
delay (0 to 255). A capture starts at the edge that performs the CAPTURE
write, and its first tap sample is the first sample of the element whose read
data register (E11 + 2e) loads at that edge or later. The capture ends when
all three SRAMs hold 256 entries, and CAPTURE_BUSY falls and CAPTURE_DONE
rises at the edge after the one that writes the last of them.

7.2 Update
----------

The update engine runs through the 256 captured entries in capture order. For
entry ``k`` with reference ``x = x[k]``, observation ``y``, gains ``G0u`` and
``G1u`` as used, observation gain ``g`` and shift ``sh`` from the ring, and
local element ``e``:

======  =====================================================================================
Step    Value
======  =====================================================================================
1       ``yn = sat(rnd(y g, 14), 14)``, complex product, ``g`` 16 bits signed Q2.14
2       ``err = x - yn``, 15 bits
3       ``d0 = err conj(x)``, 30 bits: ``d0i = erri xi + errq xq``, ``d0q = errq xi - erri xq``
4       ``G0 = sat(G0u + rnd(d0, sh), 16)`` for each part, written to tap-0 at ``{e, a[k]}``
5       for ``k`` of 1 or more: ``d1 = err conj(x[k-1])`` and
        ``G1 = sat(G1u + rnd(d1, sh), 16)``, written to tap-1 at ``{e, a[k-1]}``
======  =====================================================================================

This is a least-mean-square step on the error between the reference and the
normalized observed sample. The first entry has no predecessor, so it updates
only G0. Writes go out in capture order, G0 before G1 for each entry, so where
two captured samples share an entry the later one stands. The update writes
through the tables' port B while traffic runs.

The host may write a table entry of the captured element while a capture or
its update is running, or after the capture has ended. The update would then
overwrite the host's value with one computed from the gain used before it, so
such a ring write discards the capture. The capture and any update stop, no
further update write is made, and a sticky status bit records the discard
(interface specification, section 4.2). An update write already on the
configuration bus completes before the ring's write, so the host's value
stands.

8. Floorplan
============

The floorplan places four partitions in one row above a top-level strip that
runs along the whole south edge. All block data ports and all partition signal
pins face that strip, so every top-level wire stays in the strip and no signal
uses the channels. The figures are recomputed from the first synthesis in
section 12.

The plan's first figures were a 680 um partition at x 15, 725, 1435 and
2145 um. The partitions step by 710.4 um instead, the one step near 710 um that
is a multiple of both the 0.48 um track pitch and the 23.68 um TopMetal1 strap
pitch, so that partition pins fall on the top's tracks and the partitions'
straps continue the top's. Each partition is 680.64 um wide so that the
channels stay within 30 um, and the outline is 0.96 um wider for it.

=============================  ===============================================================
Item                           Size or place
=============================  ===============================================================
Block outline                  2840.96 x 1907.44 um (1.49:1), 5.419 mm2
Top strip                      full width, y 15 to 355 um
Partition                      680.64 x 1507.44 um each (396 rows), at y 385 um, x 14.88,
                               725.28, 1435.68 and 2146.08 um
Channels between partitions    29.76 um
Partition utilization          52% at floorplan, standard cells plus macros over the core
Table SRAMs                    rotated (R90 and R270) along the partition's west and east
                               edges, y 60 to 763 um, pins facing inward
Predistorter                   between the two table SRAMs, above the south pin window
Farrow engine                  north half of the partition, fed by the broadcast registers at
                               the south edge
Capture SRAMs                  flipped (MX) against the south edge of the strip, pins facing
                               north: reference at the west end, gain at the centre,
                               observation at the east end
South pin field                two clusters in the gaps between the capture SRAMs, in the
                               neighbor's order
=============================  ===============================================================

9. Clock tree, power and layers
===============================

The top-level tree runs from ``clk`` on the west edge along the strip to the
four partition clock pins and to the top's own sinks. The pin drives one buffer
beside it, which feeds both the register tree and a trunk to the partition
pins. The trunk runs in the strip's top row below the partitions as a binary
tree. A feed reaches the centre of the four pins, and two branches of 710.4 um
and four of 355.2 um lead on to them, with the same number of buffer stages on
every branch of a level, so the pins are matched by construction. Top-level
registers that talk to a partition are balanced to the partition's insertion
delay as its timing view gives it, by buffer stages after the pin buffer on
whichever side is early. ``ring_clk`` drives a small tree at the strip's west
end.

The global route can still detour one branch of the trunk away from its row
(run 22: the east branch's nets 27% higher in resistance, pins 0.069 ns
apart on the extraction). Each ECO round therefore measures the pins on its
extraction and, when they are more than 0.03 ns apart, resizes the trunk
stages off the latest pin's path until they meet it, with at most 0.12 ns of
slew at a partition pin. Because that moves the partitions' reference later,
one balance stage is then made smaller to keep the top's registers within
0.05 ns of it. The resized stages' nets keep their guides and only their
detailed route is redone, since a new global route of a trunk net moved its
pin by up to 0.05 ns. The choice among the ECO rounds passes over a round
whose pins are further apart than the limit when another round is within it.

In each partition the clock pin also drives one buffer beside it, so the top
sees one small load and the view's insertion delay does not depend on the
top's driver. The table SRAMs' clock pins join the register tree. At both
levels a group of sinks that arrives early gets one more buffer stage until
the level's window (section 9.1) is met.

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails,
Metal5 straps and TopMetal1 straps, and their supply pins are the TopMetal1
straps. Each rotated table SRAM gets a macro grid of TopMetal1 straps joined to
its east-west Metal4 bars by stacked Via4 and TopVia1, dense enough that every
bar of ``VDD!``, ``VDDARRAY!`` and ``VSS!`` is crossed at least twice. The top
routes up to TopMetal1 and continues the partitions' TopMetal1 straps through
the strip. Its Metal5 straps cross the capture SRAMs' upright Metal4 bars.
TopMetal2 belongs to the chip. The static IR-drop limit of 2% per rail is
shared as 1.2% inside a partition and 0.8% at the top.

9.1 Clock targets
-----------------

Every port budget of the partition counts from its mean register arrival, and
the top keeps the rest of each boundary path. The split holds only if the top
register at the other end of the path is clocked at that same mean. A top
register clocked late gives the difference from the paths that it launches to
the partition and takes it from the paths that it captures, and an early one
does the reverse. The shares were sized without room for this. The broadcast
and configuration inputs leave the top 3.0 ns for about 0.5 ns of clock to
output and 2.5 ns of strip wiring, and the element outputs leave it 1.2 ns of
strip ahead of its 2.6 ns port budget.

Skew across the boundary is therefore held to 2% of the period (0.15 ns) on
either side of one reference arrival, the share of the period that sign-off
also names for registers on port paths. At the top the reference is the partitions' mean register
arrival, which is their mean clock pin arrival plus the insertion delay of the
view (the mean of the clock pin's minimum and maximum clock-tree path). Every
``clk`` register of the top is held to it, not only those at a partition,
because the element outputs' strip share also assumes that the top's own mean,
from which its port budgets count, equals the partitions'. In the partition
the reference is its own mean register arrival, so that the single insertion
figure of the view stands for every port register.

The four partition pins are matched to a third of the window. The broadcast
reaches all four from one launch, so their spread narrows the setup and hold
window of every broadcast and configuration path at once.

Insertion delay costs 5% of itself at each end of a path whose clock paths
part early (the OCV derate), and the top's trunk and register tree part at the
pin buffer. Insertion is therefore limited to what the distances need, with
one buffer stage (about 0.12 ns at slow) to spare. The partition's sinks lie
up to 2 mm of wire from its clock pin and need about 1.48 ns. Each partition pin is
2.4 mm of trunk from ``clk``, which takes about 1.39 ns with a stage every
500 um. ``ring_clk`` has no target, because its only paths are its own and
the bounded crossings.

The targets are listed below. They apply at slow and at fast, to the late
rising arrival with the SDC's derates and propagated clocks.

=================  =========================================================  ==============
Level              Item                                                       Target
=================  =========================================================  ==============
element_partition  every register and table SRAM clock pin, against the mean  within 0.15 ns
                   register arrival
element_partition  mean register arrival after the clock pin                  at most 1.6 ns
mistassini_dbf     spread of the four partition clock pins                    at most 0.05 ns
mistassini_dbf     mean partition clock pin arrival                           at most 1.5 ns
mistassini_dbf     every ``clk`` register and capture SRAM clock pin,         within 0.15 ns
                   against the partitions' mean register arrival
=================  =========================================================  ==============

The project's clock report checks a level's database against them at one
corner a run and fails on a miss. The sign-off build runs it at slow and at
fast on both levels.

10. Test
========

Every flop is a scan flop. Clock gates are ``sg13g2_slgcp_1`` behind a
wrapper, with the scan clock enable driven by ``scan_en``. Each partition has
two chains on ``clk``. The top has two chains on ``clk`` and one on
``ring_clk``, which gives the eleven chains of ``scan_in[10:0]`` and
``scan_out[10:0]``.

==============  ==================================  ===========
Chain           Level                               Clock
==============  ==================================  ===========
0, 1            ``u_partition0``                    ``clk``
2, 3            ``u_partition1``                    ``clk``
4, 5            ``u_partition2``                    ``clk``
6, 7            ``u_partition3``                    ``clk``
8, 9            top                                 ``clk``
10              top                                 ``ring_clk``
==============  ==================================  ===========

No chain ends on a synchronizer's first stage. Clock gating is used where
registers load once per sample (output, tap and configuration registers) and
for the capture and update engines while idle.

11. Technology set-up
=====================

A script builds the flow's platform for SG13G2 from the installed PDK into the
build folder, without editing the PDK's rules. It holds the cell lists, the
routing tracks, the layer RC used for pre-route estimates, and a setup margin
for each stage. It is accepted on two measured results. On a routed partition
the path delay from the layer RC is within 5% of the OpenRCX-extracted delay on
each of the 200 worst paths, and at no stage is the worst setup slack, margin
included, more optimistic than the routed, extracted figure.

The standard cells are timed with the PDK's own Liberty (revision 0.1.4).
Sign-off times them with the flow platform's copy (revision 0.1.3), which
reads 0.21 ns (run 16) and 0.166 ns (run 20) faster on the partition's worst
path, so the flow's
final slack is the lower of the two figures.

11.1 Layer RC and margins from the routed partition
---------------------------------------------------

The set-up's layer RC and stage margins were checked against the routed
partition of run 11 (0 router violations), extracted by OpenRCX with the
kit's pattern rules. The flow's own extraction gives the same SPEF. The extracted
setup WNS at slow in ``func`` is -0.017 ns. The comparison takes the 200
worst setup paths of group ``clk`` at slow and times each one again, pin for
pin, with ``estimate_parasitics -global_routing`` and the set-up's layer RC.

The stock layer RC missed the 5% bound on 108 of the 200 paths, as listed
below. Data arrival here counts from the clock source, so it includes the
launch clock's insertion delay.

=========================  ==========  ======  ======  =======  =========
Layer RC                   Paths out   Lowest  Median  Highest  Est. WNS
=========================  ==========  ======  ======  =======  =========
Stock (``setRC.tcl``)      108 of 200  0.905   1.051   1.087    -0.727 ns
Fitted per layer           21 of 200   0.942   1.034   1.065    -0.459 ns
Fitted, 0.92 on R and C    7 of 200    0.911   1.014   1.043    -0.346 ns
=========================  ==========  ======  ======  =======  =========

The per-layer values come from a least-squares fit of each routed signal
net's extracted total resistance and capacitance against its routed length
per layer, with the via count as a separate term for the resistance. 7,243
nets of 20 um or more took part. The fit is listed below with the stock
values (resistance in kohm/um, capacitance in pF/um).

=======  ===========  ===========  ===========  ===========
Layer    Fitted R     Stock R      Fitted C     Stock C
=======  ===========  ===========  ===========  ===========
Metal2   4.436E-04    2.535E-03    1.224E-04    1.691E-04
Metal3   4.402E-04    1.543E-03    1.934E-04    1.828E-04
Metal4   4.377E-04    6.314E-04    1.660E-04    1.665E-04
Metal5   4.389E-04    6.841E-04    1.459E-04    8.574E-05
=======  ===========  ===========  ===========  ===========

Each via came out at 20 ohm, the kit's value, against 2 ohm in the stock
set-up. The stock layer resistance is 1.4 to 5.7 times the wire's own,
because it carried the vias that the stock via value leaves out. Metal5 has
about 1.7 times the stock capacitance. Metal1 carries no routed signal wire
in the partition and keeps its stock value.

With the fitted values the global-route estimate is still about 3% long on
the median path, because the global route is longer than the detailed one.
Scaling the fitted resistance and capacitance by 0.92 brings the median to
1.014. The seven paths still outside are six ``cfg_rdata`` output paths and
one clock-gate enable, where the estimate is 5 to 9% short. These long
wires to the south pin window take detours that the global route does not
show. The set-up is therefore proposed with the scaled values below, as
factors on the stock RC.

=======  ================  ===================
Layer    Resistance scale  Capacitance scale
=======  ================  ===================
Metal2   0.161             0.666
Metal3   0.262             0.973
Metal4   0.638             0.918
Metal5   0.590             1.566
=======  ================  ===================

Via1 to Via4 take 0.020 kohm per cut. Placement estimates have no vias, so
the signal wire resistance takes the routed mean with its vias, 3.769E-03
kohm/um, and the capacitance the routed mean of 1.618E-04 pF/um.

The stage margins are compared below. Each stage's setup WNS is the one its
report records, and the WNS less the margin must not be above the extracted
-0.017 ns. The floorplan report records no WNS, so that stage cannot be
judged until it does.

==============  ==========  ============  ==============  ============  ==============
Stage           WNS (ns)    Margin (ns)   Less margin     Proposed      Less proposed
==============  ==========  ============  ==============  ============  ==============
floorplan       not kept    0.6           not judged      0.6           not judged
place           0.054       0.6           -0.546          0.2           -0.146
cts             -0.004      0.3           -0.304          0.1           -0.104
global_route    -0.727      0.2           -0.927          0.05          -0.777
detail_route    -0.727      0.1           -0.827          0.05          -0.777
==============  ==========  ============  ==============  ============  ==============

No margin was optimistic. Placement lost 0.071 ns and the clock tree 0.013 ns
on the way to the extracted result, and the global-route estimate read
0.71 ns worse than extraction. The proposed margins keep about three times
the measured loss after placement and the tree. At global and detailed
route, the estimate itself stays pessimistic with the new RC (-0.346 ns
against -0.017 ns), so a margin of 0.05 ns is kept there. Every figure comes
from one partition run, and the stage WNS values were recorded with the
stock RC. The check must be repeated on the next routed partition, after the
flow has run with the new set-up.

The floorplan stage had no timing figure in run 11, and its margin of 0.6 ns
was a first guess that no stage used. The floorplan report now records the
register-to-register slack at slow without wires (group ``clk``), because
high-fanout nets such as the reset are buffered only at placement. On the
frozen netlist that slack is +0.892 ns, and run 13's extracted partition came
out at +0.125 ns, a loss of 0.77 ns. The floorplan margin is therefore 1.0 ns.

The proposed values are in the set-up script since the calibration, with the
floorplan margin above.

11.2 Check on a partition routed with the calibrated set-up
-----------------------------------------------------------

Run 14 built the partition with the calibrated set-up, from floorplan to the
ECO stage, and the comparison was repeated on its final database. The flow now
extracts each corner as sign-off does, with the kit's nominal capacitance
times 1.12 at slow and 0.88 at fast, so the reference below is the slow
corner's extraction. The results are listed below.

==============================================  ==========  ======  ======  =======
Comparison (run 14, final database)             Paths out   Lowest  Median  Highest
==============================================  ==========  ======  ======  =======
Set-up RC against the nominal extraction        26 of 200   0.892   1.023   1.057
Set-up RC against the slow corner's extraction  20 of 200   0.846   0.999   1.025
Fresh fit of run 14, against nominal            118 of 200  0.927   1.053   1.094
==============================================  ==========  ======  ======  =======

Against the slow corner's extraction every path inside the partition is
within 5%, and the 20 paths outside are all configuration-bus port paths (9
to ``cfg_rdata`` outputs and 11 from ``cfg_addr`` to the read-data
registers). On these the estimate is 5 to 15% short, because the global route
of the long bus nets near the south pin window is shorter than their detailed
route. No layer RC can close a spread of 18% between the shortest and the
longest ratio, which the third attempt, a fresh fit, confirms. The path bar
is therefore missed by the configuration bus and stays open.

The stage margins were judged against the final extracted setup WNS at slow,
+0.026 ns, and none was optimistic.

==============  ==========  ============  ==============
Stage           WNS (ns)    Margin (ns)   Less margin
==============  ==========  ============  ==============
floorplan       +0.892      1.0           -0.108
place           +0.069      0.2           -0.131
cts             -0.196      0.1           -0.296
global_route    -0.364      0.05          -0.414
detail_route    -0.364      0.05          -0.414
==============  ==========  ============  ==============

The set-up is frozen at the commit that the README names, and closure uses it
unchanged. The path bar stays listed as missed.

11.3 Revision 2
---------------

Revision 2 of the set-up is frozen at commit cd6d960 (Technology datasheet,
sections 1, 3.3, 3.4 and 6). It takes every SRAM macro of the kit with all
its views, gives each driving cell a longest wire, against which the flow
resizes or buffers the drivers of longer nets at placement and after global
route, and takes its stage margins from the losses measured to the routed
database before the ECO rounds (floorplan 1.2, placement 0.65, tree 0.55,
global and detailed route 0.1 ns). Commit 0eb53d5 changes only the order of
the flow's weak-driver pass (buffers before resizes), after run 25's top
stopped on it.

The release 1.1 build, run 30 (commit 6ec08e8, runs/r31), runs revision 2
unchanged. Its final partition leaves 2 of 200 paths outside 5% (0.9440 to
1.0401, two configuration read-back paths). Against the routed database
before the ECO rounds every partition stage's margin holds (routed -0.269
ns), and the top's placement figure reads 0.011 ns optimistic (-0.434
against -0.445 ns). A third revision with floorplan and placement margins
of 1.25 and 0.7 ns was tried (run 29) and not adopted, because it left six
of the partition's clock sinks outside the insertion window of
section 9.1. Every
attempt at both results, with its run, commit and figure, is listed in the
Technology datasheet, section 7. Both results stay open.

11.4 Revision 3
---------------

Revision 3 of the set-up is frozen at commit 5ba4359 (Technology
datasheet, sections 1 and 6). It keeps revision 2 and raises the floorplan
and placement margins to 2.0 and 0.7 ns, the top's losses in run 30 with a
guard. The top's floorplan figure was first measured as the partition's
is, without the endpoints behind the reset net that placement buffers.
The partition's tree stage takes out a delay buffer on its latest branch
while that branch lies within 0.07 ns of the window's edge, so that the
drift from estimates to extraction keeps it inside (runs/r34, section 4).

The release 1.2 build, run 32 (commit 26a135e, runs/r35), and the release
1.3 build, run 36 (commit acdd052, runs/r38), run revision 3 unchanged, and
run 36's partition equals run 32's (netlist, views and abstract byte for
byte, GDS and extraction in content). The final partition leaves
none of the 200 paths outside 5% (0.9529 to 1.0414), and no stage of
either level, less its margin, reads above the routed database before the
ECO rounds (partition -0.203 ns, top -0.399 ns). Both results are met on
both builds. The lowest paths are still configuration read-back paths,
whose coupling the layer RC does not hold, and the clock's layer-RC
estimate is 3.2% short of its extraction on runs 32 and 36 (2.2% on run
30) (runs/r34, section 5), so the path result has little margin on a new
build. Run 37 spaced both halves of each repeated read-back net at the pin
window: the read-back paths came within 0.9667, but Farrow datapath paths
went to 1.0490 (runs/r39). Every attempt, with its run, commit and figure,
is listed in the Technology datasheet, section 7.

12. Sizes and margins
=====================

12.1 Cell counts and Farrow degree
----------------------------------

The planned sizes are 18,000 logic cells per partition and 13,000 at the top,
about 85,000 in all. The Farrow degree is 1 (section 3.3). The first
synthesis at degree 2 gave 19,222 logic cells per partition, and one Horner
step costs about 1,850 cells (two 12 x 13 multipliers and their stage and
broadcast registers), so degree 1 comes nearest the planned size. The counts
of the netlist at RTL freeze with the update engine changes of section 12.4,
without buffers and ties, are listed below.

=================  ===========  =======  ==========  ============
Level              Logic cells  Flops    Planned     Against plan
=================  ===========  =======  ==========  ============
element_partition  19,808       2,302    18,000      110.0%
mistassini_dbf     6,480        1,283    13,000      49.8%
Block              85,712                85,000      100.8%
=================  ===========  =======  ==========  ============

The top is well under its estimate because the ring node, the capture and the
update engine need fewer cells than planned. The partition's gain multiply
(section 3.7) reduces its rows with carry-save adders, which costs about 580
cells and saves 286 flops and 5.7% of logic area against two-stage products.

12.2 Partition area and outline
-------------------------------

At the floorplan of run 10 (the RTL at freeze) the partition holds
329,493 um2 of standard cells and 192,533 um2 of SRAM, 522,026 um2 in all. The
core is 670.56 um wide, fixed by the 710.4 um step between partitions and the
30 um channel limit, and it is built of 3.78 um rows. At exactly 52% the core
would be 1,003,896 um2, or 1,497.1 um high, which rounds to 396 rows
(1,496.88 um). With the 3.78 um margin below the rows and 6.78 um above them,
the partition outline is 680.64 x 1507.44 um (1,026,023 um2), and the block's
die, with the partitions at y 385 um and 15 um above them, is
2840.96 x 1907.44 um (5,418,968 um2). The floorplans of runs 19 and 20 give
52.0% over the core, and run 20's placement, with its port buffers, repair
and input diodes, 54.9% (rows 44.7%). Runs up to 18 used 398 rows (680.64 x 1515 um, 51.7%) and a
2840.96 x 1915 um die.

The target check counts the partition's rows against the number that puts
its floorplan's cells and SRAMs at 52%, and fails when they differ by more
than half a row.

12.3 Margins
------------

The margins derived from the plan and the trial are listed below.

==============================  =============================================================
Item                            Margin
==============================  =============================================================
Latency                         22 of 26 cycles used, 4 left for stages that routing may need
Channels                        29.76 um against 30 um
SRAM read path                  5.3 ns clock-to-data at slow against 7.407 ns less 0.22 ns
                                uncertainty and the register's setup, about 1.2 ns; the wire
                                to the gain stage has a cycle of its own
Setup margin at placement       0.2 ns, from the correlation of run 11 (section 11.1)
Partition data-input edge       0.75 ns at slow. The partition's timing view takes its input
                                figures at this edge (cfg_addr[6] setup 1.91 ns behind a buffer,
                                2.12 ns at 0.75 ns) and gives it to the pins as max_transition,
                                so the top must buffer its strip nets to it
IR drop                         1.2% (14.4 mV) in a partition, 0.8% (9.6 mV) at the top
Partition pin window            444 pins at 0.96 um, 425 um of the south edge
Top south pins                  526 pins at 1.92 um in two clusters between the capture SRAMs
==============================  =============================================================

12.4 RTL freeze
---------------

The RTL was frozen at the commit that kept the Horner word to 12 bits, after
the second reading of the plan (design review R12 to R16) and the placed run
that it led to (run 10). The commit is named in the README. After the freeze
an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason. The changes since the freeze are
listed below.

======================  ==========================================================  ============================
Unit                    Change                                                      Reason
======================  ==========================================================  ============================
Update engine           Operand b is multiplied in nibbles, their sum is             Run 13's top sign-off: setup
                        registered, and the rounding offset too, so a pair takes     -0.669 ns from
                        seven beats instead of six (about 13,600 cycles for an       ``operand_b[9]`` to
                        update). Register-to-register slack without wires at the     ``partial_high[21]``
                        top went from +0.398 ns to +1.025 ns, for 671 cells.
Update engine           The rounding offset is loaded into the accumulator one      Run 14's placed top: setup
                        beat before the first product, so the adder has no select   -0.099 ns from
                        on its inputs. The engine's slack without wires went from   ``half_beat`` to
                        +1.025 ns to +1.28 ns.                                      ``accumulator[31]``
Update engine           The accumulate adder is written in carry-select form,       Run 14's top at global route:
                        since synthesis mapped the 32-bit add as one ripple chain.  setup -0.823 ns from
                        Slack without wires +1.28 ns to +1.65 ns.                   ``product[0]`` to
                                                                                    ``accumulator[31]``
======================  ==========================================================  ============================

13. Verification
================

13.1 Testbench runs
-------------------

The testbench drives the top level from its ports alone. It checks every
element output against the reference model bit for bit, every ring response
against the interface specification, and the latency and sample interval of
section 3.9. The scenario data (beam samples, expected outputs, ring writes
and capture contents) is made from the reference model by the scenario
generator beside it. The partition is verified inside the top, where its
sign-off takes ``u_partition0``. The runs are listed in the following table.

==============  ==========================================================================
Run             Covers
==============  ==========================================================================
``workload``    96 samples at the sustained rate, predistortion in all partitions,
                latency, latency spread and sample interval
``apply``       an apply with the beams idle and a preload of elements 0 to 5, then an
                apply in mid-traffic that switches all 16 elements on one sample
``extremes``    edge values of samples, ``mu``, weights and gains with partitions 0 and 1
                predistorted, the output saturated both ways and index 63. After a main
                reset the scenario ``limits`` takes the beam sum of local element 0 past
                8191 in every partition, in bypass.
``steps``       full-scale steps that take c1 beyond 12 bits at 32 delay fractions
``capture``     a capture with a delay of 5 and its update, ring reads of the capture
                SRAMs during both, and the tables after the update
``gaps``        gaps of 9 to 600 cycles, a dropped sample and ``BEAM_OVERRUN``, two
                captures and updates during traffic with gaps
``ring``        frame handling, status codes, reset values, unmapped addresses, reads
                right behind writes, back-to-back writes during an update, and a WRITE
                right behind a READ of the observation capture that waits while an
                observation sample arrives in every cycle
``reset_ring``  ``ring_rst_n`` 0, 1 and 2 cycles after a request, frames during and right
                after the reset, and resets that end in mid-frame
``reset_main``  ``rst_n`` 0, 1 and 2 cycles after a request, falling across bytes 6 to 8,
                released in front of byte 7 and a beam sample, and held requests. In a
                WRITE and a READ of OBS_GAIN, ``rst_n`` falls every 5 ns from byte 8 to
                past the third ring edge after it. A fall before the second ring edge
                after byte 8 must restart the access, with FETCHes PENDING during the
                reset, and a later one may give either whole outcome. Also ``rst_n``
                while a capture writes its SRAMs and during a ring READ of a capture
                word, reset pulses in ``test_mode`` at every pipeline stage, and a
                clean restart
``tap``         captures of four bypassed elements checked sample by sample, and gain
                words that reach every Booth digit
``discard``     table writes of the captured element after the capture, during it and
                during its update, and writes to other elements that discard nothing
``clip``        release 1.4: output saturation at each end on I and on Q, on elements
                1, 6, 11 and 12, with every other flag of the block read as 0, clears by
                writes of 1 and not of 0, PD_ENABLE at 0, ``ring_rst_n`` alone with flags
                set, and ``rst_n`` alone in mid-traffic, after which the first access is
                a read of CLIP
==============  ==========================================================================

In every run the SRAM models (``tb/mdbf_sram_models.sv``, the kit's
behavioural cores with a monitor on each port) fail when an enable, address,
data or mask pin changes other than at a rising edge of its clock, except
during the ``test_mode`` pulses.

Inside the top, a partition pin that is wrong only while ``rst_n`` is asserted
reaches no port of the top, and the sign-off does not let a bench look inside
its design. A second testbench, ``mdbf_partition_tb``, therefore drives one
partition from its own ports, with a beam sample broadcast every eight
cycles. The sign-off counts it for coverage and mutants, though not at a
release, and leaves it out of its bench check. Its run is listed below.

==============  ==========================================================================
Run             Covers
==============  ==========================================================================
``reset_bus``   ``rst_n`` falling in the ``cfg_rvalid`` cycle of register and table reads
                and writes, while a table write waits for its port-B grant, in the cycle
                in which port B writes, and in an ``elem_valid`` cycle with the tap bus
                on, 0.5 ns after the edge, half a cycle after it and 0.5 ns before the
                next one. ``cfg_rvalid``, ``tap_valid``, ``elem_valid`` and their data
                must be zero 1 ps after ``rst_n`` falls and at every edge while it is
                asserted. Registers read 0 after the reset, and table entries keep
                their word or take the new one whole.
``clip_edges``  release 1.4: a read of CLIP at the edge that sets it (0, then 1), a clear
                at that edge (the bit stays set), a clear in each of the eight slots and
                with the slots idle, bits 31 to 4 after writes of ones, and after
                ``rst_n`` a read at the first edge after the synchronizer releases, a
                clear and a read
==============  ==========================================================================

13.2 Mutants
------------

The sign-off's mutant check runs the testbench on single faults drawn from
the RTL. Its runs on run 16's partition and run 18's top left the survivors
below, each listed with the test that now fails on it or the reason why no
port can show it.

=================  ================================================  ===========================================
Level and number   Mutant                                            Test or reason
=================  ================================================  ===========================================
partition 2        ``operand_c1_q`` of the Farrow engine keeps its   No port can differ. Until its first load
                   value through reset                               it is multiplied by a ``mu`` operand that
                                                                     the same reset cleared.
partition 24       ``operand_gain0`` of the predistorter keeps its   No port can differ. Its first product
                   value through reset                               after reset travels with a valid bit and
                                                                     a ``PD_ENABLE`` copy that the reset
                                                                     cleared, so no holding register takes it.
partition 93       ``cfg_rvalid`` keeps its value through reset      ``reset_bus`` of the partition bench:
                                                                     ``cfg_rvalid`` must be low 1 ps after
                                                                     ``rst_n`` falls in its cycle. No port of
                                                                     the top shows it, because the top's bus
                                                                     master takes ``cfg_rvalid`` only with an
                                                                     access outstanding and the same reset
                                                                     clears that access, so a release's
                                                                     mutant check, which runs the top's bench
                                                                     alone, still counts it as a survivor.
top 7              positive saturation of the beam sum gives -1      ``extremes``, scenario ``limits``: element
                   in ``u_partition2``                               8 must show a Q part of 8191
top 26             the capture's observation read word keeps its     No port can differ. It is read only in the
                   value through reset                               cycle after it loads, by a ring read and
                                                                     by the update engine, whose last load
                                                                     cycle takes the fresh word.
top 27             port B of a table in ``u_partition0`` granted in  Port A never reads in two cycles in a row,
                   a cycle with a port-A read                        so the grant comes one cycle early at
                                                                     most and an access still completes within
                                                                     the interface specification's one or two
                                                                     cycles. The SRAM's functional model
                                                                     returns the old word to a read at the edge
                                                                     of a write, as the later write gives. Only
                                                                     the two-port wrapper's assertion fails,
                                                                     and the mutant check runs without
                                                                     assertions.
top 108            the ring node takes the handshake as idle while   ``ring``: the WRITE behind the waiting
                   its own request is still up                       READ must get BUSY
partition 10       the table hold gate is enabled by                 No port can differ. The hold registers
(run 42)           ``memory_rst_n`` instead of its inverse           then follow the bus in every cycle, but
                                                                     the bus holds an access's words until it
                                                                     completes, and they reach only SRAM pins
                                                                     that no enable uses. They are not cleared
                                                                     at reset, which no enable shows either.
partition 32       ``PD_ENABLE`` keeps its value through a           ``reset_bus`` of the partition bench:
(run 42)           ``test_mode`` reset                               CONTROL must read 0 after a short
                                                                     ``rst_n`` pulse in ``test_mode``
top (run 42)       bit 10 of the beam sum's memory-reset value       No port can differ. The sum is loaded
                   set                                               again at the first edge after the
                                                                     reset, and until then its valid bit is
                                                                     low, so it reaches only port-A address
                                                                     pins that no enable uses.
=================  ================================================  ===========================================
