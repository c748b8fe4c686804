.. ===========================================================================
.. r42_release_build.rst : run 42, the release 1.5 build
.. ===========================================================================

==============================
Run 42: the release 1.5 build
==============================

1. Change and build
===================

Release 1.5 is built from its RTL in one new run. Against release 1.3 the
RTL holds the CLIP register, which release 1.4 made as a functional ECO
(eco/clip_flags.patch, now applied to the sources), and the main reset
mends (specification, sections 2.3 and 6; interface specification, section
3.4):

* the main-domain ready flag clears the first stage of the ring side's
  acknowledge synchronizer (``mdbf_sync2_clear``), so an access whose
  request is up when ``rst_n`` falls completes only on an acknowledge
  raised after the reset, and the main side waits 16 ``clk`` cycles after
  its reset before it starts an access;
* every register whose output reaches an SRAM's enable, address or data
  pins is cleared at a ``clk`` edge by a memory reset
  (``mdbf_memory_reset``, two stages behind the synchronized reset), and
  asynchronously only in ``test_mode``.

A new run was taken rather than an ECO on release 1.4's databases because
the second mend changes the reset of about 100 registers in each partition
and 270 at the top (each gets a clear gate on its data input), with a new
synchronizer at each level, and the first adds a clear to the ring side's
acknowledge synchronizer and a counter to the ring bridge: a patch of that
size reaches into the datapath and the clock tree of both levels. Release 1.4's ECO
scripts and configurations stay under ``eco/``, outside the build and CI;
they run at commit ca7304f.

The partition was built with ``make views LEVEL=element_partition
THREADS=8`` in a fresh clone of commit 73a1eff with an empty build folder
(00:00 to 00:33 on 24 December). The design review of the mends (doc/
design_review.rst, section 4) changed only the top's RTL, so the clone was
brought forward and ``make signoff THREADS=8`` started at 00:34 at commit
5440b59; it re-synthesized the partition to the same netlist (compared
byte for byte) and built the top from it (00:34 to 01:42). The benches
that test the mends were pulled in at 9386669 before any check read them.

2. First ``make signoff``
=========================

The partition passed sign-off (``SIGNOFF PASS element_partition: 29
passed``). Its target check missed one target: the floorplan keeps 396
rows and starts at 52.2%, while the rule of the nearest row count to 52.0%
asks for 397, which would take the partition over the locked area goal of
1,026,100 um2. The miss is listed in ``signoff/pending`` under the
script's own key (``targets_outline_element_partition``), and the recipe,
which then ran the top's checks only when every partition check had
passed, now runs them whenever the partition's sign-off passed.

The top's checks were therefore run by hand with the recipe's commands.
Sign-off passed (``SIGNOFF PASS mistassini_dbf: 30 passed``), but two own
scripts did not::

  MISS partition pin spread 0.062 ns (u_partition3/clk 1.472 to u_partition0/clk 1.534), at most 0.050
  MISS partition pin insertion delay 1.507 ns, at most 1.500
  flat_timing: view element_partition_slow_1p08V_125C.lib: u_partition1 clk insertion mean 1.313 ns against 1.253, +0.060 ns, more than 0.050 apart

3. Cause and fix
================

The ECO rounds' clock trim had taken the trunk drivers of ``u_partition0``
and ``u_partition1`` from ``buf_16`` down to ``buf_4`` in round 1. Its own
estimate gave 0.034 ns of spread, but the reroute of the trimmed nets left
0.062 ns with those two pins now the latest, and their slew doubled::

  partition clock pin (ns)     arrival to others      slew to others
  u_partition0/clk               1.534    +0.036     0.073    +0.020
  u_partition1/clk               1.517    +0.014     0.080    +0.030
  u_partition2/clk               1.504    -0.004     0.039    -0.025
  u_partition3/clk               1.472    -0.047     0.038    -0.026

The partition's view gives one insertion delay whatever the pin slew, while
the flat netlist follows it, so those copies read 0.060 ns later inside
than the view says. Rounds 2 to 4 found no trim that helped. A scripted
stage at the top now sizes the partition clock pin drivers on the
extraction after the electrical rounds (flow/eco_clock_pins.tcl, commit
cd05047): it tries each driver at its own size and at the largest pin
driver's size, keeps the combination with the least spread, and routes
only the changed nets::

  step                                 spread    arrival/slew of each pin (slow, ns)
  extracted                             0.062    1.534/0.073 1.517/0.080 1.504/0.039 1.472/0.038
  drivers sized                         0.036    1.494/0.038 1.468/0.038 1.504/0.039 1.472/0.038
  resized clkbuf_trunk_11879         sg13g2_buf_16
  resized clkbuf_trunk_11880         sg13g2_buf_16
  nets rerouted                      4

The stage changed the electrical stage's recipe, so the partition's
electrical stage ran again. It gives the same database byte for byte (a
trial on a copy of this build), so nothing after it ran again.

4. Second ``make signoff``
==========================

``make signoff THREADS=8`` ran again at commit cd05047 in the same clone
(02:23 to 02:47). The partition's electrical stage ran again and gave the
same database, so its final stage, views and every later stage were kept.
Both levels passed sign-off, and every own script passed but the top's
clock report at slow::

  MISS partition pin spread 0.054 ns (u_partition0/clk 1.450 to u_partition2/clk 1.504), at most 0.050

The reroute of the two resized drivers' nets moved ``u_partition0`` from
1.494 ns, as estimated, to 1.450 ns. Pin slew was 0.036 to 0.039 ns on all
four pins, and flat timing passed with each copy's insertion within 0.036
ns of the view. The build went through the hand-off and both release runs
(section 6 gives the procedure) before the next attempt.

A third attempt searched, on this database and outside the build, the pin
drivers at buf_16 and buf_8 and the trunk stages ahead of them at buf_16,
buf_8 and buf_4, with every pin slew within 0.045 ns. No sizing was better
than 0.054 ns; the best with slew allowed to 0.048 ns gave 0.049 ns.

5. Fourth attempt and third ``make signoff``
============================================

The flat timing of run 42 ties the copies' insertion offset to the pin
slew: 0.034 to 0.036 ns off the view at 0.036 to 0.039 ns of slew, 0.056 to
0.060 ns off at 0.073 to 0.080 ns. A slew bound of 0.050 ns therefore keeps
the offset near 0.042 ns, inside the 0.05 ns allowed. The stage now
searches the pin drivers and the trunk stages ahead of them with that
bound, and make runs it twice, the second time on the extraction of the
first one's result, so that the reroute's error is measured and corrected
(commit f5b2a3b). A trial on a copy of the build gave 0.034 ns, and
``make signoff THREADS=8`` then ran at f5b2a3b in the same clone (03:42 to
04:07), with the partition's electrical stage again giving the same
database::

  step                                 spread    arrival/slew of each pin (slow, ns)
  round 1, extracted                    0.062    1.534/0.073 1.517/0.080 1.504/0.039 1.472/0.038
  round 1, sized                        0.028    1.491/0.037 1.472/0.050 1.500/0.038 1.475/0.048
  round 2, extracted                    0.028    1.471/0.037 1.495/0.061 1.499/0.038 1.475/0.048
  round 2, sized                        0.024    1.475/0.037 1.487/0.044 1.499/0.038 1.475/0.048

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  level checks element_partition: every step passed
  SIGNOFF PASS mistassini_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record
  PASS partition pin spread 0.034 ns (u_partition0/clk 1.465 to u_partition2/clk 1.499), at most 0.050
  PASS partition pin spread 0.027 ns (u_partition3/clk 0.665 to u_partition2/clk 0.692), at most 0.050
  level checks mistassini_dbf: every step passed
  correlate_setup: 0 of 200 paths outside 5.0%
  make signoff: every step passed

The pin drivers end as buf_16 on ``u_partition0`` to ``u_partition2`` and
buf_8 on ``u_partition3``, whose pin slew is 0.048 ns. Flat timing holds
each copy's insertion within 0.041 ns of the view at slow and 0.013 ns at
fast.

The figures of both levels at sign-off, against release 1.3 (run 36), are
listed below.

==================================  ==================  ==================  ==================  ==================
Figure                              Partition, run 36   Partition, run 42   Top, run 36         Top, run 42
==================================  ==================  ==================  ==================  ==================
setup WNS, slow (sign-off)          +0.203 ns           +0.185 ns           +0.633 ns           +0.581 ns
hold WNS, fast (sign-off)           +0.083 ns           +0.084 ns           +0.081 ns           +0.061 ns
routed, extracted, before the ECO   -0.203 ns           -0.064 ns           -0.399 ns           -0.096 ns
final, extracted (flow)             +0.096 ns           +0.043 ns           +0.383 ns           +0.354 ns
synthesized cells (sign-off)        21,303              21,371              6,915               7,113
placed cells (sign-off)             26,952              27,492              13,601              13,982
cell area (sign-off)                403,307 um2         409,408 um2         225,978 um2         228,010 um2
wire length (sign-off)              ``-``               1,296,408 um        ``-``               1,912,155 um
IR drop, sign-off (worse rail)      0.031%              0.029%              0.052%              0.066%
IR drop, own script (VDD / VSS)     0.111% / 0.108%     0.135% / 0.090%     0.125% / 0.278%     0.145% / 0.352%
mutants, all (control)              29 of 30 (20/20)    28 of 30 (20/20)    28 of 30 (20/20)    28 of 30 (20/20)
lines, branches                     100%, 99.0%         100%, 99.1%         99.5%, 98.0%        99.6%, 98.2%
run time to views                   ``-``               33 min              ``-``               68 min
==================================  ==================  ==================  ==================  ==================

Sign-off counts 86,179 logic cells over both levels. The flat timing with
the kit's Liberty gives setup +0.112 ns at slow and hold +0.016 ns at fast,
with worst boundary paths +0.983 ns (setup, top to partition) and +0.168 ns
(hold). The partition's clock insertion is 1.396 ns at slow and 0.632 ns at
fast, 0 of 2,312 sinks outside +-0.15 ns; at the top 0 of 1,133 sinks lie
outside at either corner. All eleven scan chains shift and the reset
simulation passes at both levels. The target check finds 407 and 596
targets and misses none, the partition's row count being on the pending
list.

6. Set-up acceptance
====================

Revision 3 of the set-up is unchanged. On this partition the path
correlation leaves 0 of 200 paths outside 5% (0.9533 to 1.0286), the lowest
again a configuration read-back path (``u_config.register_rdata[7]``), and
no stage of either level, less its margin, reads more optimistic than the
routed database before the ECO rounds::

  stage               WNS   margin   WNS - margin   routed    final  verdict
  floorplan         0.960    2.000         -1.040   -0.064    0.043  not optimistic
  place             0.365    0.700         -0.335   -0.064    0.043  not optimistic
  cts               0.241    0.550         -0.309   -0.064    0.043  not optimistic
  global_route     -0.062    0.100         -0.162   -0.064    0.043  not optimistic
  level            mistassini_dbf
  floorplan         1.315    2.000         -0.685   -0.096    0.354  not optimistic
  place             0.336    0.700         -0.364   -0.096    0.354  not optimistic
  cts               0.279    0.550         -0.271   -0.096    0.354  not optimistic
  global_route     -0.186    0.100         -0.286   -0.096    0.354  not optimistic

7. Hand-off and release runs
============================

The hand-off, the release runs and the checks below were made on the second
``make signoff``'s build and again on the third's; the figures are the
third's. ``make handoff THREADS=6`` wrote 42 files and ``SHA256SUMS``. The
fill's own count gives TopMetal1 27.14%, Metal1 47.04%, Metal2 36.54%,
Metal3 37.44%, Metal4 43.08%, Metal5 53.69% and Activ 35.60%. Sign-off's DRC
of the filled GDS with the kit's density and extra rules (``signoff run
signoff/mistassini_dbf.toml -D variant=filled --only drc``) fails TM2.c
alone, as on run 36, since TopMetal2 belongs to the chip::

  FAIL  drc          3 of 4 items passed, 1030 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1420.48, 953.72) in mistassini_dbf

The model check on the hand-off models (``scripts/model_check.tcl`` with
``MODEL_DIR=build/handoff/<level>/lib``, ``MODE=func`` and ``shift``, with
``CORNERS`` set to slow, typical and fast) found no fault:

==================  ======  ===========  ============  ==========================
Level               Mode    Corners      Port checks   Model less flat
==================  ======  ===========  ============  ==========================
element_partition   func    slow, typ,   789 each      -0.011 to +0.010 ns (slow)
                            fast
element_partition   shift   slow, typ,   789 each      -0.011 to +0.010 ns (slow)
                            fast
mistassini_dbf      func    slow, typ,   1,138 each    -0.040 to +0.041 ns (slow)
                            fast
mistassini_dbf      shift   slow, typ,   1,138 each    -0.040 to +0.041 ns (slow)
                            fast
==================  ======  ===========  ============  ==========================

Flat timing run again after the hand-off read the hand-off models and their
early copies too, with the same result: setup +0.112 ns, hold +0.016 ns, and
each copy's insertion within 0.041 ns of the view and of the hand-off
models at slow and 0.013 ns at fast.

Each level's figures were written to ``runs/signoff.csv`` by its run with
``--record`` inside ``make signoff``, and ``signoff run --release`` was then
run on each level, each with its own ``--out``::

  SIGNOFF PASS element_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS mistassini_dbf: 31 passed; not applicable: frozen, rebuilt, faults

The partition's release run was made at 01:57, after its first ``make
signoff``; the partition's final database, GDS, views, netlists, RTL and
benches are the same files in every later run, since its stages from the
final on never ran again. The top's release run was made at 04:09 on the
third ``make signoff``'s build. CI (``.ci/run`` under ``env -i`` with an
empty home) passed 9 of 9 on clones of commits 4c7ba8e and 124398c.

8. Not run or still open
========================

* The partition's row count against 52.0% at the locked outline
  (``signoff/pending``).
* TM2.c on the filled GDS, which only the chip can meet
  (``signoff/pending``).
* Design review F4's race (a torn tap word in an aborted capture) has no
  test, since zero-delay simulation cannot show it.
* This build was not made in one unattended ``make signoff`` from an empty
  folder: the partition came from the first clone's ``make views`` and the
  first ``make signoff``, and the top from the third ``make signoff`` after
  the pin stage reached its fourth form; every stage that ran again is
  named above, and the last ``make signoff`` ran every check of both
  levels.
