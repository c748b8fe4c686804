.. ===========================================================================
.. design_review.rst : review findings on the block plan
.. ===========================================================================

=============================
Mistassini-DBF design review
=============================

1. Scope
========

The plan was reviewed before any design work by reviewers who had no part in
it and worked only from the requirements and the plan. Findings R1 to R8 came
from that review. Findings R9 to R11 were found while the specification was
written from the plan, and R12 to R16 in a second reading of the plan against
the requirements, after the RTL was written. The review recomputed and accepted the partition
utilization (51.9% at 680 x 1515 um), the 1.48:1 outline, the 30 um channels,
the 526 south pins in two gaps of about 596 um, the SRAM read path at slow
with about 1.2 ns of slack, the 144-bit broadcast and the 21-cycle latency.

2. Findings
===========

Each finding is listed with its failing case, severity, fix and the test or run
that covers it. A test named here is a run of the top-level testbench
(``+test=NAME``). The state of each test or run is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Samples every 8 cycles. Pair 7 adds c0 in its second Horner step at E12,
       after the broadcast registers took sample n+1 at E11, so elements 3, 7,
       11 and 15 are wrong on every sample at the sustained rate.
     - serious
     - Every operand of a pair (its beam's coefficients, mu and weight) is
       registered into its pipeline in its own slot (specification, section
       3.4). At Farrow degree 1 the single Horner step adds c0 with c1, and
       both are taken in the pair's slot by the operand registers.
     - ``workload``: bit-exact on all 16 elements, samples that differ, a
       different mu per pair. First run at Farrow degree 2 and repeated at
       the chosen degree 1.
   * - R2
     - A shadow-to-active copy at any single edge splits one sample between
       old and new mu or weights on some pairs.
     - serious
     - Copy at the start of slot 0, with operands taken per slot
       (specification, section 4).
     - ``apply``: new mu and weights for all 16 elements in mid-traffic,
       exactly one boundary, no mixed sample.
   * - R3
     - A ring read cannot return within its own frame (about 165 ns of
       handshake against 50 ns), and back-to-back writes find the request
       still up.
     - serious
     - Split reads with a response register and fetch status; busy status for
       a write during the handshake; ring before update on the bus (interface
       specification, sections 3 and 5.3).
     - ``ring``: reads of a partition register, a table entry and the update
       status after writes, idle and during an update; back-to-back writes
       during an update.
   * - R4
     - A reset of one domain tears the held operation, address and data; a
       synchronized not-ready reaches the ring side 100 to 150 ns late.
     - serious
     - Held registers without reset, loaded only while request and
       acknowledge are low; resets clear only request or acknowledge; ready
       flag cleared asynchronously by ``rst_n`` (specification, section 6;
       interface specification, section 3.4).
     - ``reset_ring`` and ``reset_main``: resets 0, 1 and 2 cycles after a
       request, reads and writes, read-back; a frame 20 ns after ``rst_n``
       falls; first access after each reset.
   * - R5
     - A gap of 9 cycles restarts the slot counter while the previous sample
       still reads; a port-B grant by slot lands on a live port-A read.
     - serious
     - Port-B grant from the port-A read enable carried down the pipeline;
       assertion in the two-port wrapper (specification, section 5.2).
     - ``gaps``: gaps of 9, 11 and 13 cycles and pauses during updates of
       elements 2 and 3, with the wrapper's assertion on.
   * - R6
     - Rotated table SRAMs turn their Metal4 supply bars parallel to the
       Metal5 straps; the top had no Metal5 straps over the capture SRAMs.
     - serious
     - TopMetal1 macro grid with stacked vias over each table SRAM; Metal5
       straps over the capture SRAMs (specification, section 9).
     - Power-grid stage at each level: check_power_grid per net and a via
       count on every SRAM supply pin; sign-off's macros and grid checks.
   * - R7
     - Rotated SRAM Metal2 pins must be reached against Metal2's preferred
       direction at pin spacings down to 0.51 um.
     - serious risk
     - Detailed route and DRC of one rotated macro before the floorplan is
       adopted.
     - Trial route and KLayout DRC of one rotated table SRAM with all its pins
       connected (runs/).
   * - R8
     - SRAM input hold binds at the slow corner when padding is sized at the
       fast corner.
     - minor
     - Hold repaired at both corners, with buffers budgeted on every SRAM
       input (specification, section 5.3).
     - Placement stage: hold at slow and fast on every SRAM input pin; again
       after routing.
   * - R9
     - A hardened partition whose reset input is synchronized only at the top
       cannot be signed off alone, and its 3,000 reset loads would be timed as
       one recovery path from the top.
     - minor
     - Each partition has its own two-stage reset synchronizer with test
       bypass. It leaves reset two cycles after the top, before the first
       broadcast can arrive (specification, section 2.3).
     - ``reset_main``: first beam sample accepted after reset is output
       correctly.
   * - R10
     - The plan's 96-bit tap bus carries 92 bits of data. The four others
       would be constant outputs of every partition.
     - minor
     - The tap bus is 92 bits (interface specification, section 6.1).
     - ``capture``: capture contents against the model.
   * - R11
     - The plan does not say which node's frame a read returns its data in,
       nor what a frame gets while no read has been made.
     - minor
     - A READ starts the access and a FETCH returns the response register
       with DONE, PENDING or EMPTY (interface specification, section 3.3).
     - ``ring``: fetch before any read, during a read and after it.
   * - R12
     - Beams idle, set A written and applied, then set B preloaded into the
       shadows of elements 0 to 5 before the first sample. A copy that waits
       for slot 0 gives those elements B and the rest A.
     - serious
     - The copy is made at the end of slot 7, or at once while the slot
       counter is idle (specification, section 4).
     - ``apply``: apply with idle beams, then a preload of elements 0 to 5;
       all 16 elements use A, read back and at the outputs.
   * - R13
     - c1 saturated to 12 bits clips steps between samples beyond the 12-bit
       range: with samples 1500 and -1500 at mu = 2048 the output is off by
       several hundred LSB instead of the midpoint. The model clipped alike,
       so every comparison passed.
     - serious
     - c1 is 13 bits and never saturates; the broadcast is 100 bits
       (specification, section 3.3; interface specification, section 7).
     - Model tests against an unclipped linear interpolator; ``steps``:
       full-scale steps at the sustained rate, bit-exact on all 16 elements.
   * - R14
     - The host writes an entry of the captured element while its update is
       pending or running; the update then writes the old gain plus a step
       over the host's value.
     - serious
     - A ring write to a table entry of the captured element discards the
       capture, stops the update and sets CAPTURE_DISCARDED (interface
       specification, section 4.2).
     - ``discard``: host writes during the capture, after it and during the
       update; the host's value stands and no later update write is made.
   * - R15
     - ``ring_rst_n`` ends while a frame passes. The node takes a data byte
       as the hop count, so back-to-back frames stay misread and a false
       write can be executed.
     - serious
     - Frames are separated by an idle cycle, and after its reset a node takes
       nothing until it has seen ``ring_in_valid`` low (interface
       specification, section 3.1).
     - ``reset_ring``: reset released inside back-to-back frames; nothing
       forwarded or executed before the idle cycle, no false write.
   * - R16
     - The ready flag is cleared asynchronously by ``rst_n`` and read by
       several ring flops. Falling at the decision edge it can give a status
       and a request that disagree, or a metastable request.
     - serious
     - The flag is sampled into one register at byte 7 and the frame is
       decided from that sample at byte 8 (specification, section 6).
     - ``reset_main``: ``rst_n`` falling at steps across bytes 6 to 8 of a
       table write; NOT_READY never with a write, ACCEPTED always with one.

3. Review of the first change after release
===========================================

The change of release 1.4, the output clipping flags (specification, section
3.10), was reviewed against the requirements, its plan and the released
design: the interface, the plan, the RTL of the beam combiner, predistorter
and partition configuration, the flow and the Makefile, and the sign-off's
rules for frozen layouts and equivalence. Its findings are listed below in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With 12-bit operands and weights down to 0x800, the two-beam sum leaves
       the 14-bit range only as Q at +8192. A flag for the beam sum would be
       dead logic on I and on negative Q, and its mutants would survive.
     - serious
     - CLIP records the output saturation only, and the specification says
       why the beam sum's is not recorded (section 3.10; interface
       specification, section 4.4).
     - ``clip``: each end on I and on Q at the output, on four elements; the
       beam sum's mutant stays covered by ``extremes`` (section 13.2, top 7).
   * - E2
     - The top's stages from scan on hash the partition's views. An ECO that
       writes its views there runs the top again from scan, which moves its
       placement and tree, and the top's frozen check fails.
     - serious
     - Base and ECO in folders of their own. The top's final database is the
       base's, and its sign-off, views and hand-off read the ECO's partition.
       The set-up's correlation is judged on the base and reported on the ECO.
     - Top sign-off with ``[frozen]`` keeping netlist, placement, clock tree,
       pins, pin order, outline and every routing layer.
   * - E3
     - The tree's leaves hold up to eight sinks, the fanout limit, and the
       output registers' leaves are gated by ``hold_done``. A flag there would
       miss a clear in seven cycles of eight.
     - serious
     - Flags on the ungated ``clk`` with an enable, on a leaf with room inside
       the sink window, or on a new leaf buffer listed by name in the frozen
       check's exceptions.
     - ``clip_edges`` of the partition bench: a clear in each of the eight
       slots; clock report and electrical checks after the ECO.
   * - E4
     - Flags off the scan chains break full scan unseen by the target check.
       The new chain hops and the new paths from ``cfg_addr`` and
       ``cfg_wdata`` start with little hold slack at the fast corner.
     - serious
     - The flags are scan flops stitched into the nearest chain. The ECO stage
       repairs setup, hold in ``func`` and ``shift``, and the design rules on
       its own nets, and lists every cell that it adds.
     - Scan shift simulation of every chain; sign-off hold in both modes.
   * - E5
     - No netlist, view or GDS checksum of run 36 is committed, so a clean
       checkout cannot tell whether the rebuilt base is the released layout.
     - serious
     - A committed record of the release build's checksums and per-layer GDS
       shape digests, compared with the rebuilt base in release 1.4's
       ``make signoff`` (``eco/scripts/release_record.py``).
     - The comparison in run 41's log; the record's own bad-input test
       (``eco/scripts/release_record_bad.sh``).
   * - E6
     - After ``rst_n`` rises, the ring side's ready flag needs two ``ring_clk``
       edges, so the top's first bus access comes about 20 ``clk`` cycles
       later. A clear ahead of the read would also hide a flag that survives
       reset.
     - minor
     - The partition bench reads at the first edge after its reset
       synchronizer releases, then clears, then reads. The top bench's first
       access after ``rst_n`` is a read.
     - ``clip_edges`` of the partition bench and ``clip`` of the top bench.

4. Review of the main reset change
==================================

The main reset change (specification, sections 2.3 and 6) clears the first
stage of the ring side's acknowledge synchronizer with the main-domain ready
flag and puts every register that reaches an SRAM pin on a memory reset that
asserts at a ``clk`` edge. It was reviewed against the requirements, the plan,
the interface specification, the integration notes and the RTL of the first
version of the change, with zero-delay simulations of the capture and the
ring node and a structural trace from every SRAM pin to its registers. Its
findings and the fixes that followed are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The first version cleared both stages of the acknowledge synchronizer.
       Its output then changed at any moment against ``ring_clk`` and fed the
       request, the read state, the response gate and the held-word gate,
       which could split when ``rst_n`` fell within a few ns of a ring edge.
       A READ could then return the previous READ's data, or stay PENDING.
     - serious
     - Only the first stage is cleared (``mdbf_sync2_clear``), so the second
       stage resolves the clear and the acknowledge still changes only at
       ``ring_clk`` edges. An acknowledge that the second stage has taken
       completes the access (interface specification, section 3.4).
     - ``reset_main``: ``rst_n`` falling from byte 8 to three ring edges
       after it, for a WRITE and a READ, with FETCHes during and after the
       reset; sign-off ``crossings``.
   * - F2
     - An acknowledge that the second stage took before ``rst_n`` fell
       completes the access up to one ring period after the fall. A main
       side that restarts the still-raised request before that reloads the
       held read data while the ring side copies it, so the response can
       mix two reads.
     - serious
     - The main side starts no access until 16 ``clk`` cycles after its
       reset ends.
     - ``reset_main`` sweep of ``rst_n`` across the completing ring edge.
   * - F3
     - On the memory reset the observation input registers kept taking
       samples at the first two ``clk`` edges after ``rst_n`` fell, and the
       capture wrote them, although no port may accept a transfer while the
       logic behind it is in reset.
     - serious
     - The synchronized reset gates the sample, tap and write-strobe inputs
       of the capture at their registers' D pins until the memory reset acts.
     - ``reset_main``: ``rst_n`` falling in mid-cycle during a capture, with
       the observation entries checked afterwards.
   * - F4
     - The tap word and the reference write strobe both sample the
       partitions' tap bus, which ``rst_n`` clears asynchronously, so a fall
       just before a tap sample can write the previous word or one with bits
       cleared into an aborted capture's entry.
     - minor
     - The synchronized reset also gates both at their D pins (F3). It does
       not remove the race against the partitions' asynchronous clear, which
       is listed as a weakness.
     - Not covered by a test. Zero-delay simulation cannot show it.
   * - F5
     - The plan and the integration notes gave the second or third ``clk``
       edge for the memory reset. The RTL clears at the third, or the fourth
       when the first stage misses the fall, and needs ``clk`` running.
     - minor
     - The documents give the third or fourth edge and ask for ``clk``
       during the reset.
     - Documents.

The review also recorded these weaknesses, which stand. The race of F4
remains. The partitions'
table interface samples ``cfg_valid``, which the top clears asynchronously;
a split repeats the last port-B access whole, and only a metastable clock
gate latch could tear it. With ``clk`` stopped during ``rst_n``, the memory
reset does not act, and the update engine keeps running after the reset. SRAM
pins are not gated during scan shift.
