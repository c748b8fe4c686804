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

![Routed block without fill, run 42: four partitions (green) over the top's strip, capture SRAMs (orange), standard cells (blue)](runs/layout_mistassini_dbf.png)

## State

Release 1.5 is the block built from its RTL in one new run, run 42 at
commit f5b2a3b (runs/r42). Against release 1.3 its RTL holds two changes:
the CLIP register (interface specification, section 4.4; specification,
section 3.10), which release 1.4 had made as a functional ECO, and the main
reset mends (specification, sections 2.3 and 6; interface specification,
section 3.4). An access whose request is up when `rst_n` falls now
completes only on an acknowledge raised after the reset, and every register
that reaches an SRAM's enable, address or data pins is cleared at a `clk`
edge, so SRAM contents are kept whatever the moment at which `rst_n` falls.
The benches test both, and each new check fails on the RTL before the
mends.

Both levels pass the `signoff` command on run 42, `SIGNOFF PASS
element_partition: 29 passed` and `SIGNOFF PASS mistassini_dbf: 30
passed`, and `signoff run --release` passes at each level (`SIGNOFF PASS
element_partition: 30 passed`, `SIGNOFF PASS mistassini_dbf: 31 passed`).
The technology set-up, revision 3 (frozen at commit 5ba4359), is
unchanged, and both of its results are met on this build. `make signoff`
at commit f5b2a3b ended with `make signoff: every step passed`, flat timing
and every own script included, so the block is signed off on this build,
with the items of `signoff/pending`: the partition's floorplan row count,
one row short of 52.0% at the locked outline, and the filled GDS's
TopMetal2 density, which only the chip can meet. The top's partition clock
pins needed four attempts to come within 0.050 ns of each other (runs/r42,
sections 3 to 5): the pin stage (`flow/eco_clock_pins.tcl`) now sizes the
pin drivers and the trunk stages ahead of them on two extractions.

Release 1.4 (commit ca7304f, run 41, runs/r41) made the CLIP register as a
functional ECO on release 1.3's routed partition. Its scripts, sign-off
configurations, record and make rules stay under `eco/` and run at commit
ca7304f; the build and CI no longer use them. Release 1.3 is commit acdd052
(run 36, runs/r38), release 1.2 is commit 26a135e (run 32, runs/r35),
release 1.1 is commit 6ec08e8 (run 30, runs/r31) and release 1.0 is commit
3debb81 (run 22, runs/r21). Every figure in the table below comes from run
42 at commit f5b2a3b unless a row names another run.

| Target (specification) | Measured | Source | State |
| --- | --- | --- | --- |
| Throughput: one sample per beam every 8 cycles | 8 cycles | bench `workload`, sign-off | met |
| Latency at most 26 cycles, identical for all 16 elements | 22 cycles, spread 0 | bench `workload`, sign-off | met |
| Bit-exact against the reference model | every bench run passes at both levels, RTL and netlists | sign-off `bench`, `gatesim` | met |
| Line and branch coverage 90% | partition 100% and 99.1%, top 99.6% and 98.2% | sign-off `coverage` | met |
| Mutants 85% | partition 28 of 30 (control 20 of 20), top 28 of 30 (control 20 of 20); survivors named in plan 13.2 | sign-off `mutants` | met |
| Cells: 18,000 per partition, 13,000 at the top | 21,371 and 7,113 synthesized cells; 86,179 logic cells over both levels by sign-off's count (four partitions of 19,880 and the top's 6,659, buffers and ties aside) | sign-off `size` | recorded |
| 135 MHz at slow with 5% OCV and 0.22 ns uncertainty | partition +0.185 ns, top +0.581 ns (through the partition view) | sign-off `slack` | met |
| Hold at slow and fast, 50 ps uncertainty, both modes | partition +0.084 ns, top +0.061 ns | sign-off `slack` | met |
| Ring 20 MHz and scan shift 25 MHz | met at both levels | sign-off `slack` | met |
| Port budgets and skew at port registers | pass at both levels | sign-off `constrained`, `clocks` | met |
| Slew, capacitance, fanout | 0 pins over at both levels | sign-off `electrical` | met |
| DRC and LVS with the kit's decks | 0 DRC markers and LVS clean at both levels (the top's unfilled GDS without the kit's extra rules, as at a release; its filled GDS with them, see below) | sign-off `drc`, `lvs` | met |
| Routing, antennas | 0 router violations and 0 antenna nets at both levels | sign-off `routing`, `antenna` | met |
| Outline about 3:2, long edge south, at most 5,419,000 um2 | 2840.96 x 1907.44 um (1.49:1), 5,418,961 um2 | floorplan, sign-off `goals` | met |
| Partitions at 52% utilization, at most 1,026,100 um2 | 52.2% at floorplan (396 rows; the nearest row count to 52.0%, 397, would exceed the area goal), 60.0% placed; 680.64 x 1507.44 um, 1,026,024 um2 | target check, sign-off `goals` | open (`signoff/pending`) |
| Channels at most 30 um, pin sides and order, layers | 407 targets at the partition (the row count above pending) and 596 at the top, 0 missed | `scripts/check_targets.tcl` | met |
| Static IR drop 2% per rail (1.2% partition, 0.8% top) | sign-off: partition 0.029%, top 0.066%; own script: partition 0.135% / 0.090%, top 0.145% / 0.352% (VDD / VSS) | sign-off `ir`, `scripts/ir_drop.tcl` | met |
| Scan shift through every chain, four-state reset | all 11 chains and the reset simulation pass at both levels | `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh` | met |
| SRAM contents kept through `rst_n` | every SRAM input changes only at a `clk` edge in every bench run but the `test_mode` pulses (bench SRAM models) | benches `reset_main`, `reset_bus` | met |
| Flat timing across the hierarchy, kit's Liberty | setup +0.112 ns at slow, hold +0.016 ns at fast; worst boundary paths +0.983 and +0.168 ns; each copy's clk insertion within 0.041 ns (slow) and 0.013 ns (fast) of the partition's view and hand-off models, 0.05 ns allowed | `scripts/flat_timing.tcl` | met |
| Clock skew and insertion (plan 9.1), at slow and fast | partition insertion 1.396 ns at slow and 0.632 ns at fast, 0 of 2,312 sinks outside +-0.15 ns; top 0 of 1,133 sinks outside; partition pins 0.034 ns apart at slow and 0.027 ns at fast (0.050 allowed), pin slew at most 0.048 ns, pin insertion 1.476 ns | `scripts/clock_report.tcl` | met |
| Technology set-up: RC within 5% on 200 paths | 0 of 200 outside (0.9533 to 1.0286), lowest `u_config.register_rdata[7]` | `scripts/correlate_setup.tcl` | met |
| Technology set-up: no stage margin optimistic | against the routed database before the ECO rounds (partition -0.064 ns, top -0.096 ns) every stage of both levels holds | `scripts/correlate_setup.tcl` | met |
| Hand-off timing models against flat timing, 0.05 ns | 0 faults on run 42's hand-off models at slow, typical and fast, in `func` and in `shift`, at both levels; model less flat from -0.040 to +0.041 ns (top, slow) | `scripts/model_check.tcl` | met |
| Hand-off GDS with fill, kit's density rules | every rule of the kit's deck, its density and extra rules included, passes but TM2.c (TopMetal2 is the chip's); TopMetal1 27.14%, Metal1 47.04%, Metal2 36.54%, Activ 35.60% by the fill's own count | sign-off `drc` on the filled variant (`-D variant=filled`) | met but TM2.c, which only the chip can meet; listed in `signoff/pending` |
| Design review R1 to R16, E1 to E6, F1 to F5 | each with its test or run in `doc/design_review.rst` | bench, runs | met, but F4's race is listed as a weakness with no test |

Sign-off times the standard cells with the flow platform's copy of the
Liberty (revision 0.1.3), while the technology set-up, the flow and the flat
timing script use the kit's (revision 0.1.4), which reads slower. The
sign-off figures are in `runs/signoff.csv`, and every run is listed in
`runs/runs.rst`.

## Open

- The top's partition clock pins pass with 0.016 ns to spare at slow, and
  the flat insertion of the copy behind the buf_8 pin driver with 0.009 ns.
  The ECO rounds' clock trim still overshoots after its reroute and leaves
  the pin stage to correct it (runs/r42).
- The partition starts at 52.2% at floorplan: the rule of the nearest row
  count to 52.0% asks for 397 rows, which would exceed the locked area
  goal (`signoff/pending`).
- Weaknesses of the reset mends that stand (design review F4 and its
  notes): a `rst_n` fall just before a tap sample can still put a torn word
  into an aborted capture's entry, the partitions' table interface samples
  a `cfg_valid` that the top clears asynchronously, and with `clk` stopped
  during `rst_n` the memory reset does not act. SRAM pins are not gated
  during scan shift.
- Hand-off fill density: TM2.c (TopMetal2, 0% against 25%) can only be
  met at the chip, which owns TopMetal2 (`signoff/pending`).
- The path correlation's lowest paths, the configuration read-back, lie
  0.003 inside 5%; the clock's layer-RC estimate runs short of extraction
  on the partition's sinks (runs/r34 to r39). The placement wire estimate
  reads short nets low at both levels; a refit on path delays was not
  made. The cause of run 32's `GRT-0013` inside the router was not found,
  only avoided (runs/r37).
- The integration notes give run 42's figures; the flow's views before
  the hand-off correction, the single-library figures and the kit
  revision figures were not measured again and name their runs.

## Hand-off

`make handoff` writes the views that chip integration needs into
`build/handoff`, from the final databases: GDS (the top's with metal and
Activ fill from `flow/fill.py`, judged against the kit's density and extra rules in
runs/r42 and `signoff/pending`), LEF abstract with pin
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
| `bash .ci/run` | The test command (about 20 minutes on this machine): model tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow through placement with its checks, the target check and its planted-fault test, and `signoff run --early` at both levels |
| `make` | Builds the set-up, the partition to its final database and views, then the top to its final database |
| `make STAGE LEVEL=element_partition` | One stage (`tech`, `synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `fill` (top only), `views`) of one level; `eco` repairs the routed database on its own extraction in four rounds, which at the top also trim the partition clock pins, then two electrical rounds from the round whose result times best, and at the top sizes the partition clock pin drivers |
| `make handoff` | Fills the top's GDS (`make fill LEVEL=mistassini_dbf`) and copies GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode of both levels into `build/handoff`, with the on-chip variation in the Liberty models and an early copy of each for min analysis |
| `make signoff` | Builds both levels to GDS and views, runs `signoff run --record` and the project's own scripts on each, flat timing, and the set-up's correlation and stage margins |
| `python3 tests/cases/generate.py` | Regenerates the test vectors from the reference model |

The project's own scripts, each with a `*_bad.sh` that must see it fail on a
planted fault, are `scripts/scan_shift_sim.sh`, `scripts/reset_sim.sh`,
`scripts/flat_timing.tcl`, `scripts/ir_drop.tcl` (feed points from
`scripts/ir_sources.tcl`), `scripts/correlate_setup.tcl`,
`scripts/clock_report.tcl`, `scripts/check_targets.tcl` and
`scripts/model_check.tcl` (a level's timing model against its flat timing).

`build/` holds every result and is not committed.
