.. ===========================================================================
.. r01_first_trial.rst : first synthesis and the Farrow degree
.. ===========================================================================

===========================================
Run 1: first synthesis and Farrow degree
===========================================

The full RTL was synthesized at degree 2 with ``make synth`` at both levels
and the partition was placed once. The synthesis report gave these lines.

.. code-block:: text

   logic cells, no buffers or ties         19222         294037
     of which flops                         2371         116152
   planned logic cells                     18000
   logic cells against plan (%)            106.8

The top gave 7,000 logic cells at degree 2, against 13,000 planned.

The degree moves only the partition's size. The cost of one Horner step was
measured by synthesizing the Farrow engine alone with and without the second
step's multipliers: 7,074 against 5,293 cells, so about 1,800 cells plus
about 50 flops of stage and broadcast registers. Degree 1 therefore gives
about 17,400 cells and degree 3 about 21,100, and degree 1 comes nearest the
planned 18,000. The degree was set to 1.

At degree 1 the counts are as follows (``make synth``), first with the
operand stages of run 4 and then with the gain multiply of run 8.

=======================  ===========  =======  ===========  ============
Level and run            Logic cells  Flops    Plan         Against plan
=======================  ===========  =======  ===========  ============
element_partition, 7     19,358       2,588    18,000       107.5%
element_partition, 8     19,940       2,302    18,000       110.8%
mistassini_dbf, 7 and 8  5,718        1,169    13,000       44.0%
Block, 8                 85,478                85,000       100.6%
=======================  ===========  =======  ===========  ============

The committed degree-2 RTL after the first timing fixes, synthesized with the
same script, gives 21,519 cells per partition, so the step's cost stands. The
top is well under its estimate because the ring node, the capture and the
update engine need fewer cells than planned. No logic was added to reach a
size.

The placement of run 1 had no timing repair. Its worst path ran from the slot
counter through the delay-fraction and beam selects into the first Horner
multiply (-2.71 ns), which led to the operand stage of run 4.
