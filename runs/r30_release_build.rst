Runs 25 and 26: release 1.1 builds
==================================

Run 25
------

``make signoff THREADS=8`` from a fresh clone of commit cd6d960 (set-up
revision 2) with an empty build folder, started 11:31 on 22 December.

The partition built to GDS and views in 35 minutes and passes sign-off::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==========  ==========
Partition                     run 24      run 25
============================  ==========  ==========
setup WNS, slow (sign-off)    +0.182 ns   +0.171 ns
hold WNS, fast (sign-off)     +0.083 ns   +0.085 ns
placed cells                  --          27,007
weak-driver nets, placement   --          1,350
weak-driver nets, global rt.  --          45
bus repeaters                 --          172
routed, extracted, before ECO -0.285 ns   -0.318 ns
final, extracted              +0.022 ns   +0.090 ns
correlation: paths outside    1 of 200    2 of 200
correlation: range            0.918-1.026 0.9432-1.0381
============================  ==========  ==========

The two paths outside 5% are configuration read-back paths
(``u_config.register_rdata[0]`` at 0.9436, ``cfg_rdata[30]`` at 0.9432).
The weak-driver pass did not bring them in; bus spacing was not tried on
this build.

Stage margins against the routed database before the ECO rounds
(``scripts/correlate_setup.tcl``)::

  stage               WNS   margin   WNS - margin   routed    final  verdict
  floorplan         0.892    1.200         -0.308   -0.318    0.090  OPTIMISTIC by 0.010 ns
  place             0.263    0.650         -0.387   -0.318    0.090  not optimistic
  cts               0.196    0.550         -0.354   -0.318    0.090  not optimistic
  global_route     -0.229    0.100         -0.329   -0.318    0.090  not optimistic
  detail_route     -0.229    0.100         -0.329   -0.318    0.090  not optimistic

The top stopped at global route::

  [ERROR EST-0104] inconsistent parasitics state
  Error: grt.tcl, 226 EST-0104

Cause, from six short sessions on run 25's top tree database (each loads
``6_cts.odb``, runs the global route stage up to the weak-driver pass and
then one variant):

=====================================================  =============
variant                                                result
=====================================================  =============
as in the flow (resize and buffer in net order)        EST-0104 at the first insert_buffer
parasitics from placement for the pass                 EST-0104
pass outside the incremental route                     EST-0104
pass, then a full global route                         EST-0104
resize by odb swapMaster in place of replace_cell      EST-0104
repair_design with no weak-driver pass                 passes
buffers first, then resizes                            passes (37 nets: 7 buffered, 30 resized), and repair_design after it
resizes first, estimate again, then buffers            EST-0104
=====================================================  =============

An insert_buffer after a resize in the same session stops at the top; the
partition, whose resizes and buffers came in the same order, was not
stopped by it. Commit 0eb53d5 makes the pass buffer first and resize after.

Run 26
------

``make signoff THREADS=8`` from a fresh clone of commit 0eb53d5 with an
empty build folder, started 17:07. The partition passes sign-off::

  SIGNOFF PASS element_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.202 ns at slow and hold +0.081 ns at fast, 27,011 placed
cells. The top got through global route (41 weak-driver nets: 28 resized,
13 buffered; 1,023 macro-output buffers and 1,593 weak-driver nets at
placement) and detailed route (0 router violations, 1 antenna net). Its
stage figures, read from the flow's reports (the top's margins are judged
by ``scripts/correlate_setup.tcl`` only at the end of ``make signoff``):

================  ==========  ========  ============  ==========================
Top stage         WNS (ns)    margin    WNS - margin  against routed -0.445 ns
================  ==========  ========  ============  ==========================
place             +0.216      0.65      -0.434        0.011 ns optimistic
cts               +0.053      0.55      -0.497        not optimistic
global_route      -0.423      0.1       -0.523        not optimistic
================  ==========  ========  ============  ==========================

The routed figure is the flow's first ECO round's extraction of the routed
database at the slow corner (``eco_1.txt``: routed, extracted (func)
-0.445 ns; run 24: -0.855 ns), and its first round's repair estimate reads
+0.401 ns. When this record was written (18:35) the top's ECO rounds were
running; the top's sign-off, flat timing, the partition's path correlation
and both levels' margin tables of this build had not been made, and the
figures above are not sign-off's.

Not run
-------

``make handoff``, ``signoff run --release`` and the filled GDS under the
density rules were not run on run 25, since its top did not build.
