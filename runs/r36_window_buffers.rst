.. ===========================================================================
.. r36_window_buffers.rst : configuration bus buffers north of the pin window
.. ===========================================================================

===================================================
Run 33: configuration bus buffers at the pin window
===================================================

Run 33 is a trial from run 30's tree at commit 6ec08e8 (the release 1.1
build of the element partition), rebuilt from global route with the change
below. The floorplan, power grid, placed and clock tree databases that the
make rebuilt came out byte for byte equal to run 30's.

1. Cause
========

The set-up is accepted when the layer RC puts every one of the 200 worst
setup paths of the routed partition within 5% of the OpenRCX extraction.
Run 30's final database has 2 of 200 outside (``cfg_rdata[30]`` at 0.9440,
``u_config.register_rdata[0]`` at 0.9495). Both are configuration bus
paths, whose long nets run as bundles on adjacent tracks between the pin
window on the south edge and the configuration registers, where the
extraction finds more coupling than the layer RC holds.

Run 28 gave every configuration bus net over 100 um twice the minimum
spacing. The global router gave the rule up on 46 nets (GRT-0273), 18 of
them ``u_config.cfg_rdata[12..31]``, which run from the read mux down to
the output buffers in the window, and the first global route took 24
minutes.

The configuration pins lie between x 231.7 and 305.6 um. Run 30's global
route guides were counted across horizontal cuts over x 220 to 320 um
(416 tracks on Metal2 and Metal4 together):

=============  ==============  ==============  ==========
y (um)         Metal2 guides   Metal4 guides   total
=============  ==============  ==============  ==========
2              151             113             264
10 to 14       190             134             324
18             166             140             306
38 to 42       123             133             256
46 to 50       92              115             207
54             82              110             192
58 to 198      55 to 103       110 to 123      165 to 222
=============  ==============  ==============  ==========

The demand falls to the level of the rest of the block from about y 54 um,
where the port and output buffers of run 30 stop (their rows reach y 70
um). The buffers therefore go 60 um north of the pins.

2. Change
=========

Global route (``flow/grt.tcl``) takes two new level settings,
``window_buffer_ports`` and ``window_buffer_distance``, which are set in
``flow/element_partition.tcl`` to ``cfg_*`` and 60 um. The top is not
changed. Before the first global route, and for each matching port:

* the long net (pin box over ``spaced_bus_length``, 100 um) is found by
  following buffers and delay cells from the port,
* a ``sg13g2_buf_4`` is inserted on it at the pin's x, 60 um north of the
  pin, so that for an input it drives the long net and for an output the
  long net ends at it (the port diode and any other loads of an output's
  long net are put back on their net),
* a long net over ``repeated_bus_length`` (150 um) gets its bus repeater
  halfway at once, and every part over 100 um takes the spacing rule.

The later bus repeater pass leaves nets with the rule alone. The cells are
legalized after the insertions (the legalizer is run first, since
``insert_buffer`` faults without it).

70 of the 78 configuration ports got a buffer. The other 8
(``cfg_wdata[12..15]`` and ``cfg_wdata[28..31]``) end at capture registers
within 100 um of their pins. 65 long nets got their repeater before the
route, and 101 nets took the rule (24,266 um of pin box in total). The
other bus repeaters fell from 172 to 108.

The first version added the repeaters after the first route, as the flow
does for the other bus nets. Its first route was clean, but the
incremental route after the repeaters gave up the rule on two nets and
stopped, with or without the rule copied onto the repeater's new half::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net13545
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: window_net_3513374
  [ERROR GRT-0183] Net net13546: heap underflow during 3D maze routing.

3. Results
==========

Run 30's figures are read from its logs and reports (its routed
correlation from runs/r34), run 33's from this build. The route figures are those of ``make route`` and of
``scripts/correlate_setup.tcl`` run on ``7_route.odb``.

================================  =========================  =========================
Partition                         run 30 (release 1.1)       run 33
================================  =========================  =========================
first global route (GRT-0303)     19 s                       8 s
grt stage run time                281 s                      249 s
rules given up (GRT-0273)         no rule                    0 of 101
overflow, first route / reroute   0 / 0                      0 / 0
cells after grt                   26,988                     27,078
DRT violations, first route       5835 1342 1087 48 16 6     6509 1771 1582 76 16 14
                                  6 0                        14 0
DRT violations, after antennas    174 20 11 0                187 15 11 0
route stage run time              624 s                      1,289 s
routed WNS, layer RC (func)       -0.232 ns                  -0.226 ns
routed WNS, extracted             -0.269 ns                  -0.120 ns
paths outside 5%, routed          2 of 200                   1 of 200
ratio range, routed               0.9417 to 1.0391           0.9479 to 1.0395
paths outside 5%, final           2 of 200                   1 of 200
ratio range, final                0.9440 to 1.0401           0.9472 to 1.0395
final WNS, extracted              +0.083 ns                  +0.037 ns
================================  =========================  =========================

At route the one path outside is ``cfg_rdata[17]``::

  path    slack extracted  layer RC   ratio  endpoint
   196    0.783     4.074     3.862  0.9479  cfg_rdata[17] *

and ``u_config.register_rdata[0]``, the worst slack, is at 0.9650. The 45
configuration paths among the 200 average 0.9706 (0.9713 over the 38 of run
30's final database), so the layer RC still reads these paths short by
about 3%. The read-back nets behind ``cfg_rdata[17]`` carry 53% to 60% of
their extracted capacitance as coupling (``net13426``, repeater input, 0.0236
pF with 0.0141 pF coupling).

The final database was made by ``make final`` (four ECO rounds, round 3
picked, two electrical rounds) and judged by ``scripts/correlate_setup.tcl``
with its default inputs. One path is outside, the same one::

  setup WNS        0.037 ns extracted, -0.160 ns from layer RC, -0.120 ns routed before the ECO rounds
   193    0.782     4.077     3.862  0.9472  cfg_rdata[17] *
  outside 5%      1

Run 30's two paths come in (``cfg_rdata[30]`` at 0.9713,
``u_config.register_rdata[0]`` at 0.9634), and the 43 configuration paths
among the 200 average 0.9751. The net that ``cfg_rdata[17]`` reads back
on was 185.7 um long, and its repeater split it into two halves (89.3
and 94.8 um in the final database), so that neither half took the rule. The rule is given by the
length of each half, and a bus net of 100 to 200 um is left at minimum
spacing by this version. Giving both halves the rule whenever the whole
net is over 100 um was not tried. All 101 rules are still on their nets
in ``8_final.odb``.

The ECO rounds took longer than run 30's (480, 384 and 372 s for the
first three rounds), as did the detailed route, and the final WNS is
0.046 ns lower than run 30's. Other builds were running on the machine at
the same time, so the run times are not a clean comparison.

4. Not run
==========

The per-net estimate
against extraction on the bus nets, sign-off, the views and the top were
not run on this build.

The change was not taken into the release 1.2 build (run 32), which had
been started before this trial ended. Its final partition has no path
outside 5% without it (runs/r35), so the change stays a trial on the
branch commit c131769, which was not merged.
