.. ===========================================================================
.. r33_model_check_typ_shift.rst : model check at typical and in shift
.. ===========================================================================

==================================================
Run 33: hand-off models at typical and in shift
==================================================

1. Material
===========

The models checked are run 30's hand-off models (commit 6ec08e8), read from
``build/handoff/<level>/lib`` together with that build's final netlists and
SPEF of both levels. Every Liberty file of the hand-off matched its line in
the hand-off's ``SHA256SUMS``. The hand-off holds a
functional model and its early copy per level and corner, and a shift model
and its early copy at every corner for ``mistassini_dbf`` only, since
``make handoff`` writes the shift view for the top alone.

The scripts ran at commit 05524de of this branch. Each check was one
``sta -no_init -exit -threads 2`` session, which runs its flat and model
sessions at two threads each. The tolerance was 0.05 ns throughout.

2. Change
=========

``scripts/model_check.tcl`` takes ``MODE=func|shift`` (``func`` by default).
In shift it reads ``<level>_shift_<corner>.lib`` and its early copy
``<level>_shift_early_<corner>.lib``, sets ``SIGNOFF_MODE`` to ``shift`` in
both the flat and the model session, writes its reports under
``build/model_check/<level>_shift`` and names the mode in every printed
line but the group table. The functional output is unchanged. The typical
corner needed no change, because ``CORNERS`` already selects the corners
(slow and fast by default).

``scripts/model_check_bad.sh`` takes ``MODE`` and ``CORNER``. The flow
writes no shift view, so in shift the planted model is made from the
hand-off model and the planted early copy from the hand-off's early copy
(``tests/cases/model_check_bad.tcl`` takes that file as an optional last
argument). The functional test still plants into the flow's view.

3. Commands
===========

The checks were started from the repository root as listed below.

=====================  ==========================================================================
Check                  Command
=====================  ==========================================================================
Typical, partition     ``LEVEL=element_partition MODEL_DIR=build/handoff/element_partition/lib``
                       ``CORNERS=typ_1p20V_25C sta -no_init -exit -threads 2 scripts/model_check.tcl``
Typical, block         ``LEVEL=mistassini_dbf MODEL_DIR=build/handoff/mistassini_dbf/lib``
                       ``CORNERS=typ_1p20V_25C sta ... scripts/model_check.tcl``
Shift, block           ``LEVEL=mistassini_dbf MODE=shift MODEL_DIR=build/handoff/mistassini_dbf/lib``
                       ``sta ... scripts/model_check.tcl``, then again with ``CORNERS=typ_1p20V_25C``
Shift, partition       ``LEVEL=element_partition MODE=shift MODEL_DIR=...``
                       ``CORNERS=slow_1p08V_125C sta ... scripts/model_check.tcl``
Slow and fast, both    ``LEVEL=<level> MODEL_DIR=build/handoff/<level>/lib``
                       ``REPORTS=build/model_check/<level>_slow_fast sta ... scripts/model_check.tcl``
Planted models         ``MODE=shift bash scripts/model_check_bad.sh``, the same with
                       ``CORNER=typ_1p20V_25C``, and ``bash scripts/model_check_bad.sh``
=====================  ==========================================================================

4. Results
==========

Every check that could run passed with no fault. The table gives, per level,
corner and mode, the port checks compared, those untimed in both sessions,
the judged checks and the range of model less flat slack over the judged
checks. Both extremes fall on the scan inputs at every row (``scan_in[0]``
of the partition, ``scan_in[4]`` of the block), setup at the low end and
hold at the high end.

=================  ======  =====  ========  =======  ======  ======  =================
Level              Corner  Mode   Compared  Untimed  Judged  Faults  Model - flat (ns)
=================  ======  =====  ========  =======  ======  ======  =================
element_partition  typ     func   789       5        784     0       -0.008 to +0.009
mistassini_dbf     typ     func   1,138     6        1,132   0       -0.022 to +0.024
mistassini_dbf     slow    shift  1,138     6        1,132   0       -0.036 to +0.037
mistassini_dbf     typ     shift  1,138     6        1,132   0       -0.022 to +0.024
mistassini_dbf     fast    shift  1,138     6        1,132   0       -0.015 to +0.016
element_partition  any     shift  --        --       --      --      not checked
=================  ======  =====  ========  =======  ======  ======  =================

The untimed checks are hold at the reset pins (false paths) and both checks
at ``scan_en`` and ``test_mode``, which carry case analysis. The reset pins'
setup is outside the compared count, listed and not judged (section 5).

The functional checks at slow and fast were run again with the changed
script and gave run 30's figures, listed below.

=================  ======  =====  ======  ======  =================
Level              Corner  Mode   Judged  Faults  Model - flat (ns)
=================  ======  =====  ======  ======  =================
element_partition  slow    func   784     0       -0.014 to +0.015
element_partition  fast    func   784     0       -0.005 to +0.005
mistassini_dbf     slow    func   1,132   0       -0.036 to +0.037
mistassini_dbf     fast    func   1,132   0       -0.015 to +0.016
=================  ======  =====  ======  ======  =================

The tool's summary lines of the new checks::

    typ_1p20V_25C: 789 port checks compared, 5 untimed in both, 1 not judged, 0 faults at a tolerance of 0.05 ns
    typ_1p20V_25C: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    slow_1p08V_125C shift: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    fast_1p32V_m40C shift: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns
    typ_1p20V_25C shift: 1138 port checks compared, 6 untimed in both, 2 not judged, 0 faults at a tolerance of 0.05 ns

The first line is the partition and the others the block. The block's
functional flat session prints OpenSTA warning 1010 (no common period
between ``clk`` and ``ring_clk``) 1,140 times at typical, as at slow and
fast. In shift both clocks have a period of 40 ns and the warning does not
appear.

Each check ran while up to three others ran beside it. Their wall-clock
times are listed below.

=================  ============  ==========  ============
Level              Mode          Corners     Run time (s)
=================  ============  ==========  ============
element_partition  func          typ         9
mistassini_dbf     func          typ         40
mistassini_dbf     shift         slow, fast  77
mistassini_dbf     shift         typ         39
element_partition  shift         slow        9, failed
element_partition  func          slow, fast  20
mistassini_dbf     func          slow, fast  85
=================  ============  ==========  ============

5. Shift models and reset pins
==============================

At every corner the block's shift model differs from its functional model
only at the setup arcs of ``rst_n`` and ``ring_rst_n``, which reach every
flop of their domain in shift. Every other table agrees to within 0.0004 ns,
so the shift check repeats the functional arcs under the shift budgets. The
reset pins are bounded from the pin without clock latency, which no model
arc can carry, and the check lists them without judging. The model reads
more slack there than the flat timing, as the table shows.

===============  ==========  =============  ============  ==========
Corner           Pin         Model (ns)     Flat (ns)     Difference
===============  ==========  =============  ============  ==========
slow, shift      rst_n       25.217         22.815        +2.402
slow, shift      ring_rst_n  28.006         26.793        +1.213
typ, shift       rst_n       27.100         25.584        +1.516
typ, shift       ring_rst_n  28.828         28.035        +0.793
fast, shift      rst_n       28.222         27.185        +1.037
fast, shift      ring_rst_n  29.304         28.752        +0.552
typ, func        rst_n       5.464          4.699         +0.765
typ, func        ring_rst_n  5.470          4.703         +0.767
===============  ==========  =============  ============  ==========

The partition's ``rst_n`` at typical reads 5.425 ns through the model against
4.670 ns flat. As in func, the chip must time the reset pins in shift from
the netlists.

6. Planted models
=================

The shift check was run on a copy of the block's hand-off shift model with
``ring_in_valid`` left out, the ``ring_out_valid`` clock-to-output 1 ns
faster, and an early copy whose ``ring_out_data[0]`` clock-to-output is 1 ns
slower. It failed and named exactly the four planted faults, at slow and at
typical::

    slow_1p08V_125C shift: 1136 port checks compared, 6 untimed in both, 2 not judged, 4 faults at a tolerance of 0.05 ns
    model_check: slow_1p08V_125C shift ring_in_valid setup: absent from the model session
    model_check: slow_1p08V_125C shift ring_in_valid hold: absent from the model session
    model_check: slow_1p08V_125C shift ring_out_data[0] hold: model 1.775 ns, flat 0.825 ns, 0.950 ns optimistic
    model_check: slow_1p08V_125C shift ring_out_valid setup: model 30.013 ns, flat 28.963 ns, 1.050 ns optimistic
    typ_1p20V_25C shift: 1136 port checks compared, 6 untimed in both, 2 not judged, 4 faults at a tolerance of 0.05 ns

``model_check_bad.sh`` reported ``planted faults seen`` for both, in 40 s
and 42 s. The functional test on the flow's slow view still passes (the
check failed with 647 faults, the planted four among them, in 42 s).

7. Not checked
==============

* The partition in shift. The hand-off holds no shift model of
  ``element_partition`` at any corner, so there is nothing to compare. The
  check fails rather than skip::

      model_check: model session at slow_1p08V_125C failed:
      Error: model_check.tcl, 308 model_check: missing build/handoff/element_partition/lib/element_partition_shift_slow_1p08V_125C.lib

* The reset pins' setup at both levels, in either mode (section 5).
* The flow's own views at typical, which are not hand-off models.
* No make target runs the model check, and none was added.
