.. ===========================================================================
.. r23_clock_trim.rst : partition clock pin trim in the ECO rounds
.. ===========================================================================

===============================================
Partition clock pin trim on run 22's routed top
===============================================

1. Cause and fix
================

Run 22's top met every clock target but the spread of the four partition
clock pins, 0.069 ns at slow against 0.05 ns, because the global route sent
the east branch of the trunk through Metal4 and Metal5 (r22). Of the steps
tried on copies, smaller taps on the early branch met the spread, but they
moved the partitions' reference 0.026 ns later and left 46 top sinks outside
the window, since the top's registers already sat 0.086 ns before it.

The ECO rounds now do both steps on their own extraction (``flow/eco.tcl``,
section "Partition clock pins"). When the pins are more than 0.03 ns apart,
every trunk stage whose input net does not lead to the latest pin tries each
clock buffer size, and the set with the smallest spread is kept. The nets of
a resized trunk stage keep their guides, and only their detailed route is
redone. When the top's registers then lie
more than 0.05 ns from the reference, or any ``clk`` sink lies outside the
window, each ``clkbuf_balance`` stage tries each smaller size, and the one
that brings the registers nearest the reference is kept. A choice must not
cost more than 0.005 ns of setup WNS. The round routes only the nets of the
resized cells again, with its other changes. ``flow/eco_pick.tcl`` passes
over a round whose pins are further apart than the limit when another round
is within it.

2. Trials
=========

The changed ``flow/eco.tcl`` ran on copies of run 22's ``7_route.odb`` and
its first extraction, with the release's partition views, at 4 threads. Each
result was extracted with ``flow/extract.tcl`` and judged by
``scripts/clock_report.tcl`` at slow and fast. Three versions were run.

* Version 1 resized only the taps off the early branches, and routed the
  resized taps' nets again from a new global route. Round 1's trim took the
  spread to 0.026 ns on the old wires, but the new route of the west taps'
  net moved ``u_partition0/clk`` 0.022 ns earlier, so the pins came 0.046 ns
  apart. In round 2 no set gained 0.01 ns, and nothing changed.
* Version 2 also let the trunk stages off the latest pin's path change
  size. Round 2 then chose a smaller west branch stage with full-size taps,
  0.030 ns on the old wires, and the new global routes of the west branch's
  two nets put the pins 0.077 ns apart.
* Version 3, the one kept, is version 2 with the trimmed nets held on their
  old guides. Only their detailed route is redone. The nets into the
  partition pins are short and are routed again in full.

Round 1's trim report of version 3 reads as follows. Arrivals are at slow,
and the fourth column is the top's boundary registers' mean less the
reference.

::

    step                             pin min   pin max    spread  top regs  outside setup WNS
    extracted                          1.326     1.395     0.069    -0.091        0    -1.129
    early branches resized             1.369     1.395     0.026    -0.112       19    -1.129
    balance stage resized              1.360     1.386     0.026    -0.036        0    -1.053

The taps of ``u_partition0`` and ``u_partition1`` went to ``sg13g2_buf_4``,
and ``clkbuf_balance_10288``, the first stage on the register side of the
``clk`` port buffer, to ``sg13g2_buf_2``. The smaller balance stage also
unloads the port buffer, so the pins came 0.009 ns earlier. The round routed
708 nets again, three of them on kept guides, with no router violation and
no antenna net, and ended at +0.400 ns of setup on its estimates. Its
extraction gave what the timer had predicted on the old wires.

The table below gives the clock report's figures before and after round 1.

=====================================  ===============  ===============  ===============
Figure                                 Routed (run 22)  Version 1        Version 3
=====================================  ===============  ===============  ===============
Pin spread, slow (ns)                  0.069            0.046            0.026
Pin spread, fast (ns)                  0.050            0.039            0.027
Pin insertion, slow mean (ns)          1.355            1.364            1.373
Top registers from reference, slow     -0.086           -0.020           -0.036
Top registers from reference, fast     -0.055           -0.030           -0.041
Sinks outside the window, slow / fast  0 / 0            0 / 0            0 / 0
Slew at the trimmed pins, slow (ns)    0.036            0.068, 0.073     0.068, 0.072
=====================================  ===============  ===============  ===============

The round pick was run on copies of version 1's round 2 in place of rounds
3 and 4, and once with round 3's report edited to 0.080 ns, which it passed
over.

3. Not run
==========

Version 3 ran round 1 only. Its spread is under the 0.03 ns at which a
round trims, so later rounds leave the trunk as it is. Flat timing,
sign-off and the later rounds were not run on the trial databases. The
trimmed pins see about twice the slew of the others, and the partition
view's insertion delay, which does not follow the input slew, leaves that
out. Flat timing counts it. The step is judged by the next clean build.
