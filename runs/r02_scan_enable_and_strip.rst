.. ===========================================================================
.. r02_scan_enable_and_strip.rst : scan enable timing and strip congestion
.. ===========================================================================

==============================================
Run 2: scan-enable timing and strip congestion
==============================================

Both levels were placed with the SDC's flow setting, which left ``scan_en``
free. The top's worst path was the scan enable, with these lines from the
report.

.. code-block:: text

   Startpoint: scan_en (input port clocked by ring_clk)
   Endpoint: u_partition3 (rising edge-triggered flip-flop clocked by clk)
                            7.000    7.000   max_delay
                                   -13.552   slack (VIOLATED)

The test controls had an input delay on both clocks, so the path from
``ring_clk`` into the partitions fell under the 7 ns bound between the two
clocks. With that delay removed, the next run still showed the scan enable
first, at -4.5 ns, because the partition's timing view from placement gives
its ``scan_en`` pin a setup time of 5.9 ns through an unrepaired tree.

The scan enable is static in ``func`` and is timed in ``shift`` at 25 MHz. The
SDC now holds it by case analysis in the flow as in ``func``, and the test
controls are timed against ``clk`` alone. Hold repair of the shift paths
needs a pass in the ``shift`` setting, which comes with the clock tree and is
not run yet.

The top strip was routed globally on run 2's placed top, with signal layers
Metal2 to TopMetal1.

=================================================  ========  =======
Layer adjustments                                  Overflow  Runtime
=================================================  ========  =======
Set-up's (Metal2 0.65, Metal3 0.5, others 0.15)    4,686     14.6 min
Metal3 at 0.3, the rest as the set-up              6         4.0 min
0.2 on every layer                                 0         1.1 min
=================================================  ========  =======

With the set-up's adjustments Metal3 in the strip runs at about 80% of its
reduced capacity, and 4,211 of the overflowing cells are nets detoured over
the partitions. The strip itself has room. The top therefore needs its own
Metal3 adjustment of about 0.3, which is set with the global route stage.
Degree 1 has since cut the broadcast from 144 to 96 bits, and the strip was
not routed again, so these figures are for the degree-2 netlist.
