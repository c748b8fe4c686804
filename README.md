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

![Routed block without fill, run 36: four partitions (green) over the top's strip, capture SRAMs (orange), standard cells (blue)](runs/layout_mistassini_dbf.png)

## State

Release 1.4 adds one status register, CLIP, which records per element that
the output saturation changed a sample (interface specification, section
4.4; specification, section 3.10). It was made as a functional ECO on
release 1.3's routed partition (runs/r40): the released partition and top
are rebuilt from release 1.3's files and shown equal to release 1.3 by a
committed record (`eco/release_1.3.record`, `scripts/release_record.py`),
the new RTL is synthesized from a patched copy of the sources
(`eco/clip_flags.patch`), and `flow/eco_patch.py`, `flow/eco_functional.tcl`
and `flow/eco_routed.tcl` patch the released database with every released
cell in place. The top's database is release 1.3's; its GDS, views and
hand-off take the changed partition.

Run 41 built release 1.4 by `make signoff THREADS=8` in a fresh clone with
an empty build folder (runs/r41). The base came out equal to release 1.3
(`release_record: 187 items, 187 same, 0 DIFFERENT, 0 MISSING, 4 inputs
added: PASS`). The partition passes sign-off with its frozen check judged,
`SIGNOFF PASS element_partition_eco: 30 passed`. The run's `make signoff`
did not end by itself: it was stopped by mistake during the partition's
checks, and the remaining steps were run by hand with the same commands
(runs/r41). The state of the top and of the hand-off is given there and
in the open items below.

The change against release 1.3, partition at sign-off (runs 36 and 41) and
the ECO stage's own figures, is listed below.

| Figure | Release 1.3 (run 36) | Release 1.4 (run 41) |
| --- | --- | --- |
| Setup at slow, sign-off | +0.203 ns | +0.137 ns |
| Hold at fast, sign-off | +0.083 ns | +0.080 ns |
| Final WNS, flow's extraction | +0.096 ns | +0.037 ns |
| Placed cells | 26,952 | 27,011 |
| Cell area | 403,307 um2 | 404,063 um2 |
| Frozen: cells added, removed, resized, moved | - | 59, 0, 0, 0 (limit 270 added) |
| Nets rerouted | - | 158 by sign-off's count; 105 of 26,926 (0.39%) by the ECO's |
| Path correlation, 200 worst paths | 0 outside, 0.9529 to 1.0414 | judged on the base (run 41 equal to run 36: 0 outside, 0.9529); the ECO partition's in runs/r41 |
| Mutants, coverage (partition) | 29 of 30; lines 100%, branches 99.0% | 96.7%; lines 100%, branches 99.0% |
| Run time | partition flow 37 min (run 41's base) | ECO stage 7 min (synthesis to 7_eco.odb), with final and views 9 min |

Release 1.3 is commit acdd052, built as run 36 (runs/r38) and signed off at
both levels (`SIGNOFF PASS element_partition: 29 passed`, `SIGNOFF PASS
mistassini_dbf: 30 passed`, and 30 and 31 with `--release`). Its figures
are those of the table of targets below, which is release 1.3's unless a
row names release 1.4.

The set-up used is revision 3 (frozen at commit 5ba4359, technology
datasheet, sections 1 and 6), unchanged. Release 1.2 is commit 26a135e
(run 32, runs/r35), release 1.1 is commit 6ec08e8 (run 30, runs/r31) and
release 1.0 is commit 3debb81 (run 22, runs/r21). RTL is frozen (commit
898affe with three later update-engine changes, plan 12.4); release 1.4's
change to it is the patch in `eco/`. Every figure in the table below comes
from run 36 at commit acdd052.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload`, sign-off run 36 | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload`, sign-off run 36 | met |
| Bit-exact against the reference model | every bench run passes at both levels, RTL and netlists | sign-off `bench`, `gatesim` | met |
| Line and branch coverage 90% | partition 100% and 99.0%, top 99.5% and 98.0% | sign-off `coverage` | met |
| Mutants 85% | partition 29 of 30 (control 20 of 20), top 28 of 30 (control 20 of 20); survivors named in plan 13 | sign-off `mutants` | met |
| Cells: 18,000 per partition, 13,000 at the top | 21,303 and 6,915 synthesized cells | sign-off `size` | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty | partition +0.203 ns, top +0.633 ns (through the partition view) | sign-off `slack` | met |
| Hold at slow and fast, 50 ps uncertainty, both modes | partition +0.083 ns, top +0.081 ns | sign-off `slack` | met |
| Ring 20 MHz and scan shift 25 MHz | met at both levels | sign-off `slack` | met |
| Port budgets and skew at port registers | pass at both levels | sign-off `constrained`, `clocks` | met |
| Slew, capacitance, fanout | 0 pins over at both levels | sign-off `electrical` | met |
| DRC and LVS with the kit's decks | 0 DRC markers and LVS clean at both levels (the top's unfilled GDS without the kit's extra rules, as at a release; its filled GDS with them, see below) | sign-off `drc`, `lvs` | met |
| Routing, antennas | 0 router violations and 0 antenna nets at both levels; the top judged with the partition's pin antenna data, every partition input but `clk` with its own diode | sign-off `routing`, `antenna` | met |
| Outline about 3:2, long edge south, at most 5,419,000 um2 | 2840.96 x 1907.44 um (1.49:1), 5,418,961 um2 | floorplan, sign-off `goals` | met |
| Partitions at 52% utilization, at most 1,026,100 um2 | 52.0% at floorplan (396 rows), 56.1% placed; 680.64 x 1507.44 um, 1,026,024 um2 | target check, sign-off `goals` | met |
| Channels at most 30 um, pin sides and order, layers | 407 targets at the partition and 596 at the top, 0 missed | `scripts/check_targets.tcl` | met |
| Static IR drop 2% per rail (1.2% partition, 0.8% top) | sign-off: partition 0.031%, top 0.052%; own script at activity 0.2: partition 0.111%, top 0.278% | sign-off `ir`, `scripts/ir_drop.tcl` | met |
| Scan shift through every chain, four-state reset | all 11 chains and the reset simulation pass at both levels | `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh` | met |
| Flat timing across the hierarchy, kit's Liberty | setup +0.107 ns at slow, hold +0.058 ns at fast; worst boundary paths +1.512 and +0.160 ns; each copy's clk insertion within 0.038 ns (slow) and 0.017 ns (fast) of the partition's view and of the hand-off models and their early copies (rerun after `make handoff`), 0.05 ns allowed | `scripts/flat_timing.tcl` | met |
| Clock skew and insertion (plan 9.1), at slow and fast | partition insertion 1.393 ns at slow and 0.623 ns at fast, 0 of 2,306 sinks outside +-0.15 ns (latest sink 0.035 ns inside at slow); top partition pins 0.013 ns apart at slow and 0.023 ns at fast, pin slew at most 0.039 ns, pin insertion 1.458 ns, 0 of 1,127 sinks outside | `scripts/clock_report.tcl` | met |
| Technology set-up: RC within 5% on 200 paths | 0 of 200 outside (0.9529 to 1.0414), lowest `u_config.register_rdata[5]`; earlier builds: run 20 15 of 200, runs 22 and 24 1, runs 25 to 30 2; trials: clock nets spaced (run 31) 2, configuration buffers at the pin window (run 33) 1, the same with the rule on both halves of each repeated net (run 37) 0 (0.9667 to 1.0490, upper end 0.001 inside) | `scripts/correlate_setup.tcl` | met |
| Technology set-up: no stage margin optimistic | against the routed database before the ECO rounds (partition -0.203 ns, top -0.399 ns) every stage of both levels holds, the top's floorplan line included; smallest guards 0.099 ns (partition) and 0.062 ns (top) | `scripts/correlate_setup.tcl` | met |
| Hand-off timing models against flat timing, 0.05 ns | 0 faults on run 36's hand-off models at slow, typical and fast, in `func` and in `shift`, at both levels; model less flat from -0.031 to +0.032 ns (integration notes, section 8); the planted-fault test sees its three faults in the partition's shift models as in the block's | `scripts/model_check.tcl` | met |
| Hand-off GDS with fill, kit's density rules | every rule of the kit's deck, its density and extra rules included (862 rules and density), passes but TM2.c (TopMetal2 is the chip's); TopMetal1 27.16%, Metal1 47.18%, Metal2 36.56%, Activ 35.56% by the fill's own count (run 30: TopMetal1 20.51% failed TM1.c) | sign-off `drc` on the filled variant of the top's configuration (`-D variant=filled`) | met but TM2.c, which only the chip can meet; listed in `signoff/pending` |
| Design review R1 to R16 | each with its test or run in `doc/design_review.rst` | bench, runs | R1 to R5 and R9 to R16 met in the bench; R6 to R8 met at both levels (run 14: grid checks, rotated SRAM route and DRC, SRAM hold at slow and fast) |

Sign-off times the standard cells with the flow platform's copy of the
Liberty (revision 0.1.3), while the technology set-up, the flow and the flat
timing script use the kit's (revision 0.1.4), which reads slower. The
sign-off figures are in `runs/signoff.csv`, and every run is listed in
`runs/runs.rst`.

## Open

- Release 1.4's top gives `SIGNOFF OPEN mistassini_dbf_eco: 30 passed;
  open: frozen`: the frozen check refuses a start that holds the final
  layout, and the top's database is release 1.3's by design. It is a
  `tool:` row in `signoff/pending`, with the byte-for-byte comparison that
  stands in (runs/r41). The block is therefore not signed off at release
  1.4. The `--release` runs, `make handoff`, the model check and the flat
  timing of release 1.4 were not run, and run 41's `make signoff` was
  stopped by a mistake and finished by hand (runs/r41).
- Release 1.4's partition passes sign-off with 0.137 ns of setup slack
  against release 1.3's 0.203 ns. The flags' clear paths start at the
  configuration inputs (3.0 ns input delay) and run through release 1.3's
  own address decode, whose cells the ECO may not resize (runs/r40).

- The path correlation passes with little margin: its lowest paths, the
  configuration read-back, lie 0.003 inside 5%, and the clock's layer-RC
  estimate is 3.2% short of extraction on the partition's sinks (runs 32
  and 36; 2.2% on run 30). Clock nets cannot take their own values in
  OpenROAD's estimate. Spacing the clock nets (run 31), buffering the bus
  at the pin window (run 33) and the same with the rule on both halves of
  each repeated net (run 37) were tried and not taken: run 37 lifts the
  lower end to 0.9667 but brings the Farrow datapath's upper end to 1.0490,
  0.001 inside (runs/r34, runs/r36, runs/r39). One value per layer holds
  both ends only just.
- Should an ECO round stop again, the flow still repeats it with sizing
  and pin swaps alone, and `make signoff` names the repeated rounds; the
  cause of run 32's `GRT-0013` inside the router was not found, only
  avoided (runs/r37).
- The placement margin's guard at the top is 0.151 ns on this build but
  was derived with 0.039 ns on run 30. The placement wire estimate reads
  short nets 25 to 36% low at both levels; a refit on path delays was not
  made (runs/r34, section 1).
- Hand-off fill density: TM2.c (TopMetal2, 0% against 25%) can only be
  met at the chip, which owns TopMetal2 (`signoff/pending`). The filled
  variant now runs the kit's extra rules too, the filler width and spacing
  rules among them, and they pass (runs/r38, section 5).

## Hand-off

`make handoff` writes the views that chip integration needs into
`build/handoff`, from the final databases: GDS (the top's with metal and
Activ fill from `flow/fill.py`, judged against the kit's density and extra rules in
runs/r38 and `signoff/pending`), LEF abstract with pin
antenna data, Liberty timing models at slow, typical and fast in `func`
(each with the on-chip variation and an early copy for min analysis) and in
`shift` for both levels, SPEF per corner, netlists with and without power, and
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
| `bash .ci/run` | The test command (about 20 minutes on this machine): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels for release 1.3's sources and for release 1.4's patched copy (`make eco-src`), the partition's flow through placement with its checks, the target check and its planted-fault test, and `signoff run --early` at both levels |
| `make` | Builds the set-up, the partition to its final database and views, then the top to its final database |
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `fill` (top only), `views`) of one level; `eco` repairs the routed database on its own extraction in four rounds, which at the top also trim the partition clock pins, then two electrical rounds from the round whose result times best |
| `make eco` | Release 1.4's functional ECO: the base (release 1.3) at both levels, the patched sources (`make eco-src`), the new synthesis, the patch of the released partition, its final database and views, and the top's GDS, views and filled GDS in `build/eco` |
| `make handoff` | Fills the top's GDS (`make fill LEVEL=mistassini_dbf`) and copies GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode of both levels into `build/handoff`, with the on-chip variation in the Liberty models and an early copy of each for min analysis |
| `make signoff` | Rebuilds release 1.3 at both levels, compares it with its record, builds release 1.4's ECO, runs `signoff run` on release 1.4's partition and top and the project's own scripts, and the set-up's correlation on the base |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

The project's own scripts, each with a `*_bad.sh` that must see it fail on a
planted fault, are `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh`,
`scripts/flat_timing.tcl`, `scripts/ir_drop.tcl` (feed points from
`scripts/ir_sources.tcl`), `scripts/correlate_setup.tcl`,
`scripts/clock_report.tcl`, `scripts/check_targets.tcl` and
`scripts/model_check.tcl` (a level's timing model against its flat timing).

`build/` holds every result and is not committed.
