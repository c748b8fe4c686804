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

3. Tie cells and the scan-enable tree (run 13)
==============================================

Run 13 is run 10's RTL with the flow's placement fixes for run 11's two
electrical misses. Every tied pin has a tie cell of its own (509 in the
partition), and ``scan_en`` and ``test_mode`` are repaired with their case
analysis lifted, so the largest scan-enable net has 9 pins against one net
of 2,302. Placed WNS stayed at +0.107 ns. Its later stages were not finished
when these records were written (section 4).

4. Not run
==========

The frozen RTL has not been routed, extracted or signed off at either level,
and the top has not been through detailed routing on the frozen RTL. Run 11's
top was detailed-routed on run 11's partition (r05).
