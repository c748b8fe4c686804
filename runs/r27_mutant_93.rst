.. ===========================================================================
.. r27_mutant_93.rst : partition bench for mutant 93
.. ===========================================================================

=====================================
Partition bench for mutant 93
=====================================

1. Cause and fix
================

Mutant 93 of the partition removes the reset of ``u_config.cfg_rvalid``. The
pin then stays high from the fall of ``rst_n`` to the next ``clk`` edge when
the reset falls in a completion cycle. No port of the top shows it, and the
sign-off's design check fails a bench that looks inside its design, whether
by a hierarchical name or by ``bind`` (both were tried at both levels).

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/mdbf_tb.sv:452 dut.u_partition0
    fail bench/inside: 1 places where the bench reaches inside the design: tb/mdbf_tb.sv:2329 bind element_partition

The check was therefore put in a second bench, ``mdbf_partition_tb``, which
drives one partition from its own ports and is listed as an extra bench of
the partition's sign-off. Its run ``reset_bus`` drops ``rst_n`` in 27
cycles in which ``cfg_rvalid`` or ``elem_valid`` is high, with a beam sample
broadcast every eight cycles. ``cfg_rvalid``, ``tap_valid``, ``elem_valid``
and their data must be zero 1 ps after the fall and at every edge in reset.
The bench fails if no such cycle is reached. The top's bench is unchanged.

2. Runs
=======

The bench was first run by hand, built by Verilator as the sign-off builds
it and by Icarus Verilog 13 on a synthesised netlist of this commit's RTL
(``make LEVEL=element_partition synth``, 19,808 logic cells). The mutant was
built into a copy of the RTL under the build folder, and into the netlist by
``scripts/reset_tb.py plant --fault reset --output cfg_rvalid``.

::

    RTL, seeds 1 to 3:           BENCH PASS
    RTL with mutant 93:          BENCH FAIL cfg_rvalid 1, cfg_rdata 00000000 right after rst_n fell (at 93000 ps)
    netlist:                     BENCH PASS
    netlist, cfg_rvalid RESET_B tied high:
                                 BENCH FAIL cfg_rvalid 1, cfg_rdata 00000000 right after rst_n fell (at 93000 ps)

The sign-off was then run at commit f99514e.

::

    signoff run signoff/element_partition.toml --only design,bench -j 2 --out build/signoff/ep_bench_after
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 137 s

    signoff run signoff/element_partition.toml --only mutants -j 2 --out build/signoff/ep_mutants_after
    PASS  mutants      2 of 2 items passed, 771 s
    93,control,caught,mdbf_partition_tb.test=reset_bus,rtl/mdbf_partition_config.sv:207: u_config.cfg_rvalid is never reset
    note: control: 95.0% by the design's own bench alone, which is what binds at a release

The partition's scores are listed below. The figures before are those of the
top's bench alone, which the same run reports and which a release still
uses.

=========  ==================  ==================
Level      Before              After
=========  ==================  ==================
partition  28 of 30, 19 of 20  28 of 30, 20 of 20
=========  ==================  ==================

Mutants 2 and 24 survive as before. The top's bench and configuration are
unchanged, so the top's bench and mutant check were not repeated.

3. Not checked
==============

The sign-off's bench check leaves the extra bench out (14 items before and
after), and its netlist runs were not tried, because this worktree has no
final database. The final netlist was not simulated, and coverage was not
run.
