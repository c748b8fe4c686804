.. ===========================================================================
.. r04_placed_timing.rst : pipelining and placed timing of the partition
.. ===========================================================================

==========================================
Runs 4 to 8: pipelining and placed timing
==========================================

Run 2's worst partition paths after placement were the slot counter into the
first Horner multiply (-1.69 ns), the table read data into the gain products
(-1.60 ns) and the tap sum (-1.26 ns). The RTL was changed at degree 1 as
follows, for one cycle of latency (21 to 22).

* An operand stage registers each pair's coefficients, delay fraction and
  weight in its own slot, with a one-hot slot register for the selects.
* A gain operand stage gives the wire from the table pins, spread along
  700 um of each macro's edge, a cycle of its own.
* The tap sum's saturation moves into the path to the element output
  registers.

Run 4 placed this RTL with one round of ``repair_timing``, which made the
worst path worse than before repair (-0.926 to -1.350 ns). On that path 32
``buf_1`` cells (``rebuffer15998`` to ``rebuffer16029``) stood in series on a
net whose driver and load were about 20 um apart. Run 5 repaired with
``-skip_buffering`` and reached -0.284 ns (TNS -3.2 ns). Run 6, with the
680.64 um outline, came to -0.419 ns, its worst path a Gain 2 sum. A second
repair round on run 6's database gave -0.338 ns, so the placement stage now
repairs, legalizes and repairs again.

The table below compares the worst slack at the slow corner.

=====  ==========================  ===============  ===========  ============
Run    Change                      Before repair    After        TNS after
=====  ==========================  ===============  ===========  ============
2      none                        -1.323           no repair    -243.9
4      operand stages, rebuffer    -0.926           -1.350       -15.2
5      no rebuffering              -0.926           -0.284       -3.2
6      680.64 um outline           -0.813           -0.419       -3.2
7      second repair round         -0.813           -0.362       -2.6
8      Booth-recoded gain rows     -0.637           +0.054       0.0
=====  ==========================  ===============  ===========  ============

Run 7's worst paths were Gain 2 (-0.36 ns, a 31-bit adder after the byte
products) and Gain 1 (-0.19 ns). Run 8 recodes each gain part into radix-4
Booth rows and reduces all rows of both products, with the rounding constant,
to a sum word and a carry word by carry-save adders in Gain 1. Gain 2 then adds
only bits 13 to 0 for the rounding carry and the tap sum the upper 18 bits. No
stage was added. The partition's logic cells rise from 19,358 to 19,940, while
its flops fall from 2,588 to 2,302 and its logic area by 5.7%.

After run 8 the nearest paths are the Horner step and Weight 1, whose
products' final adders ABC maps as near-ripple chains because synthesis sees
no wire and no scan-flop setup. The read data registers are placed a median
of about 216 um from the table pins (run 4), which the plan expects at the
pins. Neither was changed here.

Hold before repair is -0.34 ns at slow and -0.14 ns at fast on the
partition. It is worst on the table SRAMs' write-data inputs and the gain
capture SRAM's data input, and slow is worse than fast on every SRAM input,
as review finding R8 says. No hold repair has run yet.
