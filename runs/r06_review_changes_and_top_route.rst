.. ===========================================================================
.. r06_review_changes_and_top_route.rst : frozen RTL runs and the top's route
.. ===========================================================================

===================================================
Runs 9 to 13: frozen RTL, tie cells and top routing
===================================================

1. Placed partition after the review changes (runs 9 and 10)
============================================================

Run 9 placed the partition with the RTL changes of design review R12 to
R16. The 13-bit c1 widened the Horner product, and the placed report gave
the weight stage as the worst path.

::

    Startpoint: u_farrow_engine.horner_weight_i[1]$_DFF_PN0_
    Endpoint: u_farrow_engine.w1_qi[23]$_DFF_PN0_
                                        -0.090   slack (VIOLATED)

With c1 exact, ``y`` lies between the two samples and fits 12 bits, so the
Horner word was cut to 12 bits and each weight product became 12 x 12. Run 10
is the RTL at freeze.

=====  ===============================  ==========  =========  =====================  ===========
Run    RTL                              WNS (ns)    TNS (ns)   Hold slow / fast (ns)  Logic cells
=====  ===============================  ==========  =========  =====================  ===========
8      before the review changes        +0.054      0.0        -0.379 / -0.158        19,940
9      review changes, 13-bit Horner    -0.090      -0.1       -0.340 / -0.141        19,870
10     frozen, 12-bit Horner            +0.107      0.0        -0.388 / -0.153        19,808
=====  ===============================  ==========  =========  =====================  ===========

2. Frozen RTL through global route (run 12)
===========================================

Run 12 took run 10's partition through the clock tree (+0.032 ns, hold +0.078
and +0.044 ns at slow and fast) and global route (-0.649 ns on the set-up's
layer RC, which reads about 0.7 ns worse than extraction, plan section 11.1).
Its antenna repair then ran into the tie net of run 11 and was stopped after
85 minutes.

The top of run 12 used partition views written from run 12's clock-tree
database, to start before the partition was routed. Its placed WNS was
-0.175 ns and -0.253 ns after the tree, limited by the update engine's
multiply (``u_update_engine.operand_b[9]`` to ``partial_high[21]``) with
0.39 ns of clock skew against it. Global routing with the partition-pin
diodes gave the following, in sessions of their own on the same tree.

=====================================  ==========
Setting                                Overflow
=====================================  ==========
Metal3 0.3, no partition-pin diodes    0
Metal3 0.3, with the diodes            3
Metal3 0.2, with the diodes            0
=====================================  ==========

The three overflows lay above the gain SRAM near x 1,110 um, in the ring
node, update engine and front-end logic, so the top keeps Metal3 at 0.2.
Every repair that the global-route stage then tried at the top stopped with
EST-0104 (inconsistent parasitics state) or crashed the detailed placer's
update of the router. The cause was that the diodes were added after the
first parasitic estimate. The flow now places them before it.

3. Frozen RTL to sign-off at the partition (run 13)
===================================================

Run 13 is run 10's RTL with the flow's placement fixes for run 11's two
electrical misses. Every tied pin has a tie cell of its own (509 in the
partition), and ``scan_en`` and ``test_mode`` are repaired with their case
analysis lifted, so the largest scan-enable net has 9 pins against one net
of 2,302. The stages are listed below.

=============================  =========  =========  =========  =========  ==========
Stage                          Setup WNS  Setup TNS  Hold slow  Hold fast  Run time
=============================  =========  =========  =========  =========  ==========
Placed, ideal (5_place)        +0.107     0.0        -0.388     -0.153
After repair (6_cts)           +0.070     0.0        +0.066     +0.040     4 min
After repair (7_grt)           -0.577     -8.8       +0.102     +0.054     19 min
Routed, extracted (8_final)    +0.125     0.0        -0.001     +0.002     22 min route
=============================  =========  =========  =========  =========  ==========

Antenna repair at global route added 91 diodes, against 3,751 in run 11, and
the stage took 19 minutes against 90. Detailed routing ended with 0
violations.

``signoff run signoff/element_partition.toml --record`` then gave the
following verdict.

::

    SIGNOFF FAIL element_partition (not signed off): 26 passed; failed:
    parasitics, record; open: electrical

``parasitics`` and ``record`` failed only on pending rows left from run 11
(the tie net is gone, and the run wrote its row to ``runs/signoff.csv``).
Sign-off's figures were setup +0.181 ns at slow, hold +0.019 ns at fast,
shift setup +15.9 ns, 0 router violations, 0 DRC markers, LVS clean, static
IR drop 0.032% at the workload's activity, 14.2 mW, and mutants 28 of 30.
The one real miss is ``electrical``:

* ``slew ... 6 pins over; worst u_tap1_table.u_macro/A_ADDR[7] 0.6188 ns
  (at most 0.5952)``
* ``capacitance ... 20 pins over; worst u_tap1_table.u_macro/A_DOUT[12]
  112.9 fF (at most 64)``
* ``fanout ... clkbuf_0_u_predistorter.output_clk/X 16 (at most 8)`` and the
  same on ``clkbuf_0_u_slot_sequencer.capture_clk``

The read-data registers sit about 216 um from the table pins, which loads
the SRAM outputs beyond their limit. A buffer at each output pin, placed at
the macro, and a second level under each gated clock root are the fixes for
the next run or an ECO on this database.

4. Top on the frozen RTL (run 13)
=================================

The top was built on run 13's partition views with the flow of the same
commit. Detailed routing ended with 0 violations. Extracted, the flow read
-0.703 ns of setup (TNS -4.1 ns) and -0.218 ns of hold at slow on a capture
SRAM input. A sign-off run without drc (and without the function checks,
which run 13's partition run covered) gave the following verdict.

::

    SIGNOFF FAIL mistassini_dbf (not signed off): 17 passed; failed: lvs,
    clocks; open: routing, slack, electrical

``lvs`` and ``clocks`` failed only on pending rows left from run 11, so the
top's LVS with the signed-off partition inside and its clock slews now pass.
The real misses are listed below.

==============  ==========================================================================
Check           Sign-off's lines
==============  ==========================================================================
slack           ``setup/func/slow_1p08V_125C: -0.66883 ns ... u_update_engine.operand_b[9]
                to u_update_engine.partial_high[21]; 17 of 3146 endpoints``;
                ``hold/func/slow_1p08V_125C: -0.10205 ns ... u_capture.tap_word[66] to
                u_capture.u_reference_ram.u_macro/A_DIN[2]; 5 of 3057 endpoints``
electrical      ``slew ... 129 pins over; worst partition_antenna_69/A 3.145 ns (at most
                2.507)``; ``capacitance ... 108 pins over; worst
                u_front_end.bcast_data[72]$_DFF_PN0_/Q 925.6 fF (at most 600)``
routing         the same 3 shorts as run 11, at y 386.1 um in partitions 1 to 3
==============  ==========================================================================

The scan-enable slew of run 11 (320 ns) is gone. The broadcast registers
drive the four partitions' pins over the whole strip without a buffer, and
the top's setup limit is the update engine's multiply, which is not on the
sample path and was placed with 0.39 ns of clock skew against it. Static IR
drop at the workload's activity was 0.068% against 0.8%.

5. Not run
==========

The top's DRC on the frozen RTL, a hold and setup repair on the routed top,
and the top's scan shift and reset simulations on run 13's netlist were not
run.
