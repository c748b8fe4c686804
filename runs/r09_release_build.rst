.. ===========================================================================
.. r09_release_build.rst : run 16, the block rebuilt from a clean checkout
.. ===========================================================================

==========================================
Run 16: release build from a clean checkout
==========================================

1. Starting point
=================

Run 15 signed off both levels, but from databases built by different commits
(run 14's partition, run 14's routed top with run 15's ECO scripts), and the
flat timing script failed at -0.167 ns at slow. The worst flat path ran from
the top's bus master (``cfg_addr[6]``) into u_partition3's register
read-back. The partition's timing view holds single setup values, taken with
a buffer driving the input, while the top drove that pin at 1.47 ns of slew,
so the view read 0.43 ns early.

2. Fix
======

The partition SDC gives the data inputs a 0.75 ns edge (0.05 ns for hold) in
the view-writing session only, and views.tcl writes the same figure into the
view as each data input's ``max_transition``. The flow and sign-off sessions
keep a buffer driving every input, since sign-off's ``sdc`` check asks for a
driving cell on each input at both edges (the CI dry run of d4488fc, which
used the edge in every session, failed its early partition run on 149
inputs). On run 14's partition, the view's setup figure on ``cfg_addr[6]``
goes from 1.91 ns to 2.12 ns, and on run 15's routed top 279 partition pins
break the new limit (1.78 ns worst).

The first build of this run (from d25a842) took the partition through three
ECO rounds. Its final extraction read -0.001 ns at slow on
``u_predistorter.gain1_sum_i[14]`` with the kit's Liberty, a path that the
third round had not touched and that its reroute of 52 nets moved. Sign-off
passed that partition at +0.136 ns (section 5 gives why the figures differ),
but the flat timing script times the partition with the kit's Liberty and
would have failed on it, so the partition now gets a fourth ECO round
(commit 3046019). The fourth round was run with the recipe's own commands on
a copy of the first build's partition, since the stamps do not cover the
Makefile, and ``make signoff`` was then started in that copy. The first
build's top was stopped after its first ECO round.

3. Partition
============

The partition's stages are listed below (setup at slow, hold at slow and
fast, in ns). Placement and global route use the set-up's layer RC. Each ECO
round starts from its own extraction ("extracted") and repairs on estimates
for the nets that it changes ("estimate").

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Placed, ideal clocks            +0.013     0.0        -0.345     -0.143
Tree built, repaired            -0.083     -0.18      +0.076     +0.039
Global route, repaired          -0.289     -3.73      +0.225     +0.027
Round 1, extracted              -0.701     -13.3      +0.254     -0.019
Round 1, estimate               +0.082     0.0        +0.177     +0.063
Round 2, extracted              -0.081     -0.08      +0.215     +0.062
Round 2, estimate               +0.102     0.0        +0.215     +0.062
Round 3, extracted              +0.008     0.0        +0.214     +0.062
Round 3, estimate               +0.101     0.0        +0.213     +0.062
Round 4, extracted              -0.001     -0.00      +0.212     +0.059
Round 4, estimate               +0.101     0.0        +0.211     +0.059
Final, extracted                +0.011     0.0        +0.256     +0.059
==============================  =========  =========  =========  ==========

Global route had no overflow, detailed route ended with 0 violations and one
antenna net, and every ECO round ended with 0 router violations and 0
antenna nets. Round 1 added 180 cells (116 of them SRAM-output buffers),
resized 95 and rerouted 663 nets; rounds 2 to 4 added 10, 3 and 2 cells.

4. Top
======

The top was built on the partition's new views. Its stages so far are listed
below (same conventions as section 3).

==============================  =========  =========  =========  ==========
Step                            Setup WNS  Setup TNS  Hold slow  Hold fast
==============================  =========  =========  =========  ==========
Placed, ideal clocks            +0.102     0.0        -0.641     -0.267
Tree built, repaired            -0.017     -0.02      +0.110     +0.042
Global route, repaired          -0.412     -2.85      +0.129     +0.051
Round 1, extracted              -0.819     -20.6      +0.077     +0.012
Round 1, estimate               +0.279     0.0        +0.173     +0.055
==============================  =========  =========  =========  ==========

Global route had no overflow and detailed route ended with 0 violations and
one antenna net. Round 1 found 47 slew, 19 load and 2 fanout misses on its
extraction, added 235 cells (81 of them macro-output buffers), resized 92
and rerouted 746 nets, and ended with 0 router violations and 0 antenna
nets. It took 42 minutes, 13 of them on a single tile of the router's third
guides iteration.

5. Partition sign-off and own scripts
=====================================

``signoff run signoff/element_partition.toml --record`` on the final
partition (run by hand with the command of ``make signoff``, while the top
was being built):

::

    PASS  slack        39 of 39 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=14.042 period_ns=7.407 setup_slack_ns=0.12908
    hold_slack_ns=0.075224 ...
    SIGNOFF PASS element_partition: 27 passed; not applicable: lock,
    frozen, rebuilt, levels, goals, faults, record

Sign-off's setup slack (+0.129 ns) is 0.118 ns better than the flow's own
final figure (+0.011 ns). The parasitics are not the cause: the flow's
timing of the worst path reads the same with sign-off's SPEF as with its
own. Sign-off reads the standard cells from the flow platform's copy of the
Liberty (revision 0.1.3), and the technology set-up reads the kit's own
(revision 0.1.4). Timed with the older copy, the flow's STA gives +0.208 ns
on ``u_predistorter.gain1_sum_i[14]``, sign-off's own figure, against
-0.001 ns with the kit's. The flow and the flat timing script stay on the
kit's Liberty, which is the more pessimistic of the two on these paths.

The project's own scripts on the final partition: scan shift through both
chains passes (1,152 and 1,150 flops), the four-state reset simulation
passes, the IR script gives 0.127% on VDD and 0.149% on VSS against 1.2% at
an activity of 0.2, and the target check misses 0 of 406 targets, so the
keep-out row of the pending list is closed. The clock report at slow gives
1.494 to 1.969 ns at the flops (spread 0.475 ns), 1.687 to 1.907 ns at the
four SRAM clock pins and 0.400 ns of spread at the port registers.

The set-up correlation on this partition finds 20 of 200 paths outside 5%
(ratios 0.753 to 1.022, median 0.991), all on the configuration bus: 16
read-data port paths, three register read-back paths and one clock-gate
enable. No stage's margin is optimistic: the worst stage figure less its
margin is -0.339 ns at global route against +0.011 ns extracted. The row
stays in the pending list, as three attempts have missed.

6. Not run yet
==============

When this record was written, the top was in its second ECO round. Its
final stage, views, sign-off run, own scripts and the flat timing across
both levels had not run, so the flat timing row stays in the pending list
with run 15's figure.
