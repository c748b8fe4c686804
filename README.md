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

![Routed block without fill, run 24: four partitions (green) over the top's strip, capture SRAMs (orange), standard cells (blue)](runs/layout_mistassini_dbf.png)

## State

Run 24 built commit 5139c8c by `make signoff THREADS=8` from a fresh clone
with an empty build folder, in one pass (runs/r25). Both levels pass the
`signoff` command, `SIGNOFF PASS element_partition: 29 passed` and `SIGNOFF
PASS mistassini_dbf: 30 passed`, and flat timing with the kit's Liberty and
every own script pass but one. The block is not signed off, because the
technology set-up's path correlation leaves 1 of the 200 worst paths outside
5% (`cfg_rdata[20]` at 0.918, runs/r20 section 5). That row stands in
`signoff/pending` after three attempts on its cause and three fits before
them, with the set-up's second result as it reads before the ECO rounds and
the hand-off fill's density, which sign-off does not judge. The partition
clock pins, 0.070 ns apart in run 22, now meet the 0.05 ns limit (0.027 ns
at slow, 0.036 ns at fast) by a trim in the ECO rounds (runs/r23). On the
same build, `signoff run --release` passes at each level (`SIGNOFF PASS
element_partition: 30 passed`, `SIGNOFF PASS mistassini_dbf: 31 passed`),
since the open item is an own script, which it does not judge, and `make
handoff` wrote the hand-off views with the top's GDS filled (runs/r25
section 5).

Since run 24 the technology set-up has a second revision (commit cd6d960,
doc/technology.rst section 1): every kit SRAM with all its views, a
longest wire for each driver with the weak drivers of longer nets resized
or buffered at placement and after global route, SRAM and partition outputs
buffered at placement, and stage margins from the measured losses. Its
first clean build, run 25 (runs/r30), passes sign-off at the partition
(`SIGNOFF PASS element_partition: 29 passed`, setup +0.171 ns at slow, hold
+0.085 ns at fast), leaves 2 of 200 paths outside 5% in the correlation
(0.9432 to 1.0381, two configuration read-back paths) and one stage margin
0.010 ns optimistic against the routed database before the ECO rounds
(the floorplan's). Its top stopped at global route on EST-0104, fixed in
commit 0eb53d5. Run 26, from a clean clone of that commit, passes sign-off
at the partition (setup +0.202 ns, hold +0.081 ns) and routed the top (the
routed database before the ECO rounds at -0.445 ns by the flow's
extraction, against run 24's -0.855 ns); its top's ECO rounds, sign-off and
the correlation had not ended when this was written, so release 1.1 is not
made and v1.0 stands. The table below still gives run 24.

Release v1.0 is commit 3debb81 (run 22, runs/r21). RTL is frozen (commit
898affe with three later update-engine changes, plan 12.4), and so is the
technology set-up (commit 87bb1f0, plan section 11). Every figure below
comes from run 24 at commit 5139c8c unless the row names another run.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload`, sign-off run 24 | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload`, sign-off run 24 | met |
| Bit-exact against the reference model | every bench run passes at both levels, RTL and netlists | sign-off `bench`, `gatesim` | met |
| Line and branch coverage 90% | partition 100% and 99.0%, top 99.5% and 98.0% | sign-off `coverage` | met |
| Mutants 85% | partition 28 of 30 (control 20 of 20 with the partition bench, 19 of 20 by the top's bench alone), top 28 of 30 (20 of 20); survivors named in plan 13 | sign-off `mutants` | met |
| Cells: 18,000 per partition, 13,000 at the top | 21,303 and 6,915 synthesized cells | sign-off `size` | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty | partition +0.182 ns, top +0.415 ns (through the partition view) | sign-off `slack` | met |
| Hold at slow and fast, 50 ps uncertainty, both modes | partition +0.083 ns, top +0.073 ns | sign-off `slack` | met |
| Ring 20 MHz and scan shift 25 MHz | met at both levels | sign-off `slack` | met |
| Port budgets and skew at port registers | pass at both levels | sign-off `constrained`, `clocks` | met |
| Slew, capacitance, fanout | 0 pins over at both levels | sign-off `electrical` | met |
| DRC and LVS with the kit's decks | 0 DRC markers and LVS clean at both levels (the top without the kit's extra rules, as at a release) | sign-off `drc`, `lvs` | met |
| Routing, antennas | 0 router violations and 0 antenna nets at both levels; the top judged with the partition's pin antenna data, every partition input but `clk` with its own diode | sign-off `routing`, `antenna` | met |
| Outline about 3:2, long edge south, at most 5,419,000 um2 | 2840.96 x 1907.44 um (1.49:1), 5,418,961 um2 | floorplan, sign-off `goals` | met |
| Partitions at 52% utilization, at most 1,026,100 um2 | 52.0% at floorplan (396 rows), 54.9% placed; 680.64 x 1507.44 um, 1,026,024 um2 | target check, sign-off `goals` | met |
| Channels at most 30 um, pin sides and order, layers | 407 targets at the partition and 596 at the top, 0 missed | `scripts/check_targets.tcl` | met |
| Static IR drop 2% per rail (1.2% partition, 0.8% top) | sign-off: partition 0.043%, top 0.057%; own script at activity 0.2: partition 0.126%, top 0.268% | sign-off `ir`, `scripts/ir_drop.tcl` | met |
| Scan shift through every chain, four-state reset | all 11 chains and the reset simulation pass at both levels | `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh` | met |
| Flat timing across the hierarchy, kit's Liberty | setup +0.022 ns at slow, hold +0.053 ns at fast; worst boundary paths +0.462 and +0.183 ns; each copy's clk insertion within 0.037 ns (slow) and 0.017 ns (fast) of the partition's view and hand-off models, 0.05 ns allowed | `scripts/flat_timing.tcl` | met |
| Clock skew and insertion (plan 9.1), at slow and fast | partition insertion 1.405 ns at slow and 0.631 ns at fast, 0 of 2,306 sinks outside +-0.15 ns; top partition pins 0.027 ns apart at slow and 0.036 ns at fast (run 22: 0.070 ns), pin insertion 1.363 ns, 0 of 1,127 sinks outside | `scripts/clock_report.tcl` | met |
| Technology set-up: RC within 5% on 200 paths | 1 of 200 outside (0.918 to 1.026), `cfg_rdata[20]`, coupling on two long nets from drive-1 gates; run 22: 1 of 200 (0.947 to 1.027); run 20 without the bus repeaters: 15 of 200 (0.838 to 1.056) | `scripts/correlate_setup.tcl` | open |
| Technology set-up: no stage margin optimistic | every stage's WNS less its margin at or below the final extraction (+0.022 ns); against the routed database before the ECO (-0.285 ns) the floorplan, placement and clock-tree figures read optimistic | `scripts/correlate_setup.tcl` | met as plan 11.1 judges it, listed in `signoff/pending` |
| Hand-off timing models against flat timing, 0.05 ns | 0 faults at slow and fast at both levels on run 24's hand-off models, differences -0.013 to +0.016 ns (runs/r25, section 5) | `scripts/model_check.tcl` | met |
| Hand-off GDS with fill, kit's density rules | Activ 35.07%, Metal3 35.01%, Metal4, Metal5 and every 800 um window pass after fill; M1.j 33.47% and M2.j 34.16% against 35%, TM1.c 20.30% against 25%, TM2.c 0% (TopMetal2 is the chip's); no other DRC marker, LVS clean | sign-off `drc` with `density = true` and `lvs` on a scratch configuration reading the filled GDS | open, listed in `signoff/pending` |
| Design review R1 to R16 | each with its test or run in `doc/design_review.rst` | bench, runs | R1 to R5 and R9 to R16 met in the bench; R6 to R8 met at both levels (run 14: grid checks, rotated SRAM route and DRC, SRAM hold at slow and fast) |

Sign-off times the standard cells with the flow platform's copy of the
Liberty (revision 0.1.3), while the technology set-up, the flow and the flat
timing script use the kit's (revision 0.1.4), which reads slower. The
sign-off figures are in `runs/signoff.csv`, and every run is listed in
`runs/runs.rst`.

## Open

- Release 1.1 is not made: run 26 (commit 0eb53d5) had not ended its top
  when this was written; `make handoff`, `signoff run --release` at each
  level and the filled GDS under the density rules were not run on it.
- Path correlation: 2 of 200 paths outside 5% on run 25's final partition
  (0.9432 to 1.0381, configuration read-back); double spacing on the long
  read-bus nets was not carried to a final database (`signoff/pending`).
- Stage margins against the routed database before the ECO rounds: run
  25's partition floorplan figure 0.010 ns optimistic; run 26's top
  placement figure 0.011 ns optimistic by the flow's own extraction
  (`signoff/pending`, runs/r30).
- Hand-off fill density: run 24's figures stand (M1.j 33.47%, M2.j 34.16%,
  TM1.c 20.30%, TM2.c 0%). `flow/fill.py` now fills the gaps that its
  larger boxes leave and `signoff/mistassini_dbf.toml` judges the filled
  GDS by `-D variant=filled`, but neither has run on a top yet. On run 25's
  partition GDS alone the new fill gave Metal1 43.69%, Metal2 33.27%,
  Metal3 34.50%, TopMetal1 19.20% and Activ 35.71% (its own count). The
  kit's filler width and spacing rules belong to its extra deck, which
  sign-off leaves out above 10,000 cells, so they are not judged.
- The partition clock pin figures (slew and
  insertion at slow and fast, the hand-off model's insertion within 0.05
  ns) stand from run 24 (`doc/integration.rst`); they were not measured on
  run 26.

## Hand-off

`make handoff` writes the views that chip integration needs into
`build/handoff`, from the final databases: GDS (the top's with metal and
Activ fill from `flow/fill.py`, which still leaves four of the kit's global
density rules short, runs/r25 and `signoff/pending`), LEF abstract with pin
antenna data, Liberty timing models at slow, typical and fast in `func`
(each with the on-chip variation and an early copy for min analysis) and in
`shift` for the top, SPEF per corner, netlists with and without power, and
SDC per mode, for the block and for the partition inside it. The
integration notes (`doc/integration.rst`) say how to use them. `make tech`
builds the technology set-up from the installed kit alone
(`doc/technology.rst`).

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | Specification: arithmetic, latency, memories, floorplan and clocking |
| `doc/interface.rst` | Ports, register ring frame, register map, configuration and tap buses |
| `doc/integration.rst` | Integration notes: pins, clocks and resets, power, scan, register ring, placement, timing model, antenna data |
| `doc/technology.rst` | Technology set-up datasheet: cell lists, tracks, layer RC, margins, acceptance |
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
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `fill` (top only), `views`) of one level; `eco` repairs the routed database on its own extraction in four rounds, which at the top also trim the partition clock pins, then two electrical rounds from the round whose result times best |
| `make handoff` | Fills the top's GDS (`make fill LEVEL=mistassini_dbf`) and copies GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode of both levels into `build/handoff`, with the on-chip variation in the Liberty models and an early copy of each for min analysis |
| `make signoff` | Rebuilds both levels to GDS, runs `signoff run` on each and the project's own scripts (the partition's while the top is built) |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

The project's own scripts, each with a `*_bad.sh` that must see it fail on a
planted fault, are `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh`,
`scripts/flat_timing.tcl`, `scripts/ir_drop.tcl` (feed points from
`scripts/ir_sources.tcl`), `scripts/correlate_setup.tcl`,
`scripts/clock_report.tcl`, `scripts/check_targets.tcl` and
`scripts/model_check.tcl` (a level's timing model against its flat timing).

`build/` holds every result and is not committed.
