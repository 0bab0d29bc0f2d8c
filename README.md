# gananoque-aln

The difference-encoded banded aligner engine of a long-read mapping
accelerator: one arrayable macro on ASAP7 at 900 MHz. Twelve hardened tiles of
24 processing elements sweep a band of 288 cells along the anti-diagonals of
the affine-gap matrix, one anti-diagonal per cycle, and store 4 traceback bits
per cell in 24 traceback SRAMs. A walker turns the traceback into CIGAR runs
on a 64-bit result ring; jobs arrive on a 128-bit feed ring, and a register
port on an asynchronous 100 MHz clock configures the engine.

![The routed engine: tiles in two rows facing the traceback SRAM row, west region at the left](doc/images/engine_routed.png)

The routed engine of run `closure-rebuild` at the outline limit (650.86 x
291.87 um): twelve tiles in two rows, the 24 traceback SRAMs in the central
band, the base buffers and control in the west region. The routed tile of
the same run is in `doc/images/tile_routed.png`, the placed engine in
`doc/images/engine_placed.png`.

**Status.** The engine of the current RTL is not signed off. The engine
last signed off is run `clock-trunks`' (SIGNOFF PASS at commit `d4fc2b3`),
whose RTL sends one CIGAR run a word (commit `0d43b57`): there the
workload's ninth job takes 1,497 cycles, but a chunk of more than about
880 runs would pass the 1,700 allowed, and a chunk can send 1,023 (review
F5). The tile of the current RTL is signed off:
`signoff run signoff/tile.toml` gives SIGNOFF PASS (27 checks) at commit
`8024fc5`, on the tile of run `gate-joins`, which is that of run
`clock-trunks` figure for figure.

The current RTL holds these mends, each passing the bench, the model check
and the four-state reset check:

- three design faults (commit `ff37ff9`): a Z-drop maximum that lay off the
  walk of an earlier cut chunk (the walker also sends the branch from the
  maximum), a bring-up that two close `clk` resets could hang (the reset
  word waits until `ARM` counts again), and a ring slot that an `rst_n`
  assertion between edges could tear (a third `clk` reset synchronizer
  register);
- CIGAR words that carry two runs, so that with no ring traffic the walk
  never waits on the result ring: the workload's ninth job takes 1,346
  cycles from start to last result word (review F5);
- the walker's next position and run counts as kept nets that the reset
  alone gates (commit `8024fc5`), so that the synthesized netlist clears
  them from unknown flops: `make gate-sim-unknown-synth`, in CI, failed on
  the netlist before (`result_out_valid` unknown at `clk` cycle 1742) and
  passes now.

Run `gate-joins` (`runs/gate-joins.rst`) builds both levels of the current
RTL from an empty build folder with the engine flow of commit `3afc388`,
whose cts stage joins each far clock gate to a nearby ungated net through
delay buffers in place of the wire through the ungated tree's root. Its engine is routed: global route with no
overflow (setup -22.3 ps at SS on two ring output registers of the result
station, hold +5.5 ps at FF, `clk` insertion 586.8 ps and skew 98.4 ps over
both levels at SS, tile clock pins within 9.7 ps of their chain neighbours
at SS and 15.7 ps at FF; run `paired-runs`: setup -52.3 ps, insertion
644.4 ps), and detailed route with 0 violations, with setup -39.7 ps at SS
and hold +0.8 ps at FF on the extracted wires (paired-runs: -55.5 and
-25.1 ps). The first ECO round made it worse: its data-path slew fix put an
RVT BUFx4 into the walker's clock tree, on a tree net whose nine leaf
buffers see 290 to 312 ps of slew on the routed wires, and its routes gave
setup -105.1 ps at SS and hold -18.5 ps at FF. The second round was
stopped before its reroute, so the engine has no final database, and its
sign-off and own checks have not run. The placed
engine of this run is in `doc/images/engine_placed_gate_joins.png`, the
engine after detailed routing (before the ECO rounds) in
`doc/images/engine_routed_gate_joins.png`.

The engine of the current RTL last laid out to the end is run
`paired-runs`' (`runs/paired-runs.rst`), which misses these targets:

| target (specification) | limit | run `paired-runs` | status |
|---|---|---|---|
| sign-off of the engine | SIGNOFF PASS | SIGNOFF FAIL: `slack`, `ir` | open |
| setup at SS, engine sign-off | slack >= 0 | -5.7 ps (one endpoint, `result_station/result_out_data[12]`) | open |
| flat setup over both levels | slack >= 0 | -21.3 ps, TNS -287.4 ps | open |
| static IR drop of the engine | 2% | 2.075% on VSS (VDD 1.22%) | open |
| clock insertion from the engine pin | 595 ps | 613.4 ps at SS | open |
| chain-neighbour tile clock pins | 20 ps | 10.2 ps at SS, 20.3 ps at FF | open |
| gate-level reset from unknown flops | pass | fails on its final netlists (RTL before `8024fc5`) | mended in the RTL, not laid out |
| ring ports at the chip's budget | slack >= 0 | -30.1 ps at SS, with the integration tables of run `clock-trunks` | open |
| hold at FF / skew over both levels | slack >= 0 / 100 ps | +0.2 ps / 94.8 ps at SS, 83.5 ps at FF | met |
| views, abutment, scan shift, gate-level random and all-ones, IR-drop sum | pass, 3% | pass; views within 3.3 ps; IR-drop sum 2.306% | met |

The integration SDCs carry run `clock-trunks`' insertion table (460.6 /
372.0 / 326.6 ps for `clk` at SS / TT / FF), the engine last signed off.

The first table below holds run `closure-rebuild`, the engine of release
1.0; the second holds run `clock-trunks`.

## Targets and measured results

The table below is the released engine of run `closure-rebuild`; the
figures of run `clock-trunks` follow it. Every figure in it comes from run
`closure-rebuild` (record in
`runs/closure-rebuild.rst`): both levels built by the flow of commit
`744bff8` (the tile's stages before its ECO ran at `2d56e11`, which differs
only in the ECO files), the sign-off runs at commits `949c4b4` (tile) and
`b07a2ac` (engine), and the own checks on the same databases. The RTL is frozen at commit `20fd2b6`, with the changes since listed under
RTL freeze.

| target (specification) | limit | measured | source |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0 | tile +7.3 ps; engine +9.6 ps at SS (tiles by their views; +130.4 ps at TT, +183.8 ps at FF); flat on both extracted netlists +9.6 ps, TNS 0 | sign-off `slack`; `make flat-timing` |
| hold at FF | slack >= 0 | tile +9.5 ps; engine +9.9 ps at FF (+17.2 ps at TT, +27.3 ps at SS), the tiles by their early models; flat +7.9 ps, TNS 0 | same |
| uncertainty setup / hold | 33 / 8 ps | in every SDC; both levels' `sdc` checks pass | `constraints/` |
| ring port delays | 722 ps in and out | two abutted engines from their views: ring setup +511.1 ps at SS, hold +131.0 ps at FF | `make abutment` |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 31.6 / 41.4 / 49.5 ps at SS / TT / FF | engine sign-off `clocks` |
| clock slew at TT | 60 ps | 49.8 ps at worst over 4,394 clock pins | engine sign-off `clocks` |
| register port delays | 5 ns each way | constrained; `cfg_clk` port registers within 10.6 ps of their mean | `constraints/engine_ports.tcl`, sign-off `clocks` |
| cells per cycle | 12 x PEs per tile | 288 (24 PEs a tile, an accepted size) | specification, Sizing |
| chunk, start to last result word | at most 1,700 cycles | 1,345 (`bench_chunk_cycles`) | sign-off `bench` |
| tile outline | square, 58%, die at most 7,970 um2 | 89.10 um square die (7,938.8 um2), 58.5% routed | final stage report, `make utilization` |
| tile routing layers | M1 to M6 | M2 to M6, 0 DRC violations after the ECO's reroute | run record |
| engine outline | about 2:1, die at most 190,600 um2 | 650.86 x 291.87 um (189,967 um2, 2.23:1) | sign-off `goals` |
| engine routing | M1 to M7, clean | global route 0 overflow, detailed route 0 violations, both ECO reroutes 0 violations and no open net; sign-off routing, drc and lvs pass | run record, sign-off |
| channels between tiles | at most 10 um | 7.96 to 8.00 um | placed report |
| ring pins matched west and east | offset and layer | 204 pairs, 0 differ; two abutted abstracts meet at every ring pin | placed report, `make abstract-abutment` |
| clock insertion in a tile / from the engine pin | 350 / 595 ps | tile 182.7 ps at SS; engine 514.3 ps at SS, flat over the registers of both levels | `make tile-clock-check`; `make flat-timing` |
| clock skew in a tile / across the engine | 80 / 100 ps | tile 24.2 ps at SS, 19.5 ps at FF; engine, flat over all 26,630 registers of both levels with the 1,015 behind the engine's clock gates, 62.5 ps at SS and 71.1 ps at FF | same |
| chain-neighbour tiles within 20 ps (review R2) | 20 ps | tile clock pins within 9.2 ps at SS and 10.4 ps at FF | final stage report |
| tile flops after traceback registers (review D5) | at most 20 ps | 16.6 ps at SS, 15.4 at TT, 14.6 at FF | `make tile-clock-check` |
| SRAM clock window (review R8, specification SRAM clock window) | input hold and read hold at FF, input setup at SS, all >= 0 | input hold +7.9 ps, read hold +149.4 ps, input setup +70.5 ps; advance over the data writers 47.2 to 99.7 ps at SS, 25.7 to 76.6 ps at FF | `make flat-timing` |
| hold buffers at the SRAM inputs (review R8) | about one an input | 1,314 buffers and delay cells on 3,608 inputs (0.36 an input) | `make sram-hold-buffers` |
| SLVT share | at most 25% of cells | tile 4.1%, engine 5.6% | `make slvt-share` |
| static IR drop | tile 1.0%, engine 2.0%, sum 3% | tile 0.23%; engine 0.96% on VDD, 0.89% on VSS; sum 1.19% | sign-off `ir`, `make ir-drop-sum` |
| Liberty views agree with the routed level | within 10 ps | engine 8.0 / 6.3 / 5.0 ps at SS / TT / FF over 487 port bits (6 register write-data bits reach no register); tile 3.5 / 3.1 / 2.5 ps over 332 | `make views-agree`, `make tile-views-agree` |
| two abutted engines close the ring | every corner | pass at SS, TT and FF | `make abutment` |
| cells, tile / top | estimates 26,000 / 16,000 | 33,559 / 29,320 synthesized; tile 35,369 routed, top 37,863 final; 462,291 over the engine | sign-off `size`, stage reports |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | pass; 100% lines and branches; tile 29 of 30 / 19 of 20, engine 28 of 30 / 17 of 20 with the traceback-word check | sign-off runs |

### Engine of run clock-trunks

The engine of the RTL before the paired CIGAR runs (commit `0d43b57`), laid out from an empty build folder by the
flow of commit `4da0149` with the third ECO step's fix of `ed796cf` and the DRC stage of `d4fc2b3` (record
in `runs/clock-trunks.rst`), sign-off at commit `d4fc2b3` (after the DRC stage), own checks
on the same database, except scan shift, the gate-level runs, the SRAM
hold-buffer count and the utilization, which read the database before the
DRC stage (the stage reroutes two nets and moves no cell). The tile of the same build gives the tile figures
above again, figure for figure. The routed engine is in
`doc/images/engine_routed_clock_trunks.png`. Targets not listed here were
not measured again on this engine.

| target (specification) | limit | measured | status | source |
|---|---|---|---|---|
| sign-off of the engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks (the run before the DRC stage failed `routing` and `drc` on one M3 marker) | closed | sign-off run |
| compute clock, setup at SS | slack >= 0 | engine +8.5 ps (tiles by their views); flat on both extracted netlists -51.9 ps, TNS -1176.4 ps | sign-off `slack` passes; flat open | sign-off `slack`; `make flat-timing` |
| hold at FF | slack >= 0 | engine +4.7 ps; flat +4.7 ps, TNS 0 | closed | same |
| clock insertion from the engine pin | 595 ps | 512.7 ps at SS, 374.2 ps at FF, flat over the registers of both levels | closed | `make flat-timing` |
| clock skew across the engine | 100 ps | 81.8 ps at SS, 76.3 ps at FF, flat, gated registers in | closed | `make flat-timing` |
| chain-neighbour tiles (review R2) | 20 ps | tile clock pins within 17.0 ps at SS, 18.8 ps at FF | closed | final stage report |
| SRAM clock window | input and read hold at FF, input setup at SS >= 0 | input hold +9.7 ps, read hold +142.6 ps, input setup +120.0 ps | closed | `make flat-timing` |
| engine routing | M1 to M7, clean | 0 overflow, 0 violations after detailed routing, both ECO reroutes and the DRC stage; sign-off `routing`, `drc`, `lvs` pass | closed | run record, sign-off |
| SLVT share | 25% | engine 4.2% | closed | `make slvt-share` |
| static IR drop | engine 2.0%, sum 3% | engine 1.16% on VDD, 1.39% on VSS; sum with the tile 1.619% | closed | sign-off `ir`, `make ir-drop-sum` |
| Liberty views agree with the routed engine | 10 ps | 3.1 / 2.8 / 2.5 ps at SS / TT / FF over 487 port bits | closed | `make views-agree` |
| two abutted engines close the ring | every corner | ring setup +538.0 ps at SS, hold +128.2 ps at FF | closed | `make abutment` |
| ring ports at the chip's budget | slack >= 0 | setup +77.6 ps at SS, hold +62.1 ps at FF, with the integration SDCs carrying this run's mean insertion (460.6 / 372.0 / 326.6 ps for `clk`) | closed | `make integration-ports`, `make integration-insertion` |
| hold buffers at the SRAM inputs (review R8) | about one an input | 1,313 on 3,608 inputs (0.36 an input) | closed | `make sram-hold-buffers` |
| gate-level reset from unknown, random, all-ones flops | pass | all three pass on the final netlists | closed | `make gate-sim-unknown`, `-random`, `-ones` |
| scan shift | every chain end to end | 17 engine chains (27,211 flops) and 4 tile chains (1,872) shift end to end | closed | `make scan-shift-engine`, `make scan-shift-tile` |
| chunk, start to last result word | 1,700 cycles | current RTL: 1,346 (`bench_chunk_cycles`, tile sign-off at `bb99d03`), every chunk within the Throughput table's cycles whatever its run count; this engine's RTL: 1,497 | closed on the bench | sign-off `bench`; specification, Throughput |
| bench, coverage, mutants | all pass | pass; engine mutant survivors 4 and 91 | closed | sign-off run, CI |

## Release 1.0

Release 1.0 is commit `9ecfa7d` with the databases of run
`closure-rebuild`: `make handoff HANDOFF_RUN=closure-rebuild` ran at that
commit on a clean tree, its checks passed again on the release files, and
its manifest names the commit and the run. The commits after it change
documents, move the library loading of the two OpenSTA scripts (flat
timing, clock figures) into one file, make the ring-port figures stop on a
warning from the integration SDC, and give the hand-off's clock figures the
hand-off's tile views; rerun on the same databases, all give the same
figures.

- Sign-off: `signoff run --record` gives SIGNOFF PASS on both levels (tile 27
  checks, engine 29), recorded then in `runs/signoff.csv` (its engine rows
  now hold run `clock-trunks`); `signoff run --release` gave SIGNOFF PASS on
  the tile (28 checks, its `record` check within 2% of the file) and on the
  engine (30 checks, likewise).
- Own checks, all passing on the same databases: tile clock, scan shift of
  both final netlists (4 tile chains, 17 engine chains, 26,846 flops), flat
  timing, engine and tile views against the routed levels, abutment of two
  engines from their views, abstracts abutted, SLVT share, utilization, SRAM
  hold buffers, the IR-drop sum, the gate-level reset simulation from
  random, all-ones and unknown starts, and the integration SDC's insertion
  against the final engine's clock arrivals.
- Hand-off: `make handoff HANDOFF_RUN=closure-rebuild` checks the views again
  on the release files and collects, in `build/handoff`, both levels' GDS,
  LEF abstract, late and early Liberty at SS, TT and FF, netlist, SPEF and
  pin order, and the engine's integration SDC for both modes, with a
  manifest that names the commit and the run. `doc/integration.rst` is the
  integration note. Netlists, GDS and SPEF are not committed; the hand-off is
  rebuilt from the checkout by `make signoff` and then `make handoff`.
- Open: see the section Open.

## Closed

- Specification, interface and review table (`doc/`), with every review
  finding mapped to a test or a run.
- Reference model, bit-exact with the RTL on every bench case, with its own
  full-matrix check (`make model-check`, `make model-self-test`).
- RTL of every unit at full size, and the testbench: all twelve runs pass in
  sign-off's `bench` check, with 100% of lines and branches covered and the
  mutant bars met at both levels (tile 29 of 30, engine 28 of 30). The bench
  compares every traceback SRAM write with the model's words, so the
  band-end candidate exclusions, which the result ring cannot show, are
  covered: each of the four taken out of a copy of the PE fails 8 of the 12
  runs.
- Four-state reset simulation with the clock gates closed (`make xcheck`),
  and gate-level reset simulation of both final netlists of
  `closure-rebuild` from random, all-ones and unknown starts (review R4;
  `make gate-sim-random`, `make gate-sim-ones`, `make gate-sim-unknown`).
- Constraints for both levels and both modes, and the engine's integration
  SDC for both modes, whose insertion table equals the final engine's
  measured mean arrivals (`make clock-figures`, `make
  integration-insertion`).
- Both levels rebuilt from an empty build folder by the committed flow and
  signed off (run `closure-rebuild`): the tile in 53 minutes on 8 threads,
  figure for figure as in `slvt-rebuild`; the engine in 2 hours on 14
  threads. The flow repeats exactly on a pinned thread count.
- The tile at the 58% outline: an SLVT clock tree designed for the traceback
  rule (latest register 16.6 ps after the tb_data registers at SS, 20
  allowed), an ECO stage that resizes leaf drivers on the extracted wires
  where that gap exceeds 17 ps, its abstract and its SS, TT and FF views with
  an early model each, every corner written in a session of its own.
- The engine's clock: SLVT trees at both levels; a register tree built with
  the macros off the clock and early registers delayed by slew-sized delay
  buffers; a repeated tree for the twelve tiles, trimmed to within 6 ps; the
  levels balanced both ways and judged at SS and FF; the base buffers on a
  branch with its own root at the port, and each traceback SRAM on a join
  buffer of its own; on global-route wires the early-register rounds, the
  balance and the SRAM aim run again at both corners. Skew over all 26,630
  registers of both levels with the gated ones: 62.5 ps at SS, 71.1 ps at FF.
- The engine's ECO, two rounds on wires extracted in sessions of their own
  (`flow/engine/eco.tcl`, `eco_retime.tcl`): long clock trunks above late
  registers routed again on M6 and M7, tile trims taken out, slew and hold
  repaired, nets beside changed cells routed again on their guides, nets
  left without guides by the incremental global route given guides by hand
  before the detailed route (none were needed in `closure-rebuild`), and a
  stop on any net still open. Both reroutes ended with no violation.
- The walker's read mux split by column (RTL change after the freeze, with
  the global-route congestion report as its reason): each column's four banks
  are masked, shifted to a window of seven cells and registered beside the
  banks, so the engine's global route has no overflow (44,026 before).
- Layout and grid: die-edge pins one minimum width wide, four rows between
  the stacked base buffers, straps carried half a row into the tiles' halo,
  each SRAM's supply halo clear of the M5 and M6 straps, so the grid stage
  prints no PDN warning. Static IR drop: tile 0.23%, engine 0.96% on VDD and
  0.89% on VSS, sum 1.19% against 3%.
- Scan: 4 chains in the tile, 17 in the engine (16 on `clk` through three
  tile chains each, one on `cfg_clk`); every chain of both final netlists
  shifts a pattern end to end (`make scan-shift-tile`, `make
  scan-shift-engine`, 26,846 flops).
- Flat timing of both levels' netlists and extracted wires counts the
  engine's port budgets from the engine's own registers, as its sign-off
  does, judges skew over every register of both levels with the gated ones,
  and judges the SRAM pins against their writers (specification, SRAM clock
  window).
- Views: the engine's models agree with the routed engine within 8.0 ps and
  the tile's within 3.5 ps at every corner; two engines abutted from their
  views close both rings at SS, TT and FF; the abstracts of two abutted
  engines (and tiles) meet at every ring pin.
- CI runs the model check, the four-state reset simulation, the tile flow
  through chain stitching with its floorplan checks, the early sign-off runs
  of the placed tile and the synthesized engine, a check of the engine's flow
  settings, and the engine's bench, coverage and mutants.
- The steps that both levels repeat are shared procedures in `flow/common`,
  and a missing tile view stops an engine stage.

## Open

The tile of the current RTL passes the sign-off command; the engine of the
current RTL is not signed off (Status), and the engine that passed is run
`clock-trunks`' of the RTL before the paired CIGAR runs. `signoff/pending`
holds both.
What stays open, and the weaknesses that the runs showed:

- Flat setup and the tile views. The tile's Liberty views, written by
  OpenSTA's timing-model writer, give each input pin a scalar setup and hold
  constraint, the same at any input slew. The engine's flow keeps its nets
  under the kit's 320 ps slew limit only, and the two band-controller nets
  to the far tile of the lower row are buffered by chains of BUFx2 that
  reach the pins at 286.2 ps (`band_mode[1]`) and 173.1 ps (`band_move`),
  so flat timing, which times the tile's own input buffers at that slew,
  finds -51.9 ps where the engine's sign-off finds +8.5 (run record
  `clock-trunks`, Own checks). The tile's views now limit every input to
  80 ps of slew (commit `bb99d03`). In run `paired-runs` those nets reach
  `tiles[5]` at 50.9 ps, the move-select paths pass (+14.0 ps) and flat
  setup is -21.3 ps (TNS -287.4), the worst path launched late by that
  run's register tree.
- Register clock tree of run `paired-runs`. Its trunk from the `clk` port
  buffer to the ungated tree's root took two repeaters, and the walker's
  clock gate took its clock from that root through about 300 um of wire,
  west from the clock channel and back; on global-route wires the gate
  came at 324.9 ps and the walker's column stage at 688.6 ps, and the
  register rounds, aiming at the 90th percentile, delayed the rest of the
  tree after it (789 delay buffers, 1,061 hold endpoints). From that came
  the engine's misses: setup -5.7 ps at one ring output register, `clk`
  insertion 613.4 ps and IR drop 2.075% on VSS. The cts stage now joins
  each far clock gate to a nearby ungated net through delay buffers (commit
  `3afc388`); in run `gate-joins` the registers on global-route wires span
  467.1 to 571.2 ps at SS before the rounds (509.7 to 711.3 in
  `paired-runs`). The rounds still aim at the 90th percentile.
- Clock nets in the ECO's data-path slew fix. `flow/common/eco_repair.tcl`
  gives every net over the slew limit a BUFx4 RVT at its driver for its far
  loads, clock nets included. In run `gate-joins` it put one into the
  walker's clock tree (`net22012`, nine leaf buffers 290 to 312 ps of slew
  at SS on the routed wires) and the first ECO round's routes came to
  setup -105.1 ps. The tree builder's repeaters drive leaf buffers up to
  120 um apart, balanced on M5 estimates, and the ECO's clock steps look at
  register clock pins only. Next: clock nets out of that fix, a route on M6
  and M7 or a split for a tree net over the clock slew aim, and the ECO
  rounds again from the clean detailed-route database.
- Result FIFO to ring outputs. The result FIFO stands in the west region
  and the result ring's output registers at the east edge, so its words
  cross the die in one cycle (eleven repeaters, about 520 ps of wire); the
  FIFO registers are clocked after the port registers (544.3 against 466.9
  ps at SS on global-route wires of run `gate-joins`), behind two delay
  buffers of the tree stage's early-register rounds. These paths bind setup
  in both runs of the current RTL. The flavour step of commit `2862f07`
  slows the clock buffer of such a port register group (tried on the
  global-route database: -30.6 to -27.9 ps); no step takes a delay buffer
  out of the FIFO registers' clock.
- `flow/engine/retired/eco_drc.tcl` reroutes the two nets of the one M3
  marker of run `clock-trunks`' routed engine; it ran at commit `d4fc2b3`
  and is not part of the current flow.
- Clock tree on routed wires. Run `clock-trunks` took the insertion from
  671.7 to 512.7 ps at SS and the skew over both levels from 127.1 to 81.8
  ps, but the two ECO rounds' reroutes lost 53 and 39 ps of setup against
  what their repair had shown before legalization (+5.6 to -47.8 ps, +9.0
  to -30.0 ps) (run record
  `clock-trunks`), and the third step's flavour swaps had to recover 38.5
  ps on one fan-out tree; the margin of the final database (+8.5 ps) rests
  on four SLVT swaps.
- The engine's third ECO step (`flow/engine/eco_flavour.tcl`) swaps flavours
  for port register clocks, setup and slew as well as hold. Its port clock
  swaps mend on the routed database what the global-route rounds cause
  (port registers behind late-round delay buffers), so they are a fix at
  the wrong depth; in run `clock-trunks` no port register clock net was
  early and the step swapped no clock buffer.
- The step was renamed and restructured (commit `9e29714`) without a run,
  and stopped on its first setup swap in `clock-trunks` (a global read as a
  local); commit `ed796cf` mends it. No test runs the step outside a full
  engine build.
- Written twice: the global-route stage's trunk round and the cts stage's
  clock-gate search (`clock_gate_cells`) walk the clock tree as
  `tree_buffers` in `flow/engine/clock_registers.tcl` does; one procedure
  would serve all three, at the cost of an engine rebuild from the register
  tree. In `flow/engine/eco_flavour.tcl` the setup swap of port register
  clock buffers (commit `2862f07`) repeats the early-group swap loop above
  it (slower flavour, twice at most, group offsets and timing state
  checked); one procedure taking the measure would serve both. Neither has
  run in an engine build since the setup swap was added.
- SRAM clock aim at the west. The global-route stage's SRAM rounds leave
  six SRAMs (three base buffers, `traceback[4]` both banks,
  `traceback[8].even_bank`) under the 60 ps aim; flat timing gives the
  advance over their writers from 15.0 ps at SS, and the SRAMs' input hold
  (+9.7 ps at FF) passes.

- Branch walk coverage. The zdrop case reaches every branch class that the
  model can build: a branch meeting the main walk in H, E or F, one walking
  back to its anchor, one in chunk 2 of a three-chunk job, the maximum on the
  cut cell, and a raised maximum on the main walk with a later chunk below
  it. A deletion across a cut is reached; an insertion across a cut cannot
  be built, since on anti-diagonal 512 the deletion of the same length ties
  it and wins as the lower PE. The bench's collector check runs on the case
  files and on the RTL's words, and requires the RTL's words to cover every
  class count that the case files hold.
- A gap across a cut is charged its open again in the next chunk, since
  every chunk starts in state H at its anchor (specification, Chunk end).
  Such an alignment scores one gap open below the single-gap path over the
  whole matrix (564 against 568 in the zdrop case's deletion-across-the-cut
  job). The engine does not carry the gap state across a cut.
- Bring-up sweep. `+test=rearm` places the second reset densely over about
  380 ns after the first release and uses one `cfg_clk` phase a run
  (`+seed=N` draws others; 78 seeds passed on the current RTL, outside the
  sign-off run). It checks the disarm window with descriptors that must
  pass untaken and ten early-ARM trials; an arm accepted while locked and
  an ARM kept across the epoch flip both fail it, and pass `+test=resets`.
- The `cfg_clk` domain keeps the two-register synchronizer, whose assertion
  reaches the register port with the pin (interface, Register port).
- The third synchronizer register alone resolves the assertion of `rst_n`;
  no MTBF figure is given.

- SRAM clock aim. The tree aims every SRAM 60 to 80 ps ahead of its writers
  at SS; on the final engine of `closure-rebuild` the advance runs from 47.2
  to 99.7 ps at SS (flat timing). The window that binds is the one the
  specification derives (SRAM clock window): the SRAMs' input hold (+7.9 ps
  at FF), read hold (+149.4 ps) and input setup (+70.5 ps) all pass, so the
  aim's spread is reported, not judged. The ECO rounds move tile trims and
  clock trunks after the SRAMs were aimed and do not aim them again.
- Clock predictions in the ECO. The first round's trunk reroute predicted
  371.5 ps for the latest register at FF from scaled wire delays; routed it
  came to 391.2 ps (388.1 against 357.1 in `slvt-rebuild`). The skew over
  both levels stays within 100 ps (71.1 ps at FF, flat), but the trunk model
  is optimistic by about 20 ps.
- Clock estimates. The tree stage balances on placement estimates with M5
  wires, and the global-route stage balances again on global-route wires.
  In run `leaf-parents` the router's guides detour the trunk nets in the
  central band, so its wires put the latest register 198 ps after the tree
  stage's; the extracted routed tree came 53 ps later than the placement
  estimate on average and 144 ps at worst (a separate route of the same
  tree without the global-route rounds: 466.0 to 614.0 ps at SS). The
  re-hung leaves also added one long branch to a trunk net. The next build
  hangs moved leaves only through repeaters and moves the early-register
  rounds onto the ECO stage's extracted wires.
- Margins at FF: port registers 49.5 ps from the mean clock arrival against
  55.6 ps allowed, hold +9.9 ps in the engine's sign-off and +7.9 ps flat.
- The sign-off command reads one Liberty a corner for the tile, so the
  engine's sign-off takes the tile's early model at FF, where hold binds, and
  reads setup at FF from the early arcs too. Flat timing on both netlists
  covers the late arcs at SS.
- Written twice: the engine's global-route stage runs its own two-corner
  early-register rounds beside `delay_early_registers` in
  `flow/common/stages.tcl` (SS only, used by the tile); one procedure taking
  the corners would serve both, at the cost of a tile rebuild.
- Known test gaps: tile mutants 12 and 101 survive (12 needs a difference
  beyond the reach of in-band scores, 101 is overridden by the edge rules).
  The engine's mutants were drawn again for the mended RTL. At commit
  `3c3d917` 4, 91 and 103 survived; with the bench of commit `9f15f9b` only 4
  and 91 survive (CI at `b0f33e5`). 4 sets bit 4 of the overflow count's
  adder input, whose only reader is the change test behind the `OVERFLOW`
  flag, which every increment still passes; 91 holds the best reduction's
  valid high, which the band's move rules already keep high on every swept
  anti-diagonal.
  No port test was found for them. The gate-level runs use own behavioural
  models of the eight sequential cells, whose start state the kit's UDPs
  cannot take. The workload run's traceback words are not compared.
- Case files are generated by `model/make_cases.py` and committed with it;
  the Z-drop case's traceback file (`tests/cases/zdrop.tbw`) is 4.1 MB, the
  largest file in the repository, since it holds every SRAM word of 43
  jobs.
- Run `clock-trunks` built both levels from an empty build folder by the
  flow of commit `4da0149`. The third ECO step was mended (commit
  `ed796cf`) and the DRC stage added (commit `d4fc2b3`) after the run had
  reached them; each ran, with the stages after it, on the run's own
  databases. The DRC stage names the one marker and the two nets of this
  layout: on another layout it must be given that layout's markers or
  none, since it would reroute the two named nets wherever they exist.
- The sign-off `drc` check runs the deck on 396 of the engine's 1,980
  windows; the `routing` check, over the whole die, found the same single
  marker before the DRC stage and none after it.
- The kit's SRAMs have a typical-only Liberty (a 10% derate serves the other
  corners) and no layout: the GDS holds them as empty cells, and every figure
  on an SRAM path is an estimate (`doc/integration.rst`, Estimates).
- CI passed from a clean clone at commit `a08d380` in 11.5 minutes with
  eight threads (15.0 with four at `c76fb3c`); the mutants take most of it,
  so the aim of about 20 minutes has little room. Engine mutant survivors
  are 4 and 91, as listed above.

## RTL freeze

The RTL is frozen at commit `20fd2b6`, whose change (a register stage in
front of the best-cell reduction) the placed engine's worst paths called for.
After it, an RTL change needs a reason from a report, a review or a failing
test, and is named in the commit that makes it. Changes since the freeze:

- The walker's read mux split by column with a register stage beside each
  column's four banks, a window of seven cells and one more cycle of walk.
  Reason: the global-route congestion report of run engine-24pe-route
  (44,026 overflow on the walker's nets, 3,072 SRAM output bits into one
  mux). The stall case of the bench gained short bursts of a full result
  ring, since a column stage that did not hold in a stalled cycle passed the
  old case.
- The walker's second head (the branch from the running maximum) and its
  run queue, the band controller's record of a maximum raised in
  the chunk, bit 41 of the CIGAR run word. Reason: a failing case, the
  maximum (184,184) of a Z-drop job off the walk of its cut chunk, now in
  the zdrop case and the bench's collector check (review D4).
- The reset word waits for the `clk` domain's unlock. Reason: two close
  `clk` resets hung the bring-up (`+test=rearm`, review F1).
- A third register in the `clk` reset synchronizer. Reason: the stations'
  insert and take decisions saw the asynchronous assertion of `rst_n`
  (`make ring-reset-timing`, 71 paths on the design before, review F2).
- A reset on the walker's run counters and run operations. Reason: `make
  gate-sim-unknown` failed on the final netlists of run `zdrop-rebuild`
  (five unknown run-length bits in the first CIGAR word); on the
  synthesized netlist it fails without the reset and passes with it.
- CIGAR words carry two runs, sent in pairs from a seven-entry run queue,
  so that with no ring contention the walk never stalls. Reason: a cut
  chunk whose main walk and branch both close short runs took 1,731 cycles
  against the 1,700 allowed (the workload's ninth job, review F5), and a
  walker that sends one run a word cannot hold the limit for a chunk of
  more than about 880 runs, while a chunk can send 1,023. The ninth job's
  chunk takes 1,346 cycles now (`+test=workload`).
- The walker's next position, run operation and run count are kept nets
  that the reset alone gates, and the position adds its step. Reason: `make
  gate-sim-unknown` failed on the final and the synthesized netlists of run
  `paired-runs` (`result_out_valid` unknown at `clk` cycle 1742), where
  synthesis had folded the reset into next-state logic that feeds the
  register's output back (review F6; `make gate-sim-unknown-synth`).

## Own checks

The sign-off command is the project's sign-off. These scripts cover what it
does not measure; each has a target that shows it failing on a bad input.

| check | target | bad input |
|---|---|---|
| tile clock: insertion, skew, latest register after tb_data (review D5) | `make tile-clock-check` | `make tile-clock-bad` |
| scan shift through every chain of the final netlists | `make scan-shift-tile`, `make scan-shift-engine` | `make scan-shift-bad` |
| flat timing of both levels' netlists and parasitics, SS and FF | `make flat-timing` | `make flat-timing-bad` |
| engine views against the routed engine, within 10 ps | `make views-agree` | `make views-agree-bad` |
| two abutted engines timed from their views | `make abutment` | `make abutment-bad` |
| SLVT share, utilization, SRAM hold buffers, IR-drop sum | `make own-checks` | `make slvt-share-bad` and the like |
| floorplan and scan targets of the placed levels | `make tile-ci`, `make engine-check-floorplan` | `make tile-check-floorplan-bad` |
| engine flow settings against the floorplan and scan targets, without placement | `make engine-check-settings` | `make engine-check-settings-bad` |
| tile views against the routed tile, within 10 ps | `make tile-views-agree` | `make tile-views-agree-bad` |
| abstracts of two abutted engines (and tiles) meet at every ring pin | `make abstract-abutment` | `make abstract-abutment-bad` |
| pin order of each level from its final database | `make handoff` | `make pin-order-bad` |
| integration SDC insertion against the final engine's mean clock arrivals (`make clock-figures`) | `make integration-insertion` | `make integration-insertion-bad` |
| `rst_n` reaches only the `clk` reset synchronizer's first registers (review F2) | `make ring-reset-timing` | `make ring-reset-timing-bad` |
| gate-level reset simulation of both final netlists, and from unknown flops of both synthesized netlists | `make gate-sim-random`, `make gate-sim-ones`, `make gate-sim-unknown`, `make gate-sim-unknown-synth` | `make gate-sim-bad`; `make gate-sim-unknown-synth` failed on the RTL before commit `8024fc5` |
| traceback words in the engine bench | sign-off `bench` | `make traceback-bad` |

The scan shift simulation needs Icarus Verilog 13 or Verilator; the older
Icarus 12 leaves inputs of the kit's flop models undriven, and the script
then stops.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (with floorplan and clocking), interface, review table |
| `model/` | bit-exact reference model, its full-matrix check, the case generator |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | engine testbench, scan shift testbench, models of the two SRAM macros |
| `tests/` | generated bench cases and traceback words (`tests/cases`), the four-state reset check, the gate-level reset simulation (`tests/gate`) |
| `constraints/` | SDC by level and mode (`func`, `shift`), and for the views |
| `flow/` | ORFS synthesis settings and the own Tcl stages of each level |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | own checks that the sign-off command does not make |
| `runs/` | run table, sign-off record and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, KLayout,
Verilator, Icarus Verilog 13, and Python 3.11 (standard library only).

## Commands

The test command, which `.ci/run` calls:

    make ci

It runs the model's full-matrix check, the four-state reset simulation, the
tile flow through global placement and chain stitching with its constraint,
supply and floorplan checks, and the early sign-off run of the placed tile.
It checks the engine's flow settings against the floorplan and scan targets
(`make engine-check-settings`), synthesizes the engine and runs the early
sign-off run on that netlist (`make engine-early`); both early runs must end
in SIGNOFF PARTIAL. It runs the gate-level simulation from unknown flops
on the synthesized netlists of both levels (`make gate-sim-unknown-synth`).
Last comes `signoff run` of the engine with
`lock,design,bench,coverage,mutants`. Each of these checks is also shown to
fail on a bad input. `.ci/run` runs make with two jobs, and passed from a
clean clone with an empty HOME at commit `bd8a485` in 29.3 minutes with
`NUM_CORES=4` (32.2 minutes at `3afc388`, beside an engine run on 12
threads).

`make signoff` rebuilds both levels from the checkout to GDS and views, runs
`signoff run` on the tile and then the engine, and then the own checks above.
It takes hours and runs outside CI. Other targets: `make tile`, `make
tile-views`, `make engine`, `make engine-views`, `make cases`, `make
model-self-test`, `make xcheck`. `make tile` mends the latest register after
the tb_data registers on the routed tile's extracted wires in its ECO stage
(`flow/tile/eco.tcl`) and routes the tile again. `make engine` runs the engine's stages in
order; after detailed routing, the wires are extracted in a session of their
own and the ECO stage (`flow/engine/eco.tcl`, then `eco_retime.tcl` on the
first round's own extracted wires) mends the clock, slew and
timing misses that the extracted wires show; each round gives nets that its
incremental global route leaves without guides guides by hand before its
detailed route, and ends by routing again any net still without wires, or
stopping (`eco_opens.tcl`), before the final stage. `build/`
is made on first use; keep it out of the repository.

After `make signoff`, `make handoff HANDOFF_RUN=NAME` runs the view checks
again on the release files (views agree, abutment, tile views agree,
abstracts abutted, integration SDC insertion) and collects the hand-off in
`build/handoff` with its manifest (`doc/integration.rst`, Hand-off). `make
clock-figures` writes the final engine's clock arrivals at SS, TT and FF
(`build/engine/clock_figures`), from which the integration SDC's insertion
table is taken. The steps of `make signoff`, run one by one in run `clock-trunks`, took about 6 hours on 15 cores:
tile 49 minutes (8 threads), engine 3 hours 20 minutes to the third ECO
step and 30 more for the DRC stage and the final stage (12 threads), the
tile's sign-off 24 minutes (3 threads) and the engine's 48 (11 threads),
besides the own checks.
