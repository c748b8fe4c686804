.. ===========================================================================
.. r16_handoff.rst : hand-off views and model check on run 18's block
.. ===========================================================================

============================================
Hand-off views and model check on run 18
============================================

1. Material
===========

The hand-off was tried on run 16's partition and run 18's top, copied into
a build folder of its own (398-row outline, 2840.96 x 1915 um). The stage
stamps of the copy were rewritten for the current Makefile and the outputs
given newer times, so ``make views`` found nothing to rebuild at either
level and ``make handoff THREADS=2`` ran its own steps alone (commit
dfa59b8). The model check ran at commit efbf56b. A first
attempt to do this under a time-out let make start the partition's final
stage, and the time-out made it delete the final files and views of the
copy, which were then copied again and compared byte for byte with their
source. No stage of either level was rebuilt.

2. Hand-off views
=================

Before this change ``make handoff`` copied the GDS, abstract, timing views,
netlist, SPEF and SDC of both levels. The checks and what they found are
listed below.

================================  ==============================================================
View                              Finding on run 18
================================  ==============================================================
GDS of the top                    four ``element_partition`` instances, three capture SRAMs and
                                  43,122 fill cells at the top (41,642 in the partition); no
                                  shape on TopMetal2 and no metal density fill
Abstract of the top               pins on Metal3 (46) and Metal4 (526), obstructions Metal1 to
                                  TopMetal1, nothing on TopMetal2; supply pins only on the
                                  strip's straps (y 0 to 381.72 um), and Metal1 to Metal5 open
                                  from x 2826.72 um to the east edge
Timing views                      ``comment`` empty, so no kit revision named
Netlists                          no netlist with supply pins
Shift mode                        no view
================================  ==============================================================

The chip's TopMetal2 straps must also land on the partitions' TopMetal1
straps, which the top's abstract neither showed as pins nor left free of
obstruction. ``flow/handoff_lef.tcl`` now adds the partitions' straps and
the top's stubs into them to the supply pins (1,132 shapes), cuts the
TopMetal1 obstruction back around every supply shape by the layer's spacing
(470 rectangles, 56% of the outline), and obstructs Metal1 to Metal5 over
the whole outline. OpenROAD reads the result as one macro with 574 pins and
802 ``VDD`` and 805 ``VSS`` shapes, and no obstruction overlaps a supply
pin. The partition's abstract already carries its full-height straps and
is copied as it is.

The chip times scan shift and a reset in ``test_mode``, so the top gets a
``shift`` model at each corner (``flow/shift_view.tcl``, one session per
corner). Against the ``func`` model it differs only at the reset pins (the
setup figure of ``rst_n`` to ``clk`` is 5.258 ns larger at slow), and every
scan port's arcs are the same. Each model's ``comment`` now names the kit's
standard-cell Liberty revision (0.1.4), the netlist with supply pins is
copied for LVS, and a checksum list closes the folder.

Antenna data in the abstracts is being added to the views stage and was not
part of this work.

3. Model check
==============

``scripts/model_check.tcl`` times each port of the top through its ``func``
model with the top's SDC, and through the flat netlists with each level's
SPEF, at setup and hold. Both sessions leave the clock ports undriven, as
the session that wrote the model did. The budgets count from a reference
register's clock arrival, which the model session takes from the flat one,
late for setup and early for hold, as OpenSTA applies them there. Its bad
case drops ``ring_in_valid`` from the model and makes ``ring_out_valid``
1 ns faster, and the check fails on both:

::

    model_check: slow_1p08V_125C ring_in_valid setup: absent from the model session
    model_check: slow_1p08V_125C ring_out_valid setup: model 29.457 ns, flat 28.407 ns, 1.050 ns optimistic
    planted faults seen

On run 18 the check fails at both corners at its tolerance of 0.05 ns.

::

    slow_1p08V_125C: 1138 port checks compared, 6 untimed in both, 2 not judged, 454 faults at a tolerance of 0.05 ns
    fast_1p32V_m40C: 1138 port checks compared, 6 untimed in both, 2 not judged, 401 faults at a tolerance of 0.05 ns

The largest differences, model less flat, are listed below (ns).

===========================  ===========  ==========  ===========  ==========
Ports                        Setup, slow  Hold, slow  Setup, fast  Hold, fast
===========================  ===========  ==========  ===========  ==========
Beam, observation inputs     +0.190       +0.200      +0.082       +0.087
Element outputs, p0 and p3   +0.150       -0.017      +0.070       +0.001
Element outputs, p1 and p2   +0.051       +0.064      +0.030       +0.036
Ring inputs                  +0.182       +0.106      +0.072       +0.042
Ring outputs                 0.000        +0.041      0.000        +0.021
Scan inputs                  +0.489       +0.211      +0.234       +0.105
Scan outputs                 +0.129       +0.108      +0.055       +0.054
===========================  ===========  ==========  ===========  ==========

A copy of the script with the derates removed in both sessions, run once at
slow, brought the beam, observation and ring inputs within 0.005 ns, and left
the element outputs of partitions 0 and 3 at 0.14 ns. The input difference
is therefore the 5% derate, which the model's setup and hold figures do not
carry. The outer partitions' outputs and scan inputs 2 to 7 pass through the
partition's own model, and that difference was not broken down. The reset
pins are bounded from the pin without clock latency, which the model cannot
carry, and are listed without a verdict (``rst_n`` 4.818 ns in the model,
3.717 ns flat, at slow).

4. Technology set-up
====================

``make tech`` in a checkout holding only the Makefile and
``tech/build_setup.tcl`` built the set-up but printed a ``jq`` error, since
the Makefile read the partition's file list for every goal. It now reads it
for other goals only, and the same test builds a ``platform.tcl``,
``rc.tcl``, ``tracks.tcl`` and run-time copies identical to run 16's. The
set-up script is unchanged since commit 87bb1f0.

5. Open
=======

The model check fails on run 18 and stays failing until the views carry the
on-chip variation or the integration notes' margins are accepted. The pin
table, clock arrivals, IR figures and model check differences come from the
398-row outline and must be refreshed on the first build of the 396-row
outline. The new abstract was read by OpenROAD but not placed in a chip or
checked by DRC, and the shift models were compared with the ``func`` models
but not used by a chip's test timing. The path correlation of the set-up
stays at 20 of 200 paths outside 5%.
