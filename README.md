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

![Routed block, run 18](runs/layout_mistassini_dbf.png)

## State

Both levels give `SIGNOFF PASS` from the `signoff` command, and the block
misses one target of the project's own: the technology set-up's path
correlation (below). The partition `element_partition` passes from run 16,
which `make signoff` built from a clean checkout (runs/r09): `SIGNOFF PASS
element_partition: 27 passed`, setup +0.129 ns, hold +0.075 ns. The top
`mistassini_dbf` passes from run 18 (runs/r10): `SIGNOFF PASS
mistassini_dbf: 29 passed`, setup +0.348 ns, hold +0.059 ns, no slew, load
or fanout pin over its limit. Run 18 continued run 16's build at commit
2ea519b with the two electrical rounds that now follow the ECO, and its
sign-off ran at commit 52c5d31; at commit ca414c5 both rounds wrote the same
databases byte for byte. Its stages before those rounds have the same
inputs as run 16's, whose fourth ECO rounds were run by the recipe's
commands; a full `make signoff` from a clean checkout of the final commit was not
run. The partition alone, rebuilt from a clean checkout of 52c5d31, came out
identical to run 16's byte for byte but for the time stamps in its GDS and
SPEF. RTL and the technology set-up are frozen (RTL at 898affe with three
later update-engine changes, each with its report line in plan 12.4;
set-up at 87bb1f0, plan section 11). Flat timing across both levels passes
(+0.011 ns setup at slow, +0.022 ns hold at fast), and so do the scan,
reset, IR and target scripts at both levels. The clock report, which now
holds each level to the skew and insertion targets of plan 9.1, fails on
both final databases. The open items stand in `signoff/pending`, and each
figure names its run in `runs/runs.rst`. Run
18's top passed sign-off's antenna check against an abstract without
antenna data; read against the partition's abstract with that data, it
fails on four nets at partition inputs (runs/r14).

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload`, frozen RTL | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload`, frozen RTL | met |
| Bit-exact against the reference model | 11 runs pass at both levels | `signoff --only bench`, frozen RTL | met |
| Line and branch coverage 90% | partition 100% and 99.0% (run 16), top 99.5% and 98.0% (run 18) | sign-off `coverage` | met |
| Mutants 85% | partition 28 of 30 (control 19 of 20), top 28 of 30 (20 of 20), RTL at commit 0b38937 (runs/r15) | sign-off `mutants` | met |
| Cells: 18,000 per partition, 13,000 at the top | 19,808 and 6,480 logic cells, 85,712 in all | `make synth`, frozen RTL with the update engine changes | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty, partition | +0.129 ns (sign-off, run 16); +0.011 ns with the kit's Liberty (flow, run 16) | sign-off `slack` | met |
| 135 MHz at slow, top | +0.348 ns through the partition view (sign-off, run 18) | sign-off `slack` | met |
| Hold at slow and fast, 50 ps uncertainty, both modes | partition +0.075 ns (run 16), top +0.059 ns (run 18), sign-off | sign-off `slack` | met |
| Ring 20 MHz and scan shift 25 MHz | met at both levels (sign-off, runs 16 and 18) | sign-off `slack` | met |
| Port budgets and skew at port registers | pass at both levels (runs 16 and 18) | sign-off `constrained`, `clocks` | met |
| Slew, capacitance, fanout | 0 pins over at both levels (partition run 16, top run 18; the top's run 16 had 4 slew and 3 load pins over) | sign-off `electrical` | met |
| DRC and LVS with the kit's decks | 0 DRC markers and LVS clean at both levels (partition run 16, top run 18; the top without the kit's extra rules, as at a release) | sign-off `drc`, `lvs` | met |
| Routing, antennas | 0 router violations and 0 antenna nets at both levels (runs 16 and 18), judged without antenna data in the partition's abstract; with the data, run 18's top shows 4 nets over the limit at partition inputs, which the partition's input diodes clear in a trial (runs/r14) | sign-off `routing`, `antenna` | open until the next build |
| Outline about 3:2, long edge south | 2840.96 x 1915 um (1.48:1), die 5.440 mm2 | floorplan | met |
| Partitions at 52% utilization | 51.7% at floorplan (52% gives 680.64 x 1507.44 um, plan 12.2) | target check (partition 0 of 406 missed in run 16, top 0 of 596 in run 18) | met |
| Channels at most 30 um | 29.76 um | target check | met |
| Pin sides and order | south and west fields in the neighbor's order | target check | met |
| Routing layers (partition Metal5, top TopMetal1) | within them at both levels (runs 16 and 18) | sign-off `routing` | met |
| Static IR drop 2% per rail (1.2% partition, 0.8% top) | partition 0.036% (run 16), top 0.074% (run 18), sign-off at the workload activity; own script at activity 0.2: partition 0.149% (run 16), top 0.122% (run 18) | sign-off `ir`, `scripts/ir_drop.tcl` | met |
| Scan shift through every chain, four-state reset | all 11 chains and the reset simulation pass at both levels (partition run 16, top run 18) | `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh` | met |
| Flat timing across the hierarchy | setup +0.011 ns at slow (inside the partition; worst boundary path +0.335 ns), hold +0.022 ns at fast (run 18) | `scripts/flat_timing.tcl` | met |
| Clock skew and insertion (plan 9.1) | runs 16 and 18 miss: top partition pins 0.548 ns apart, top registers +0.565 ns from the partitions' mean register arrival, partition insertion 1.853 ns; the new trees meet every target at the clock-tree stage (runs/r13), not yet routed | `scripts/clock_report.tcl` | open |
| Technology set-up: RC within 5% on 200 paths, margins not optimistic | 20 of 200 paths outside 5% (all on the configuration bus), no margin optimistic; three attempts missed; set-up frozen at commit 87bb1f0 | `scripts/correlate_setup.tcl`, run 16, plan 11.2 | open: path bar |
| Design review R1 to R16 | each with its test or run in `doc/design_review.rst` | bench, runs | R1 to R5 and R9 to R16 met in the bench; R6 to R8 met at both levels (run 14: grid checks, rotated SRAM route and DRC, SRAM hold at slow and fast) |

The sign-off figures are in `runs/signoff.csv`, and the records in runs/
r09 (run 16) and r10 (runs 17 and 18). Run 16's partition misses 0 of 406
targets with the floorplan's keep-out blockage past the SRAMs' ends. Sign-off
times the standard cells with the flow platform's copy of the Liberty
(revision 0.1.3), while the technology set-up and the flat timing script use
the kit's (revision 0.1.4), which reads up to 0.21 ns slower on the
partition's worst paths (runs/r09, section 5). Both abstracts now carry pin
antenna data, and antennas are judged by sign-off's own check alone. Read
against run 16's abstract with that data, run 18's routed top fails it on
four broadcast nets (ratios 265.6 to 401.8 against 200 on Metal3). Every
partition input but `clk` now gets a diode beside its pin, which clears
them in a trial on run 19's floorplan (runs/r14).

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
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views`) of one level; `eco` repairs the routed database on its own extraction in four rounds, then two electrical rounds |
| `make handoff` | Copies GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode of both levels into `build/handoff`, with the on-chip variation in the Liberty models and an early copy of each for min analysis |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

The project's own scripts, each with a `*_bad.sh` that must see it fail on a
planted fault, are `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh`,
`scripts/flat_timing.tcl`, `scripts/ir_drop.tcl` (feed points from
`scripts/ir_sources.tcl`), `scripts/correlate_setup.tcl`,
`scripts/clock_report.tcl`, `scripts/check_targets.tcl` and
`scripts/model_check.tcl` (a level's timing model against its flat timing).

`build/` holds every result and is not committed.
