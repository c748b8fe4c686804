.. ===========================================================================
.. r37_eco_rebuffer_runs.rst : runs 34 and 35, the top's ECO rounds 2 to 4
.. replayed without the router's route merge
.. ===========================================================================

=====================================================================
Runs 34 and 35: the top's ECO rounds without the router's route merge
=====================================================================

1. Cause
========

In run 32 (release 1.2) the top's ECO rounds 2, 3 and 4 stopped at the
flow's removal of rebuffer runs and were repeated with sizing and pin swaps
alone (runs/r35, section 4)::

  [ERROR GRT-0013] Net _02473_ is not present in FastRouteCore structures when trying to merge with net net8309

The replays below start from run 32's routed top after round 1
(``7_eco_1.odb``) and its extraction, in copies of run 32's build folder,
with 4 threads. Round 2 reproduced the stop. Its repair had inserted 55
buffers, 30 of them in three runs of ten rebuffer cells, each run driving a
single load, on ``_02474_``, ``_02473_`` and ``_00775_``.

Removing the buffers one at a time (``remove_buffers NAME``, each in a
``catch``) took out the whole run on ``_02474_`` and stopped on every buffer
of the other two runs with GRT-0013. ``remove_buffers`` asks the
incremental global route to merge the routes of the two nets that it joins,
and the router held no entry for the net ahead of those runs. Both nets had
guides in the database (5 and 8), as had every signal net of
``7_eco_1.odb`` (0 of 12,553 without guides). Disconnecting and connecting
again the first buffer's input pin of each run, which marks its net for the
incremental route, did not avoid the stop. Why the router held no entry for
those two nets was not found; the OpenROAD source is not on this machine.

2. Two ways round the merge
===========================

Run 34 takes each run out by its connections: the last buffer's loads go
back to the run's input net, and the buffers and their nets are deleted with
``odb::dbInst_destroy`` and ``odb::dbNet_destroy``. The input net's pins
change, so the round routes it again like every net that it changes. Run 35
ends the incremental global route and starts it again just before
``remove_buffers``, so that the nets marked so far are routed first.

Both ran rounds 2, 3 and 4 in full, each followed by the flow's extraction
and ``flow/eco_pick.tcl``::

  round, extracted (func)     run 32 (repeated)   run 34      run 35
  round 1                     +0.240              +0.240      +0.240
  round 2                     +0.298              +0.243      +0.275
  round 3                     +0.297              +0.371      +0.393
  round 4                     +0.289              +0.383      +0.383
  electrical rounds from      round 2             round 4     round 3

==========================  ===============  ===============  ===============
Round                       2                3                4
==========================  ===============  ===============  ===============
run 34: cells added         25               12               2
run 34: buffers taken out   30 (3 runs)      10 (1 run)       0
run 34: nets rerouted       112              45               8
run 34: run time            295 s            248 s            233 s
run 35: cells added         25               12               1
run 35: nets rerouted       106              37               2
==========================  ===============  ===============  ===============

Every round of both routed with 0 router violations and 0 antenna nets.
Round 3 built a run of ten buffers on ``_00775_`` once more, and both
ways took it out.

3. Change
=========

``flow/eco.tcl`` takes the way of run 34, which does not ask the router to
merge routes at all, where run 35 still calls ``remove_buffers`` inside an
incremental route and only moves the point at which the router routes the
nets marked so far. A link of a run must now drive no port either, and the
round's summary counts the buffers taken out. Round 2 with the committed
script (8 threads) wrote the same summary as run 34 but for the run time
(177 s). ``make signoff`` now prints the ECO rounds that were repeated after
a fault, ``none`` on a build that needed no repeat, and a round clears its
earlier first-try log before it starts. The repeat itself stays in the
Makefile as a fallback, so that a fault does not end a build.

The release build of this change is run 36 (runs/r38).
