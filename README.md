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

![Placed top level](runs/layout_mistassini_dbf.png)

## State

The design is **not signed off**. This milestone takes the full-size RTL
through placement at both levels. The figures below come from commit 10d56c4
(run 8 of `runs/runs.rst`) and from `signoff run --only
lock,design,bench,coverage,mutants` on the same RTL. Placed timing uses ideal
clocks and placement parasitics, so it is an estimate, not a sign-off figure.
Every open item stands in `signoff/pending`.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload` | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload` | met |
| Bit-exact against the reference model | 9 runs pass | `signoff --only bench`, both levels | met |
| Line and branch coverage 90% | passes at the top | `signoff --only coverage` | met |
| Mutants: 26 of 30 and 14 of 20 | partition 27 of 30 and 19 of 20, top 26 of 30 and 17 of 20 | `signoff --only mutants` | met |
| Cells: 18,000 per partition, 13,000 at the top | 19,940 and 5,718 logic cells (Farrow degree 1) | `make synth`, run 1 record | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty | placed WNS +0.054 ns partition (TNS 0), -0.318 ns top (TNS -0.75 ns) | run 8 | open: no clock tree or routing yet |
| Hold at fast, 50 ps uncertainty | -0.158 ns partition, -0.217 ns top, before repair | run 8 | open: no hold repair yet |
| Ring 20 MHz and scan shift 25 MHz | constrained; not timed on a built tree | SDC, `signoff --early` | open |
| Port budgets (beam 2.6 ns, observation 3.0 ns, elements 2.6 ns, ring 20 ns) | in the SDC from the mean clock arrival | `signoff --early`, both levels | open until sign-off timing |
| Outline about 3:2, long edge south | 2840.96 x 1915 um (1.48:1) | floorplan | met |
| Partitions at 52% utilization | 52.1% at floorplan | target check | met |
| Channels at most 30 um | 29.76 um | target check | met |
| Pin sides and order | south and west fields in the neighbor's order | target check, top | met |
| Routing layers (partition Metal5, top TopMetal1) | pins within them; nothing routed yet | target check | open |
| Static IR drop 2% per rail | not analysed | | open |
| Technology set-up: RC within 5%, margins not optimistic | first values; no routed partition | | open |
| Design review R6 (SRAM supplies) | check_power_grid clean; at least 2 vias on every bar | run 3 record | met at floorplan |
| Design review R7 (rotated SRAM pins) | 0 router violations, 0 DRC markers | run 3 record | met |
| Top strip routing capacity | 4,686 global-route overflows with the set-up's Metal3 adjustment, 6 at 0.3 (degree-2 netlist) | run 2 record | open |
| Design review R8 (SRAM input hold) | reported per pin at slow and fast; slow is worse everywhere | run 8 `place_sram_hold.txt` | open: no hold repair yet |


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
`read_slang`, OpenROAD and OpenSTA, Verilator, KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and `signoff`, the project's sign-off command. Only a
`SIGNOFF PASS` from `signoff run` counts as signed off.

## Use

| Command | What it does |
| --- | --- |
| `bash .ci/run` | The test command (about 17 minutes on this machine): model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with its checks, the target check and its planted-fault test, and `signoff run --early` at both levels |
| `make` | Builds the set-up, the partition to its views, then the top through placement |
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `views`) of one level |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

`build/` holds every result and is not committed.
