.. ===========================================================================
.. r38_release_build.rst : run 36, the release 1.3 build
.. ===========================================================================

=================================
Run 36: the release 1.3 build
=================================

1. Build
========

``make signoff THREADS=8`` from a fresh clone of commit acdd052 with an
empty build folder, started 05:07 and ended 07:21 on 23 December. The
commit runs set-up revision 3 (frozen at 5ba4359) unchanged. Beside release
1.2 (commit 26a135e, run 32, runs/r35) it changes only the top's ECO
rounds, which now take rebuffer runs out by their connections instead of
the resizer's ``remove_buffers`` (runs/r37), and the Makefile lines that
name repeated rounds. Both levels pass sign-off, and so does every own
script::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
  correlate_setup: 0 of 200 paths outside 5.0%
  make signoff: ECO rounds repeated with sizing alone after a fault: none
  make signoff: every step passed

The partition came out equal to run 32's: its netlist, timing views and
abstract are the same files byte for byte, its extractions differ only in
the date line, and KLayout's layout comparison finds its GDS the same.
Every partition figure below is therefore run 32's as well. The top is the
same as run 32's up to and including its first ECO round.

==================================  ==================  ==================
Figure                              Partition           Top
==================================  ==================  ==================
setup WNS, slow (sign-off)          +0.203 ns           +0.633 ns
hold WNS, fast (sign-off)           +0.083 ns           +0.081 ns
placed cells (sign-off)             26,952              13,601
cell area (sign-off)                403,307 um2         225,978 um2
routed, extracted, before the ECO   -0.203 ns           -0.399 ns
final, extracted (flow)             +0.096 ns           +0.383 ns
ECO rounds stopped and repeated     none                none
IR drop, sign-off (worse rail)      0.031%              0.052%
IR drop, own script (VDD / VSS)     0.111% / 0.108%     0.125% / 0.278%
flat setup, slow (kit's Liberty)    ``-``               +0.107 ns
flat hold, fast (kit's Liberty)     ``-``               +0.058 ns
mutants (control)                   29 of 30 (20/20)    28 of 30 (20/20)
==================================  ==================  ==================

Run 32's top read +0.549 ns at sign-off, 13,562 cells and 225,693 um2, and
+0.298 ns at the end of the flow. Sign-off counts 85,712 cells over both
levels (four partitions of 19,808 logic cells and the top's 6,480, buffers
and ties aside). The worst boundary paths in flat timing are +1.512 ns for
setup (top to partition; run 32: +1.436 ns) and +0.160 ns for hold.

2. Set-up acceptance
====================

The partition is run 32's, so its path correlation is too: 0 of 200 paths
outside 5%, from 0.9529 (``u_config.register_rdata[5]``) to 1.0414
(``u_farrow_engine.w1_ii[22]``). The upper end was written as 1.0399 in
runs/r35, which is the second highest ratio (``w1_ii[23]``); the build log
of both runs gives 1.0414.

No stage less its margin is more optimistic than the routed database
before the ECO rounds, at either level. The figures are run 32's, since
nothing before the top's ECO rounds changed::

  level            element_partition
  stage               WNS   margin   WNS - margin   routed    final  verdict
  floorplan         0.892    2.000         -1.108   -0.203    0.096  not optimistic
  place             0.263    0.700         -0.437   -0.203    0.096  not optimistic
  cts               0.196    0.550         -0.354   -0.203    0.096  not optimistic
  global_route     -0.202    0.100         -0.302   -0.203    0.096  not optimistic
  detail_route     -0.202    0.100         -0.302   -0.203    0.096  not optimistic

  level            mistassini_dbf
  floorplan         1.431    2.000         -0.569   -0.399    0.383  not optimistic
  place             0.150    0.700         -0.550   -0.399    0.383  not optimistic
  cts               0.081    0.550         -0.469   -0.399    0.383  not optimistic
  global_route     -0.361    0.100         -0.461   -0.399    0.383  not optimistic
  detail_route     -0.361    0.100         -0.461   -0.399    0.383  not optimistic

3. Clock tree
=============

The clock reports equal run 32's at both levels: the partition's insertion
is 1.393 ns at slow (1.271 to 1.508 ns, 0 of 2,306 sinks outside +-0.15
ns) and 0.623 ns at fast; the top's four partition clock pins lie 0.013 ns
apart at slow (1.452 to 1.465 ns) and 0.023 ns at fast, with a pin slew of
at most 0.039 ns, and 0 of the top's 1,127 sinks lie outside its window.
In flat timing each copy's mean insertion lies within 0.038 ns (slow) and
0.017 ns (fast) of the partition's view and of the hand-off models and
their early copies. The clock estimate's shortfall against extraction at
the partition's sinks (3.2% on average, runs/r35, section 3) holds for
this partition unchanged; it was not measured again.

4. ECO rounds
=============

Every round ran in full at both levels, and none was repeated::

  round, extracted (func)             setup WNS  setup TNS  hold slow  hold fast pin spread
  round 1                                 0.240      0.000      0.219      0.058      0.013
  round 2                                 0.243      0.000      0.218      0.058      0.013
  round 3                                 0.371      0.000      0.218      0.058      0.013
  round 4                                 0.383      0.000      0.218      0.058      0.013
  electrical rounds start from       round 4

======================  =========  =========  =========  =========
Top round               1          2          3          4
======================  =========  =========  =========  =========
cells added             49         25         12         2
rebuffer buffers taken  21         30         10         0
out
nets rerouted           171        112        45         8
router violations       0          0          0          0
run time                2,322 s    219 s      195 s      188 s
======================  =========  =========  =========  =========

The rounds give the figures of run 34, the replay on run 32's routed top
(runs/r37). The two electrical rounds found nothing to repair.

5. Hand-off
===========

``make handoff`` on this build wrote 42 files and ``SHA256SUMS``. The fill's
own count gives the same densities as run 32's (TopMetal1 27.16%, Metal1
47.18%, Metal2 36.56%, Activ 35.56%). The pin table of the integration
notes was generated again from this abstract: its 572 pins lie where run
30's did.

Sign-off's DRC of the filled GDS with the kit's density rules
(``signoff run signoff/mistassini_dbf.toml -D variant=filled --only drc``)
fails TM2.c alone, as on run 32, since TopMetal2 belongs to the chip::

  FAIL  drc          3 of 4 items passed, 896 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf

That run left the kit's extra rules out, as the variant's configuration then
said. The filled variant (``signoff/mistassini_dbf.filled.toml``) now sets
``extra_rules = true``, and the same command on this build ran 862 rules
and the density rules in 1,024 s, with the same single failure::

  FAIL  drc          3 of 4 items passed, 1024 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf

The filler rules (``AFil``, ``GFil`` and the metal filler rules) give no
marker. The extra rules' log lists 2,188 ``M2.d``, 436 ``M3.d`` and 21
``M4.d`` markers (metal area under 0.144 um2), all on via pads of 0.2 by
0.29 to 0.675 um inside the four partitions, which sign-off holds as black
boxes and does not count; the partition's own sign-off ran the same 862
rules with no ``M2.d`` marker. KLayout's merge of Metal2, Metal3 and Metal4
in the partition's ``8_final.gds`` and in the top's finds no polygon under
0.144 um2, so those pads join wider metal in the layout itself. The same
run with a scratch copy of the variant took 1,074 s and gave the same
result.

The model check on the hand-off models (``scripts/model_check.tcl`` with
``MODEL_DIR=build/handoff/<level>/lib``, ``MODE=func`` and ``shift``, all
three corners) found no fault, with the same extremes as run 32:

==================  ======  ===========  ============  ===================
Level               Mode    Corners      Port checks   Worst model over flat
==================  ======  ===========  ============  ===================
element_partition   func    slow, typ,   789 each      +0.013 ns (slow)
                            fast
element_partition   shift   slow, typ,   789 each      +0.013 ns (slow)
                            fast
mistassini_dbf      func    slow, typ,   1,138 each    +0.032 ns (slow)
                            fast
mistassini_dbf      shift   slow, typ,   1,138 each    +0.032 ns (slow)
                            fast
==================  ======  ===========  ============  ===================

Against the top's flow views, before the correction, it finds 645 faults at
slow and 252 at fast (largest +0.486 and +0.245 ns), as on run 32. The
top's ``func`` and ``shift`` models agree within 0.0004 ns at every figure
but the reset pins. ``LEVEL=element_partition MODE=shift bash
scripts/model_check_bad.sh`` on run 32's partition shift models (which are
this build's) saw all three planted faults (a pin left out, ``tap_valid``
1.051 ns optimistic in setup, ``cfg_rvalid`` 0.949 ns optimistic in hold).

6. Release runs
===============

Each level's figures were written to ``runs/signoff.csv`` by a run of its
own with ``--record`` (sign-off refuses to record in a release run), and
``signoff run --release`` was then run on each level of this build::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

The first two lines are the record runs, the last two the release runs.
CI (``.ci/run`` under ``env -i`` with an empty home) passed 9 of 9 on a
clone of commit 71eb71c, which holds the recorded figures.

The recorded top figures moved from run 32's: setup slack 0.549 to 0.633
ns, cell area 225,693 to 225,978 um2, wire length 1,875,810 to 1,876,070 um.

7. Not run
==========

* The clock estimate against extraction at the partition's sinks, since
  the partition is run 32's.
* The kit's extra rules on the unfilled GDS of the top (the filled GDS
  holds every shape of it).
