.. ===========================================================================
.. r41_release_build.rst : run 41, the release 1.4 build
.. ===========================================================================

==============================
Run 41: the release 1.4 build
==============================

1. Build
========

``make signoff THREADS=8`` in a fresh clone of the ECO branch at commit
e9b91f5 with an empty build folder, started 12:20 on 23 December. The clone
was brought to commit 754d655 while the base was being built, before the
ECO stage began; the two commits differ only in the ECO's own scripts, the
Makefile's ECO lines and the sign-off configurations, none of which the base
reads. The base (release 1.3) at both levels ended at 14:02 and came out
equal to its record::

  release_record: 187 items, 187 same, 0 DIFFERENT, 0 MISSING, 4 inputs added: PASS

The ECO stage (runs/r40) ran from 14:03 to 14:10, with the final stage and
the views done at 14:11 and the top's GDS, views and fill at 14:15. Its
figures equal those of run 40, made on a copy of run 36's build.

2. Sign-off
===========

During the partition's checks, a ``pkill -f level_checks.sh`` meant for a
second copy of the checks in another folder matched this run's ``make``
recipe too, and ``make signoff`` stopped (``make: *** [Makefile:494:
signoff] Terminated``). The partition's sign-off run went on and ended; the
other steps were run by hand with the commands of the recipe and of
``scripts/level_checks.sh``::

  SIGNOFF PASS element_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  scan shift passed; reset simulation passed
  clock_report: 0 of 2310 clk sinks outside 1.394 +- 0.150 ns (slow), 0.623 +- 0.150 ns (fast)
  IR drop (own script): 0.11 % on each rail
  407 targets checked on element_partition, 0 missed
  correlate_setup (base, both levels): 0 of 200 paths outside 5% (0.9529), no stage margin optimistic

The target check first stopped on the routed database (``dbWire`` has no
``getShapes``); it now reads routed wires through a decoder and passed.

The top (``signoff/mistassini_dbf_eco.toml``) passed every check but
``frozen`` in its first run (30 passed). Its LVS had failed in a run made
while the partition's sign-off was still going ("nothing shows that this
macro is clean"), and passed once that ended. ``frozen`` stops with
"frozen.start is the final layout itself", against release 1.3's final
database and against the database ahead of its final stage alike, because
the top's database is release 1.3's by design. This is listed in
``signoff/pending`` as a ``tool:`` row, with the own check that stands in:
the top's final database, DEF, netlists, SDC and SPEF in ``build/eco`` are
byte for byte release 1.3's. The top's own scripts passed: scan shift of
all 11 chains, the reset simulation, IR drop, the clock report (0 of 1,127
sinks outside, partition pins 0.023 ns apart) and the target check.

3. Partition before and after
=============================

=======================================  ==================  ==================
Figure (sign-off unless named)           Release 1.3         Release 1.4
=======================================  ==================  ==================
Setup at slow                            +0.203 ns           +0.137 ns
Hold at fast                             +0.083 ns           +0.080 ns
Final WNS, flow's extraction             +0.096 ns           +0.037 ns
Placed cells                             26,952              27,011
Cell area                                403,307 um2         404,063 um2
Wire length                              -                   1,264,927 um
Frozen: added, removed, resized, moved   -                   59, 0, 0, 0
Nets rerouted                            -                   158
Mutants                                  29 of 30            96.7%
=======================================  ==================  ==================

With the ``tool:`` row in ``signoff/pending`` the top's run gives::

  SIGNOFF OPEN mistassini_dbf_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record

with setup +0.633 ns and hold +0.081 ns, release 1.3's figures, since the
changed partition's view leaves the top's worst paths as they were.

The ECO partition's path correlation, for information (``PATHS_ONLY=1``,
which first stopped on the ECO folder's missing ``7_route.odb`` and now
leaves the routed database out)::

  setup WNS        0.037 ns extracted, -0.156 ns from layer RC
  worst ratio      0.9521
  outside 5%      0

from 0.9521 (``u_config.register_rdata[5]``) to 1.0414.

4. Not run or not finished
==========================

``signoff run --release`` at both levels, ``make handoff``, the model check
on release 1.4's hand-off models and the flat timing of release 1.4 were not
run in this session. CI (``.ci/run`` with ``env -i`` and an empty HOME) passed
13 of 13 steps on a clone of commit 361275a, among them the function checks
of release 1.4's patched sources at both levels. ``make signoff`` did not end by itself (section 2).
