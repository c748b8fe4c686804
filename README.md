# Mistassini-DBF

Mistassini-DBF is a 16-element, two-beam digital transmit beamformer with
per-element predistortion for IHP SG13G2 at 135 MHz. Two beams of complex
12-bit samples enter at 16.875 MS/s. A Lagrange front end at the top level
broadcasts each beam's Farrow coefficients to four identical hardened
partitions (`element_partition`, placed as `u_partition0` to `u_partition3`).
Each partition evaluates the Farrow polynomial at each element's delay
fraction, applies a complex weight, sums the two beams and feeds a two-tap
gain-table predistorter with two 256x32 two-port SRAMs. The top level
(`mistassini_dbf`) holds the observation capture in three single-port SRAMs,
the update engine that corrects the gain tables while traffic runs, and the
block's node of the chip's register ring.

![Routed partition, run 11](runs/layout_element_partition.png)

## State

The design is **not signed off**. The RTL is frozen (commit 898affe). The
partition has been taken to GDS and through a full `signoff run` once, on
the RTL before the freeze (run 11). The frozen RTL has reached placement at
the partition (run 13) and global route at the top (run 12). The figures
below name their run in `runs/runs.rst`; this README was written at commit
5f5cef8 and the flow scripts of that commit. Every open item stands in
`signoff/pending`.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload`, frozen RTL | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload`, frozen RTL | met |
| Bit-exact against the reference model | 11 runs pass at both levels | `signoff --only bench`, frozen RTL | met |
| Line and branch coverage 90% | partition 100% and 99.0%, top 99.5% and 98.0% | `signoff --only coverage`, frozen RTL | met |
| Mutants 85% | partition 28 of 30 (control 19 of 20), top 27 of 30 (19 of 20) | `signoff --only mutants`, frozen RTL | met |
| Cells: 18,000 per partition, 13,000 at the top | 19,808 and 5,758 logic cells, 84,990 in all | `make synth`, frozen RTL | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty, partition | +0.069 ns extracted (sign-off, run 11, RTL before the freeze); frozen RTL +0.107 ns placed (run 13) | sign-off `slack` | open: frozen RTL not routed |
| 135 MHz at slow, top | -0.942 ns at global route on the set-up's layer RC (run 11), which reads about 0.7 ns worse than extraction | run 11 | open: top not detailed-routed |
| Hold at fast, 50 ps uncertainty, both modes | partition +0.057 ns (sign-off, run 11); top +0.049 ns at global route (run 11) | sign-off `slack`, run 11 | open at the top |
| Ring 20 MHz and scan shift 25 MHz | partition shift setup +16.05 ns, hold +0.057 ns (sign-off, run 11) | sign-off `slack` | open at the top |
| Port budgets and skew at port registers | partition port skew 0.137 ns, budgets pass (run 11) | sign-off `constrained`, `clocks` | open at the top |
| Slew, capacitance, fanout | partition: scan_en slew 80.9 ns (fixed in the flow, run 13), SRAM read-data load 78.9 fF against 64, a gated clock root of fanout 16 (run 11) | sign-off `electrical` | open |
| DRC and LVS with the kit's decks | partition 0 DRC markers, LVS clean (run 11) | sign-off `drc`, `lvs` | open at the top |
| Routing, antennas | partition 0 router violations, 0 antenna nets (run 11); top strip 0 overflows with Metal3 at 0.2 (run 12) | sign-off `routing`, `antenna` | open at the top |
| Outline about 3:2, long edge south | 2840.96 x 1915 um (1.48:1), die 5.440 mm2 | floorplan | met |
| Partitions at 52% utilization | 51.7% at floorplan (52% gives 680.64 x 1507.44 um, plan 12.2) | target check, run 13 | met |
| Channels at most 30 um | 29.76 um | target check | met |
| Pin sides and order | south and west fields in the neighbor's order | target check | met |
| Routing layers (partition Metal5, top TopMetal1) | partition routed on Metal2 to Metal5 (run 11) | sign-off `routing` | met at the partition |
| Static IR drop 2% per rail (1.2% partition, 0.8% top) | partition 0.19% (own script, activity 0.2) and 0.033% (sign-off, workload activity), run 11; top 0.10% on its placed database | `scripts/ir_drop.tcl`, sign-off `ir` | open at the top |
| Scan shift through every chain, four-state reset | pass on run 11's final partition netlist | `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh` | open at the top |
| Flat timing across the hierarchy | interim: setup -0.181 ns, hold -0.027 ns on routed partitions and a top with its tree (no routed top) | `scripts/flat_timing.tcl` | open |
| Technology set-up: RC within 5% on 200 paths, margins not optimistic | 108 of 200 paths outside 5% with the first RC, 7 with the fitted values; no margin optimistic | `scripts/correlate_setup.tcl`, run 11, plan 11.1 | open: set-up not frozen |
| Design review R1 to R16 | each with its test or run in `doc/design_review.rst` | bench, runs | R1 to R5 and R9 to R16 met in the bench; R6 to R8 met at the partition |

The sign-off command's run on run 11 ended `SIGNOFF FAIL` only because the
pending list of that time still held rows for checks that then passed. Its
three real misses were `parasitics` (a tie net that carried 3,666 antenna
diodes), `electrical` and `record` (r05 record). The top has had no
sign-off run.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Specification: arithmetic, latency, memories, floorplan and clocking |
| `doc/interface.rst` | Ports, register ring frame, register map, configuration and tap buses |
| `doc/integration.rst` | Pin order, clocks and resets, power sources, scan |
| `doc/design_review.rst` | Review findings and the tests or runs that cover them |
| `runs/runs.rst` | Table of flow runs and the records of runs that decided something |

## Tools

The flow needs the installed tools of the `chip` machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog 13, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and `signoff`, the project's sign-off command. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command (about 20 minutes on this machine): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its checks, the target check and its planted-fault test, and `signoff run --early` at both levels |
| `make` | Builds the set-up, the partition to its final database and views, then the top to its final database |
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `final`, `views`) of one level |
| `make handoff` | Copies GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode of both levels into `build/handoff` |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

The project's own scripts, each with a `*_bad.sh` that must see it fail on a
planted fault, are `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh`,
`scripts/flat_timing.tcl`, `scripts/ir_drop.tcl` (feed points from
`scripts/ir_sources.tcl`), `scripts/correlate_setup.tcl`,
`scripts/clock_report.tcl` and `scripts/check_targets.tcl`.

`build/` holds every result and is not committed.
