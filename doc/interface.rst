.. ===========================================================================
.. interface.rst : ports, registers, ring frame and internal buses
.. ===========================================================================

========================================
Mistassini-DBF interface specification
========================================

1. Top-level ports
==================

The ports of ``mistassini_dbf`` are listed in the following table. All data is
two's complement, and every data port is timed on ``clk`` except the ring
ports.

===========================================  ====  =====  =====  =============  ==============================
Port                                         Dir   Width  Edge   Clock          Budget in ``func``
===========================================  ====  =====  =====  =============  ==============================
``clk``                                      in    1      west                  7.407 ns period
``ring_clk``                                 in    1      west                  50 ns, asynchronous to ``clk``
``rst_n``                                    in    1      west   async          main-domain reset, active low
``ring_rst_n``                               in    1      west   async          ring-domain reset, active low
``ring_in_valid``, ``ring_in_data[7:0]``     in    9      west   ``ring_clk``   input 20 ns
``ring_out_valid``, ``ring_out_data[7:0]``   out   9      west   ``ring_clk``   output 20 ns
``scan_en``, ``test_mode``                   in    2      west                  held by mode
``scan_in[10:0]``, ``scan_out[10:0]``        in,   22     west   see 2.3        25% of the shift period
                                             out
``beam_valid``                               in    1      south  ``clk``        input 2.6 ns
``beam0_i``, ``beam0_q``, ``beam1_i``,       in    48     south  ``clk``        input 2.6 ns
``beam1_q`` (12 bits each)
``obs_valid``, ``obs_i[11:0]``,              in    25     south  ``clk``        input 3.0 ns
``obs_q[11:0]``
``elem_valid[3:0]``                          out   4      south  ``clk``        output 2.6 ns
``elem00_i`` to ``elem15_q`` (14 bits each)  out   448    south  ``clk``        output 2.6 ns
===========================================  ====  =====  =====  =============  ==============================

``elem_valid[p]`` marks the samples of elements ``4p`` to ``4p+3``. All four
bits rise in the same cycle. In ``shift`` every port is budgeted at 25% of the
shift period.

The south edge follows the converter-interface neighbor's pin order, given in
the integration notes.

2. Beam, observation and element ports
======================================

2.1 Beam input
--------------

A beam sample is taken at every rising ``clk`` edge at which ``beam_valid`` is
1, with the four buses valid in the same cycle. Samples must be at least eight
cycles apart. A sample that comes less than eight cycles after the previous
accepted one is dropped and sets ``STATUS.BEAM_OVERRUN``. Beam samples are
ignored while the main domain is in reset. After ``rst_n`` rises between two
``clk`` edges, the first two edges release the synchronizer and a sample is
accepted from the third edge on. The same holds for ``obs_valid``.

The first beam sample after a reset counts as the first accepted one, so the
eight-cycle rule starts with it.

2.2 Observation input
---------------------

An observation sample is taken at every rising ``clk`` edge at which
``obs_valid`` is 1. Samples are used only by a running capture (section 6).
There is no minimum spacing, but the capture stores one sample per
``obs_valid``.

2.3 Scan ports
--------------

``scan_in[k]`` and ``scan_out[k]`` belong to chain ``k``: chains 0 to 7 to the
partitions (two each, ``2p`` and ``2p+1``), chains 8 and 9 to the top's ``clk``
registers and chain 10 to its ``ring_clk`` registers. Until scan insertion the
scan outputs are tied low in the RTL.

2.4 Element outputs
-------------------

The element outputs change only at the edge that loads a new sample, and hold
between samples. ``elem_valid[p]`` is high for one cycle per sample, in the
cycle after that edge.

3. Register ring
================

3.1 Frame
---------

A frame is nine bytes on ``ring_in_data`` in nine consecutive ``ring_clk``
cycles with ``ring_in_valid`` high. The bytes are listed below in order of
arrival. An originator must leave at least one idle cycle (``ring_in_valid``
low) between frames. A node takes frames only after it has sampled
``ring_in_valid`` low since its reset, so a node whose reset ends in mid-frame
neither forwards nor executes the rest of that frame and starts with the next
one. A node in step also takes a frame that follows the previous one with no
idle cycle, because its byte count wraps after byte 8. A frame that is cut
short by ``ring_in_valid`` going low is not executed, and the bytes that
arrived are forwarded as in a whole frame.

======  =========  ==================================================================
Byte    Field      Meaning
======  =========  ==================================================================
0       HOP        hop count; the node that receives 0 executes the frame
1       OP         operation code (3.2)
2       ADDR_HI    register address bits 15 to 8
3       ADDR_LO    register address bits 7 to 0
4 to 7  DATA       32-bit data, bits 31 to 24 first
8       STATUS     sent as 0 by the originator; written by the executing node (3.3)
======  =========  ==================================================================

Every node forwards every byte one ``ring_clk`` cycle after it arrives, on
``ring_out_valid`` and ``ring_out_data``, with the hop count reduced by one
(modulo 256). The executing node also writes the status byte and, for a fetch,
the data bytes. Other bytes pass unchanged.

3.2 Operations
--------------

=====  ========  =====================================================================
OP     Name      Action at the executing node
=====  ========  =====================================================================
0x00   NOP       none; status ACCEPTED
0x01   WRITE     starts a write of DATA to ADDR
0x02   READ      starts a read of ADDR; DATA is forwarded unchanged
0x03   FETCH     returns the response register in DATA, with its state as status
other            none; status BAD_OP
=====  ========  =====================================================================

A WRITE or READ is decided when byte 8 arrives, from the main-domain ready flag
as sampled at the edge that took byte 7 and from the handshake state at that
time. It is started only when the main domain was ready and the handshake is
idle. When the main domain was not ready, the status is NOT_READY even if the
handshake is also busy. A FETCH is decided when byte 3
has arrived, and its data and status are taken from one snapshot of the
response register.

3.3 Status codes
----------------

======  ============  ==============================================================
Code    Name          Meaning
======  ============  ==============================================================
0x00                  as sent; no node executed the frame
0x01    ACCEPTED      WRITE or READ started, or NOP
0x02    BUSY          WRITE or READ not executed: the previous access is still in
                      the handshake, or the acknowledge has not fallen since the
                      ring reset
0x03    NOT_READY     WRITE or READ not executed: the main domain is in reset
0x04    DONE          FETCH: DATA holds the result of the last READ
0x05    PENDING       FETCH: the last READ has not completed
0x06    EMPTY         FETCH: no READ since the ring reset
0x07    BAD_OP        unknown operation code; nothing executed
======  ============  ==============================================================

The response register stays DONE, with its data, until the next READ starts.
With PENDING or EMPTY, DATA holds no result and its value is not specified.

3.4 Handshake
-------------

An accepted WRITE or READ loads the held operation, address and data registers
and raises the request at the ``ring_clk`` edge that samples byte 8 of the
frame. The main side sees the request through a two-stage
synchronizer, performs the access, loads its held read-data register, and
raises the acknowledge. The held read-data register loads when the access
completes, while the acknowledge is low, and is stable while the acknowledge is
high. The main side takes the held operation, address and data at the start of
the access. An access whose request was withdrawn by a ring reset completes
without raising the acknowledge, and a newer request is served after it. The
ring side sees the acknowledge through a two-stage
synchronizer, copies the read data into the response register (state DONE for
a READ), and lowers the request. The main side then lowers the acknowledge,
and the handshake is idle when the ring side sees it low.

Without a reset, the main side performs an accepted WRITE or READ at a ``clk``
edge from the third after the ``ring_clk`` edge that takes byte 8, and the
handshake is idle again within seven ``ring_clk`` cycles of that edge. The
exact ``clk`` edge is not specified. A frame at the minimum spacing after it
is therefore never BUSY, and a FETCH at that spacing after a READ returns
DONE. A READ of a capture SRAM can take up to 256 ``clk`` cycles longer while
capture writes go on (6.2).

The request counts as up from the ``ring_clk`` edge that takes byte 8 until
the second stage of the ring side's synchronizer has taken the acknowledge,
which is never before the second ``ring_clk`` edge after byte 8. After a main
reset, the main side starts no access until 16 ``clk`` cycles after the reset
ends. The outcomes of a reset during a transfer are listed below.

=======================================  ======================================================
Event                                    Outcome
=======================================  ======================================================
``ring_rst_n`` before the main side      The access is not performed.
sees the request
``ring_rst_n`` after the main side sees  The access is performed once and whole, with the held
the request                              operation, address and data. The result of a READ is
                                         lost (response EMPTY).
``rst_n`` while the request is up        The main side restarts the access from the start when
                                         its reset ends, with the same held values. A WRITE is
                                         therefore performed after the reset, a READ completes
                                         with data read after the reset.
``rst_n`` after the second stage of the  The access completes with its result from before the
ring side's synchronizer has taken the   reset, at the next ``ring_clk`` edge. The register
acknowledge                              that a WRITE wrote is then cleared by the reset as
                                         usual.
A frame whose byte 7 is sampled while    WRITE and READ return NOT_READY and are not executed.
``rst_n`` is asserted or its release is  FETCH returns the response register as usual.
being synchronized
``rst_n`` falls between the edges that   The sample at byte 7 was ready, so the frame is accepted.
take bytes 7 and 8                       Its access is performed when the main reset ends, as for
                                         ``rst_n`` while the request is up.
``rst_n`` and ``ring_rst_n``             The access may or may not be performed. Accesses after
overlapping                              both resets are served as usual.
=======================================  ======================================================

After ``ring_rst_n`` rises between two ``ring_clk`` edges, the ring node
forwards and executes frames from the first one whose byte 0 follows an edge,
the third or a later one, at which ``ring_in_valid`` is sampled low. Bytes
before that are neither forwarded nor executed.
After ``rst_n`` rises, the ring side's ready flag rises at the second
``ring_clk`` edge, and a WRITE or READ whose byte 7 arrives at a later edge is
executed when the handshake is idle.

The three cases in which a ring reset meets a rising request (0, 1 and 2 ``clk``
cycles after it) fall into the first two rows. Which row applies is not
specified, but no access is ever torn.

4. Register map
===============

4.1 Address space
-----------------

Ring addresses are 16 bits, laid out as follows. Reads of unmapped addresses
return 0, and writes to them are ignored. Register bits outside the listed
fields read 0 and ignore writes.

=================  ================================================
Address            Contents
=================  ================================================
0x0000 to 0x0005   top registers (4.2)
0x0100 to 0x01FF   reference capture, entry ``k`` at 0x0100 + k
0x0200 to 0x02FF   observation capture
0x0300 to 0x03FF   G0 used, from the gain capture
0x0400 to 0x04FF   G1 used, from the gain capture
0x1000 to 0x1FFF   partition ``p`` at 0x1000 + 0x400 p + local address (4.3)
=================  ================================================

4.2 Top registers
-----------------

The top registers are listed in the following table. Reset values apply after
``rst_n``.

=======  ============  =====  ===========  =========================================================
Addr     Name          Acc    Reset        Fields
=======  ============  =====  ===========  =========================================================
0x0000   ID            R      0x4D440001   block identifier
0x0001   STATUS        R/W1C  0x00000000   0 BEAM_OVERRUN (sticky, write 1 to clear),
                                           1 CAPTURE_BUSY, 2 CAPTURE_DONE, 3 UPDATE_BUSY,
                                           4 UPDATE_DONE (bits 1 to 4 read-only),
                                           5 CAPTURE_DISCARDED (sticky, write 1 to clear),
                                           an event at the clearing edge leaves a sticky
                                           bit set
0x0002   APPLY         W      0            any write sends one ``cfg_apply`` to all partitions
0x0003   CAPTURE       R/W    0x00000000   3:0 ELEMENT, 15:8 DELAY; a write starts a capture
0x0004   UPDATE        R/W    0x00000000   4:0 SHIFT; a write starts an update
0x0005   OBS_GAIN      R/W    0x40000000   31:16 gain I, 15:0 gain Q, Q2.14
=======  ============  =====  ===========  =========================================================

A write to CAPTURE while a capture or an update runs is stored but starts
nothing. A capture takes ELEMENT and DELAY at its start, and an update takes
SHIFT and OBS_GAIN at its start, so later writes do not affect a run. Writes to
the capture words are ignored, and APPLY reads 0. A write to UPDATE starts an update only when CAPTURE_DONE is 1 and
neither engine runs. A start clears that engine's DONE bit. An update takes
13,550 to 14,061 ``clk`` cycles from the edge that performs the UPDATE write
to the edge that sets UPDATE_DONE, longer by the time that ring accesses made
during it take on the configuration bus and the capture SRAMs.

A ring WRITE to a tap-0 or tap-1 entry of the captured element discards the
capture while CAPTURE_BUSY, CAPTURE_DONE or UPDATE_BUSY is 1. The captured
element is the ELEMENT taken at the capture's start, and its entries are those
of partition ELEMENT / 4 (rounded down) whose entry bits 7 and 6 equal
ELEMENT mod 4. The write itself is performed. The discard clears CAPTURE_BUSY,
CAPTURE_DONE and UPDATE_BUSY at the edge that issues the write on the
configuration bus, makes no further capture or update write, leaves
UPDATE_DONE as it was, and sets CAPTURE_DISCARDED. A new capture is needed
before the next update. The capture words then hold the entries written before
the discard, and what they held before elsewhere.

Capture words read back as follows: reference ``x_i`` in bits 27 to 14 and
``x_q`` in 13 to 0, observation ``obs_i`` in 23 to 12 and ``obs_q`` in 11 to
0, gains as table words. Unused upper bits read 0.

4.3 Partition registers
-----------------------

Each partition decodes a 10-bit local address.

===============  ================  =====  =======  ===================================================
Local address    Name              Acc    Reset    Fields
===============  ================  =====  =======  ===================================================
0x000 + s        MU[s]             R/W    0        11:0 delay fraction of pair s, shadow copy
0x008 + s        WEIGHT[s]         R/W    0        27:16 weight I, 11:0 weight Q, shadow copy
0x010 + s        MU_ACTIVE[s]      R      0        active copy
0x018 + s        WEIGHT_ACTIVE[s]  R      0        active copy
0x020            CONTROL           R/W    0        0 PD_ENABLE
0x021            CLIP              R/W1C  0        3:0 CLIP[e], output saturation of local element e
0x100 + i        TAP0[i]           R/W    none     tap-0 table entry i = {element, index}
0x200 + i        TAP1[i]           R/W    none     tap-1 table entry
===============  ================  =====  =======  ===================================================

Pair ``s`` is element ``s/2`` (rounded down) and beam ``s mod 2``. Table
contents are undefined after power-up and kept through reset.

4.4 Output clipping flags
-------------------------

CLIP records that an element's output was limited. ``CLIP[e]`` is set at the
``clk`` edge at which the element output registers load a sample of local
element ``e`` whose I or Q the output saturation changed, that is, whose value
before saturation was above 8191 or below -8192. All four elements of a
partition load at the same edge, so one sample can set several bits at once.
A set bit stays set until it is cleared. An array controller reads the flags
to lower the weights or the gains of the element.

A write clears each bit that is 1 in the write data and leaves each bit that
is 0. When a bit is set and cleared at the same edge, it stays set, so that no
event is lost. Bits 31 to 4 read 0 and ignore writes. Register accesses are
taken at the edge at which the partition samples ``cfg_valid`` (5.2), with the
outcomes below.

======================================================  =============================================
Case                                                    Outcome
======================================================  =============================================
read at the edge that sets a bit                        that bit reads 0; a later read returns 1
write 1 to a bit at the edge that sets it               the bit is 1 after the edge
write 1 to a set bit, no saturation at that edge        the bit is 0 after the edge
write 0 to a set bit                                    the bit stays 1
first access after ``rst_n`` ends                       a read returns 0; a clear leaves 0
``rst_n`` asserted, flags set                           every bit is 0 from the assertion on
``ring_rst_n`` alone asserted, flags set                the flags keep their values
PD_ENABLE at 0                                          no bit is set; bits already set stay set
======================================================  =============================================

With PD_ENABLE at 0 the output is the beam sum, which lies within the 14-bit
range already, so the output saturation never changes it. The beam sum's own
saturation is not recorded. With 12-bit operands and weights down to 0x800,
each beam's weighted value lies in -4095 to 4095 on I and -4094 to 4096 on Q,
so the sum of two beams exceeds the 14-bit range only as Q at +8192 (both beams
at -2048 on I and Q, both weight parts 0x800, mu 0). A flag for it could never
be set on I or on negative Q. CLIP of partition ``p`` is at ring address
0x1000 + 0x400 p + 0x021, and element ``e`` of partition ``p`` is block element
``4p + e``.

5. Configuration bus
====================

5.1 Signals
-----------

The top's bus master drives the signals below to all four partitions.

==================  =====  =========================================================
Signal              Width  Meaning
==================  =====  =========================================================
``cfg_valid``       1      per partition; starts an access in that partition
``cfg_write``       1      1 for a write
``cfg_addr``        10     local address
``cfg_wdata``       32     write data
``cfg_apply``       1      shared; one-cycle apply pulse
``cfg_rvalid``      1      per partition; the access has completed
``cfg_rdata``       32     per partition; read data, zero when ``cfg_rvalid`` is low
==================  =====  =========================================================

5.2 Protocol
------------

An access is a one-cycle ``cfg_valid`` with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. The partition completes it with a one-cycle ``cfg_rvalid``, for
writes too. A register access completes at the next edge. A table access waits
for the port-B grant, so a write completes one or two cycles later and a read
one cycle after its grant. The master has one access outstanding at a time.
Only the addressed partition answers, and the top merges the four
``cfg_rdata`` buses by OR.

5.3 Arbitration
---------------

Ring accesses have priority over the update engine. When both wait for the bus
at one edge, the ring's access goes first. An access in progress is never
interrupted.

6. Tap bus and capture
======================

6.1 Tap bus
-----------

The top drives ``tap_enable`` to each partition and a shared
``tap_element[1:0]``. A partition with ``tap_enable`` high sends, for each
sample of the selected local element, the word below with ``tap_valid`` high
for one cycle, in the cycle in which ``elem_valid`` shows that sample. A sample
whose tap register loaded before ``tap_enable`` rose is not sent.
``tap_data`` is zero while ``tap_valid`` is low.

============  =============================================
Bits          Field
============  =============================================
91:78         predistorter input ``x_i``
77:64         predistorter input ``x_q``
63:32         G0 used, as a table word
31:0          G1 used, as a table word
============  =============================================

The plan gave the tap bus 96 bits. It has 92, because four bits would carry
only constants.

6.2 Conflicts
-------------

Where requests can meet on one address or resource, the outcome is as listed.

==================================================  ============================================================
Case                                                Outcome
==================================================  ============================================================
Port A and port B of a table in one cycle           Never: port B is granted only in cycles without a port-A
                                                    read.
Port-B write and a later port-A read of the entry   The read returns the written word from the first read edge
                                                    after the write edge.
Ring and update engine on the configuration bus     Ring first (5.3).
Capture write and ring read of a capture SRAM       The capture write goes first; the read is performed in the
                                                    next cycle without a write and returns the word as it then
                                                    stands.
Update engine reads and ring read of a capture      The ring read goes first.
SRAM
Two captured samples on one table entry             The later sample's write stands.
Ring write to a table entry of the captured         The ring's write is performed and stands, the capture is
element during a capture or update, or after        discarded and CAPTURE_DISCARDED is set (4.2). An update
the capture has ended                               write already on the bus completes first.
``cfg_apply`` during traffic                        Settings change on the next sample boundary for all 16
                                                    elements (plan, section 4).
``cfg_apply`` with the beams idle, then shadow      The copy is made at the edge that samples ``cfg_apply``,
writes before the next sample                       so the later writes wait for the next apply.
Shadow write at the copy edge                       Not copied by that apply.
Beam sample less than eight cycles after the last   Dropped, with ``BEAM_OVERRUN`` set.
Reset of either domain during a transfer            Section 3.4.
==================================================  ============================================================

7. Partition ports
==================

The ports of ``element_partition`` are listed below. Every signal port is
timed on ``clk``, and ``rst_n`` is released through the partition's own
synchronizer.

=========================================  ====  =====  =============================================
Port                                       Dir   Width  Meaning
=========================================  ====  =====  =============================================
``clk``                                    in    1      main clock
``rst_n``                                  in    1      main-domain reset from the top, active low
``test_mode``, ``scan_en``                 in    2      test controls
``scan_in[1:0]``, ``scan_out[1:0]``        in,   4      two scan chains
                                           out
``bcast_valid``                            in    1      broadcast sample valid (E2 launch)
``bcast_data[99:0]``                       in    100    coefficients, laid out below
``cfg_valid``, ``cfg_write``               in    2      configuration bus (section 5)
``cfg_addr[9:0]``, ``cfg_wdata[31:0]``     in    42     configuration bus
``cfg_apply``                              in    1      apply pulse
``cfg_rvalid``, ``cfg_rdata[31:0]``        out   33     access completion and read data
``tap_enable``, ``tap_element[1:0]``       in    3      tap selection
``tap_valid``, ``tap_data[91:0]``          out   93     tap bus (section 6)
``elem_valid``                             out   1      element outputs valid
``elem0_i`` to ``elem3_q`` (14 bits each)  out   112    element outputs of local elements 0 to 3
=========================================  ====  =====  =============================================

The broadcast word holds, for beam ``b`` at bit offset ``50 b``, the fields
below, c0 of 12 bits and c1 of 13 bits.

============  ==========
Bits          Field
============  ==========
11:0          c0 I
23:12         c0 Q
36:24         c1 I
49:37         c1 Q
============  ==========

At the top, partition ``p`` drives ``elem_valid[p]`` and elements ``4p`` to
``4p+3``, and takes ``scan_in[2p+1:2p]``.
