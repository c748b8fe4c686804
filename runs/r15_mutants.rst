.. ===========================================================================
.. r15_mutants.rst : mutant survivors and the tests added for them
.. ===========================================================================

=====================================
Mutant survivors and directed tests
=====================================

1. Starting point
=================

Sign-off's mutant check on run 16's partition and run 18's top passed its
bars, but left seven survivors. The partition caught 28 of 30 drawn mutants
(control 19 of 20) and the top 27 of 30 (control 19 of 20). The check's notes
named them as follows.

::

    survivor 2 (all): rtl/mdbf_farrow_engine.sv:63: u_farrow_engine.operand_c1_q is never reset
    survivor 24 (all): rtl/mdbf_predistorter.sv:277: u_predistorter.operand_gain0 is never reset
    survivor 93 (control): rtl/mdbf_partition_config.sv:207: u_config.cfg_rvalid is never reset
    survivor 7 (all): rtl/mdbf_beam_combiner.sv:24: bit 1 of the value after 'return 14'sd8191;' stuck at 1, in the logic of u_partition2.u_beam_combiner.sum_q
    survivor 26 (all): rtl/mdbf_capture.sv:241: u_capture.observation_word is never reset
    survivor 27 (all): rtl/mdbf_partition_config.sv:190: '!table_read' stuck at 1, in the logic of u_partition0.u_config.grant
    survivor 108 (control): rtl/mdbf_ring_node.sv:104: '~request' stuck at 1, in the logic of u_ring_node.handshake_idle

The first three are the partition's, the others the top's.

2. Tests added
==============

Mutant 7 turns the positive limit of the beam sum into -1 in ``u_partition2``
alone. The beam sum can pass 8191 only in its Q part, with samples of -2048 -
2048j on both beams and weights of -1 - 1j, and the scenario ``extremes`` set
that up in partition 1 only. The new scenario ``limits`` gives local element
0 of every partition those weights, keeps the predistorters in bypass, and
runs in the ``extremes`` run after a main reset. With the mutant, element 8
shows a Q part of -1 instead of 8191 on sample 2.

Mutant 108 lets the ring node take a WRITE or READ while its own request is
still up, as long as the acknowledge has not come back. The ``reset_main``
run meets that window only when the main side's restarted access is slow to
acknowledge, which it was not. The ``ring`` run now starts a capture with an
observation sample in every cycle, so the observation SRAM is written in 256
cycles in a row and a ring READ of it waits behind those writes. A WRITE
sent right behind that READ must get BUSY and leave ``OBS_GAIN`` as it was.
With the mutant it gets ACCEPTED. The READ's result is checked as well
(entry 255 equal to entry 0 plus 255).

Both mutants were first built by hand into a scratch copy of the RTL, outside
the repository, and each failed its run as expected.

::

    extremes (mutant 7):  BENCH FAIL sample 2 element 8: expected I 0 Q 8191, seen I 0 Q -1
    ring (mutant 108):    BENCH FAIL WRITE behind a READ that waits for capture writes: status ACCEPTED, expected BUSY

3. Survivors without a test
===========================

Mutants 2, 24, 26 and 93 remove a reset, and mutant 27 grants port B in a
cycle with a port-A read. None of them can change a port of the top in
simulation, for the reasons given in the specification (section 13.2), so no
test was forced. Mutant 93 does change the partition's ``cfg_rvalid`` pin,
from the fall of ``rst_n`` to the next clock edge, and the check's proof on
the partition alone shows that. The top's bus master ignores the pin there,
and the testbench cannot see inside the top. These verdicts rest on reading
the RTL, since the check's proofs gave no verdict on mutants 2, 24, 26 and
27 within their limits.

4. Results
==========

The check was repeated on the RTL at both levels with ``signoff run --only
bench,mutants`` at commit 0b38937. The same mutants were drawn. Their
verdicts before and after are listed below.

==========  ===========  ============================  ==========  ===========
Level       Mutant       Test                          Before      After
==========  ===========  ============================  ==========  ===========
partition   2            none (no port differs)        survived    survived
partition   24           none (no port differs)        survived    survived
partition   93 control   none (no top port differs)    survived    survived
top         7            ``extremes``, ``limits``      survived    caught
top         26           none (no port differs)        survived    survived
top         27           none (no port differs)        survived    survived
top         108 control  ``ring``                      survived    caught
==========  ===========  ============================  ==========  ===========

The scores are listed in the following table, first over all drawn mutants
and then over those in control logic. Each level also had mutants that the
check proved equivalent or set aside, and it redrew those.

==========  ==================  ==================
Level       Before              After
==========  ==================  ==================
partition   28 of 30, 19 of 20  28 of 30, 19 of 20
top         27 of 30, 19 of 20  28 of 30, 20 of 20
==========  ==================  ==================

All eleven runs pass on the RTL at both levels. The two additions take 43 us
of simulated time (``extremes`` from 129 to 165 us, ``ring`` from 678 to
685 us) against about 7.1 ms for all runs. The runs took 25.3 s together
before and 25.7 s after, on a machine shared with other jobs. The mutant
check took 900 s for the partition and 1126 s for the top at two cores, and
coverage was not run.
