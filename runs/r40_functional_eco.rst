.. ===========================================================================
.. r40_functional_eco.rst : runs 38 to 40, the CLIP flags as a functional ECO
.. ===========================================================================

=====================================================
Runs 38 to 40: the CLIP flags as a functional ECO
=====================================================

1. Method
=========

Release 1.4 adds the CLIP register (specification, section 3.10) to release
1.3's routed partition. The new RTL, benches and model are a patch
(``eco/clip_flags.patch``) that make applies to a copy of the sources in
``build/eco/src``. The flow's synthesis script makes the new netlist, and
``flow/eco_patch.py`` compares it with the released final netlist. Both are
simulated on the same 262,144 random words from registers, ports and macro
outputs, with every input bus of up to 12 bits counting through its values
in half of the words, so that address decodes are seen. A net of the new
netlist whose word equals a released net is taken from the released
netlist. The patch then holds only the gates without an equal:

- the four flags, new scan flops, and their set and clear logic (45 gates
  with the read-back join below, 41 of them copied from the new netlist);
- the four read-back registers ``register_rdata[3:0]``, whose new next
  state is the old one with the CLIP term added. Each keeps its released
  cone, and the AND of the new netlist's read decode and its flag joins the
  old data net in an OR gate ahead of the register.

The patched netlist is simulated again, and every register must then have
the new netlist's next state (0 mismatches). The sign-off's equivalence
check proves it.

``flow/eco_functional.tcl`` makes the patch on the released database with
every released cell locked, places the new cells in free sites (fill is
taken out only within 12 um of them), hangs the flags on the clock, stitches
them into the nearest chain, repairs setup, hold in both modes and the
design rules on the patch's own cells and nets, and routes only the nets
whose pins changed. ``flow/eco_routed.tcl`` then repairs the change's
endpoints once more on the route's own extraction, in a session of its own.

2. Runs
=======

The trials ran on a copy of run 36's build (``release_record.py compare``:
187 of 187 items the same).

=========================  ==========================================  ===========  ===========  ==========
Run                        Patch                                       Placed       Extracted    Cells
                                                                       (estimate)   setup WNS    added
=========================  ==========================================  ===========  ===========  ==========
trial, before run 38       whole read-back cones copied (72 gates,     -1.475 ns    -2.816 ns    81 (52
                           52 swept), cells at the mean of their                                  removed)
                           neighbours
38                         old read-back cones joined with the CLIP     0.207 ns    -0.186 ns    51
                           term; timing-weighted placement
39                         as 38, flags' leaf aimed 0.08 ns late,       0.227 ns     0.000 ns    56
                           setup repair margins 0.5 and 0.4 ns
40                         as 39 with the repair on the route's         0.227 ns    +0.037 ns    59
                           extraction (flow/eco_routed.tcl)
=========================  ==========================================  ===========  ===========  ==========

The whole-cone trial left nets of 300 to 550 um in the read-back cone, and
its a221oi gates (no larger size in the kit) drove 0.07 pF at 1.48 ns of
slew. Joining the old cones removed those paths: the read-back registers'
worst endpoint went from -2.8 ns to +0.09 ns. Run 38's clear paths of the
flags were read 0.39 ns better by the placement estimate than by the
extraction: the path from ``cfg_addr`` (input delay 3.0 ns) runs through
release 1.3's own decode, a ``nand3_1`` at 0.52 ns that the ECO may not
resize. Run 39 put the flags on a new leaf buffer whose size and parent put
them 0.00 to +0.08 ns late on estimates, inside the partition's +-0.15 ns
window, and run 40 repaired on the extraction.

The repair on the extraction first ran in the ECO session and stopped with
``EST-0104`` (inconsistent parasitics state, after the session's placement
estimates). An extraction made in its own session and read back left wires
that the router refused (``DRT-1010``, non-orthogonal wires at the SRAM and
port pins). The flow's own extraction step (``flow/extract.tcl``), run by
make between the two ECO scripts, serves.

Run 40's endpoints of the change, on the extraction before its last repair
(``reports/eco_functional_endpoints_routed.txt``)::

  u_config.clip[0]$_DFF_PN0_                      0.075
  u_config.clip[1]$_DFF_PN0_                      0.000
  u_config.clip[2]$_DFF_PN0_                      0.111
  u_config.clip[3]$_DFF_PN0_                      0.016
  u_config.register_rdata[0]$_DFF_PN0_            0.087
  u_config.register_rdata[1]$_DFF_PN0_            0.121
  u_config.register_rdata[2]$_DFF_PN0_            0.131
  u_config.register_rdata[3]$_DFF_PN0_            0.311

3. Clock and scan
=================

No ungated leaf with room within 200 um of the flags kept the flags and its
own sinks 0.03 ns inside the window on estimates, so the flags hang on one
new leaf, ``eco_clkbuf_leaf_0`` (``sg13g2_buf_4``), on the net
``clknet_5_0__leaf_clk_regs`` beside five released leaves, and listed in the
frozen check's exceptions. The flags are stitched into chain 0 between
``u_config.table_b_addr[2]`` and ``u_config.table_select``, which now holds
1,156 flops.

4. Not done
===========

The ECO copies the new netlist's cells at their synthesized sizes, and the
repair sizes only them. Released cells on the change's paths (the address
decode above) are never resized, so the flags' clear paths keep the least
slack of the partition.
