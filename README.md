# gananoque-aln

The difference-encoded banded aligner engine of a long-read mapping
accelerator: one arrayable macro on ASAP7 at 900 MHz. Twelve hardened tiles of
24 processing elements sweep a band of 288 cells along the anti-diagonals of
the affine-gap matrix, one anti-diagonal per cycle, and store 4 traceback bits
per cell in 24 traceback SRAMs. A walker turns the traceback into CIGAR runs
on a 64-bit result ring; jobs arrive on a 128-bit feed ring, and a register
port on an asynchronous 100 MHz clock configures the engine.

![The routed engine: tiles in two rows facing the traceback SRAM row, west region at the left](doc/images/engine_routed.png)

The routed engine of run `slvt-rebuild` at the outline limit (650.86 x
291.87 um): twelve tiles in two rows, the 24 traceback SRAMs in the central
band, the base buffers and control in the west region. The routed tile of
the same run is in `doc/images/tile_routed.png`, the placed engine in
`doc/images/engine_placed.png`.

The locked limits hold an outline goal at each level: a tile die of at most
7,970 um2 (58% utilization) and an engine die of at most 190,600 um2. Both
levels are being rebuilt from an empty build folder at these outlines, with
the clock trees of both levels in SLVT cells (run `slvt-rebuild`, from commit
`9d75711`):

- The tile is **signed off** at the new outline: rebuilt to GDS and views at
  89.10 um square (7,939 um2, 58.5% utilization), clock insertion 182.7 ps at
  SS. `signoff run signoff/tile.toml --record` gives SIGNOFF PASS (27 checks,
  commit `68147b0`), recorded in `runs/signoff.csv`; its own checks (tile
  clock, scan shift, tile views within 10 ps) pass.
- The engine is **not signed off at the current limits**. Its last
  sign-off, SIGNOFF PASS at commit `04e6f83` on the database of run
  `engine-24pe-eco`, has a die of 194,897 um2, over the new limit. The
  rebuilt engine's floorplan is 650.86 x 291.87 um (189,967 um2), and its
  grid stage prints no PDN warning. In `clean-rebuild` its skew over both
  levels came to 105.4 ps at FF once routed, since the tiles' RVT trees
  shrank from SS to FF far more than the engine's SLVT tree; with SLVT trees
  at both levels the final stage report of `slvt-rebuild` gives 58.1 ps at
  SS and 79.4 ps at FF, setup +17.2 ps and hold +8.6 ps. That final database
  held one net without wires, left by the second ECO round; the round now
  mends such nets, and was running again at commit `825923f` (see Open).

## Targets and measured results

The RTL is frozen at commit `20fd2b6`, with one change since (see RTL
freeze). Each figure names the run record in `runs/` or the check that made
it. Tile figures come from run `slvt-rebuild` and its sign-off run. Engine
figures come from run `engine-24pe-eco` at the previous outline (the ECO
stage of commit `90fe89e` on the routed engine of run `engine-24pe-ports`),
its sign-off run at commit `04e6f83` and the own checks on its database;
flat timing and the SRAM window were measured again on those databases with
the flat script of commit `5fd79f7`. They stand until the rebuilt engine is
routed.

| target (specification) | limit | measured | source |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0 | tile +7.3 ps in its sign-off run; engine +17.7 ps at SS in its sign-off run (tiles by their views; +142.4 ps at TT, +193.9 ps at FF), flat on both extracted netlists +7.3 ps | `slvt-rebuild`; `engine-24pe-eco`, engine sign-off `slack`, `make flat-timing` |
| hold at FF | slack >= 0 | tile +9.5 ps in its sign-off run; engine +0.9 ps at FF in its sign-off run (+12.1 ps at TT, +20.3 ps at SS), with the tile's early model +2.0 ps through the tile outputs (+10.0 ps from the late model); flat -0.6 ps (TNS -1.5 ps) into `traceback[7].odd_bank` (missed; see Open) | same |
| uncertainty setup / hold | 33 / 8 ps | in every SDC; both levels' `sdc` checks pass | `constraints/` |
| ring port delays | 722 ps in and out | two abutted engines from their views: ring setup +525.0 ps at SS, hold +136.4 ps at FF | `make abutment` |
| port registers against the mean clock arrival | 5% of the period, 55.6 ps | 24.7 / 35.9 / 43.5 ps at SS / TT / FF (69.9 ps at FF before the ECO) | engine sign-off `clocks` |
| clock slew at TT | 60 ps | 52.7 ps at worst over 4,394 clock pins (64.0 ps before the ECO) | engine sign-off `clocks` |
| register port delays | 5 ns each way | constrained; see the engine's sign-off run | `constraints/engine_ports.tcl` |
| cells per cycle | 12 x PEs per tile | 288 (24 PEs a tile, an accepted size) | specification, Sizing |
| chunk, start to last result word | at most 1,700 cycles | 1,345 (`bench_chunk_cycles`) | engine sign-off run |
| tile outline | square, 58%, die at most 7,970 um2 | 89.10 um square die (7,939 um2), 58.5% | `slvt-rebuild`, final stage report |
| tile routing layers | M1 to M6 | M2 to M6, 0 DRC violations after the ECO's reroute | `slvt-rebuild` |
| engine outline | about 2:1, die at most 190,600 um2 | rebuilt floorplan 650.86 x 291.87 um (189,967 um2, 2.23:1); `engine-24pe-eco` 660.42 x 295.11 um (194,897 um2, over the limit) | `slvt-rebuild`, `engine-24pe-eco` |
| engine routing | M1 to M7, clean | global route 0 overflow, detailed route 0 violations (`engine-24pe-ports`); the ECO's reroute 0 violations after 11 iterations; sign-off routing, drc and lvs pass | `engine-24pe-eco` |
| channels between tiles | at most 10 um | 7.97 to 8.02 um | same, placed report |
| ring pins matched west and east | offset and layer | 204 pairs, 0 differ | same |
| clock insertion in a tile / from the engine pin | 350 / 595 ps | tile 182.7 ps at SS (SLVT tree; 265.1 ps with RVT in `clean-rebuild`); engine 519.3 ps at SS, flat over the registers of both levels | `slvt-rebuild`; `engine-24pe-eco`, `make flat-timing` |
| clock skew in a tile / across the engine | 80 / 100 ps | tile 24.2 ps at SS, 19.5 ps at FF (`slvt-rebuild`); engine, flat over every register of both levels with the clock-gated ones (1,015 behind the engine's gates), 87.1 / 85.3 ps at SS / FF (`engine-24pe-eco`); at the outline limit 58.1 / 79.4 ps in the final stage report of `slvt-rebuild`, before its open-net mend and not yet flat | same; `slvt-rebuild` |
| chain-neighbour tiles within 20 ps (review R2) | 20 ps | tile clock pins within 8.5 ps at SS and 13.8 ps at FF on the extracted engine (23.6 ps before the ECO) | `engine-24pe-eco` |
| tile flops after traceback registers (review D5) | at most 20 ps | 16.6 ps at SS, 15.4 at TT, 14.6 at FF | `make tile-clock-check`, `slvt-rebuild` |
| SRAM clock window (review R8, specification SRAM clock window) | input hold and read hold at FF, input setup at SS, all >= 0 | input hold -0.6 ps (missed), read hold +152.6 ps, input setup +84.4 ps; advance over the data writers 8.4 to 162.3 ps at SS against the tree's aim of 60 to 80 ps | `engine-24pe-eco`, `make flat-timing` |
| hold buffers at the SRAM inputs (review R8) | about one an input | 2,112 buffers and delay cells on 3,608 inputs (0.59 an input) | `make sram-hold-buffers` |
| SLVT share | at most 25% of cells | tile 4.1% (`slvt-rebuild`, final stage report), engine 4.3% (`engine-24pe-eco`) | `make slvt-share` |
| static IR drop | tile 1.0%, engine 2.0%, sum 3% | tile 0.23% (`slvt-rebuild`); engine 1.14% on VDD, 0.82% on VSS (`engine-24pe-eco`) | sign-off `ir` |
| Liberty views agree with the routed engine | within 10 ps | 8.0 ps at SS, 6.4 at TT, 5.0 at FF at worst, over 481 timed port bits (6 register write-data bits reach no register) | `make views-agree` |
| two abutted engines close the ring | every corner | pass at SS, TT and FF | `make abutment` |
| cells, tile / top | estimates 26,000 / 16,000 | 33,559 / 29,360 synthesized; tile 35,369 routed (`slvt-rebuild`), top 38,411 after the ECO of `engine-24pe-eco` | sign-off `size`, stage reports |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | pass; 100% lines and branches; tile 29 of 30 / 19 of 20, engine 28 of 30 / 17 of 20 with the traceback-word check | sign-off runs |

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
  and gate-level reset simulation of both final netlists from random,
  all-ones and unknown starts (review R4; `make gate-sim-random`, `make
  gate-sim-ones`, `make gate-sim-unknown`, run on the databases of
  `engine-24pe-eco`).
- Constraints for both levels and both modes.
- The tile at the 58% outline from synthesis to GDS (runs `clean-rebuild`
  and `slvt-rebuild`): an SLVT clock tree designed for the traceback rule
  (latest register 16.6 ps after the tb_data registers at SS, 20 allowed),
  an ECO stage that resizes leaf drivers on the extracted wires where that
  gap exceeds 17 ps (none needed it in `slvt-rebuild`; 21.4 to 17.3 ps in
  `clean-rebuild`), its abstract and its SS, TT and FF views with an early
  model each, every corner written in a session of its own.
- The steps that both levels repeat are shared procedures in `flow/common`
  (early-register rounds, repair after the tree and after global routing,
  stage timing reports, timing views with early models, the ECO session and
  its repair and reroute). A missing tile view stops an engine stage.
- Scan: 4 chains in the tile, 17 in the engine (16 on `clk` through three
  tile chains each, one on `cfg_clk`); the tile's chains shift a pattern end
  to end on the final netlist (`make scan-shift-tile`).
- The walker's read mux split by column (RTL change after the freeze, with
  the global-route congestion report as its reason): each column's four banks
  are masked, shifted to a window of seven cells and registered beside the
  banks, so the engine's global route has no overflow (44,026 before).
- At the previous outline, the engine routed to GDS, with its abstract and
  its SS, TT and FF views, each written in a session of its own (run
  `engine-24pe-ports`): global
  route without overflow and detailed route without violations. Its clock: a
  register tree built with the macros off the clock, early registers delayed
  towards the 99th percentile by delay buffers sized for clock slew, a
  repeated tree of its own for the twelve tiles trimmed to within 6 ps, a
  branch of that tree to the base buffers, and each SRAM on a join buffer of
  its own beside the driver of the net it joins.
- Fixes for the layout and grid misses of the first routed run: die-edge pins
  one minimum width wide (the deck's width rules bar even multiples; 648
  markers before, none now in the 402 windows the deck ran), four rows
  between the stacked base buffers (2 spacing violations before, none now),
  and the engine's straps carried half a row into the tiles' halo so that
  the rail under the upper tiles takes its vias (VSS drop 3.89% before,
  0.83% now). Sign-off's routing, drc, lvs and ir items pass on the engine.
- The ECO stage on the routed engine (`flow/engine/eco.tcl`, in the chain
  since commit `90fe89e`; run `engine-24pe-eco`). On wires extracted in a
  session of its own it routes the east ring-output branch's two long clock
  nets again on M6 and M7 (port registers 43.5 ps from the mean at FF,
  69.9 ps before), takes 13 of the tiles' trims out (tile clock pins within
  8.5 ps at SS, 23.6 ps before), gives the five register clock pins over the
  clock slew limit a buffer of their own, buffers one long scan hop, and
  repairs hold and setup (142 hold buffers). Nets that pass within 0.5 um of
  a changed cell are routed again on their guides; detailed routing ends
  with no violation. The engine's sign-off run on its database gave SIGNOFF
  PASS (29 checks) under the limits of that time: setup +17.7 ps at SS, hold
  +0.9 ps at FF, no slew or capacitance miss, clock slew 52.7 ps at TT.
- Static IR drop at both levels within the specification: tile 0.23% (`slvt-rebuild`), engine
  1.14% on VDD and 0.82% on VSS (run `engine-24pe-eco`), sum 1.37% against 3%.
- Two abutted engines close both rings at every corner from the engine's
  views (`make abutment`), and the views agree with the routed engine within
  10 ps at SS, TT and FF (`make views-agree`). Hold buffers at the SRAM inputs
  stay under one an input (review R8). All 17 engine chains shift a pattern
  end to end on the routed netlist (`make scan-shift-engine`, 26,846 flops).
- The engine's grid at the new outline: each SRAM's supply halo clears the
  M5 and M6 straps, and the core's east edge clears the last M5 strap pair,
  so the grid stage prints no PDN warning (PDN-0110 left 84 crossings without
  a via in `engine-24pe-eco`).
- Flat timing counts the engine's port budgets from the engine's own
  registers, as its sign-off does, and judges skew over every register of
  both levels with the gated ones; the SRAM pins are judged against their
  writers (specification, SRAM clock window).
- CI runs the early sign-off run of the synthesized engine and a check of the
  engine's flow settings against the floorplan and scan targets.
- Hand-off: `make handoff HANDOFF_RUN=...` collects both levels' GDS,
  abstracts, late and early Liberty at SS, TT and FF, netlists, SPEF, pin
  order and the integration SDC with a manifest, once the view checks pass
  (`doc/integration.rst`). It has not been run on a signed-off database at the
  new outline.

## Open

Every open item of the own checks stands in `signoff/pending` with its
figure. In order of the work:

- The engine at the outline limit (run `slvt-rebuild`) is routed and
  through both ECO rounds, but not signed off. With SLVT trees at both levels
  and the clock judged again on global-route wires, its final stage report
  gives the skew over both levels as 58.1 ps at SS and 79.4 ps at FF (105.4
  ps at FF in `clean-rebuild`), setup +17.2 ps and hold +8.6 ps. Flat timing
  then stopped on a driver without parasitics: the second ECO round had left
  one net (`result_station/fifo/_00275_`, given a hold buffer) without wires
  or guides, an open net in the final database. The ECO rounds now route such
  nets again, with guides by hand where the incremental global route gives
  none, or stop (`flow/engine/eco_opens.tcl`); the second round, the final
  stage, the views, sign-off and the own checks on the engine run again from
  there.
- The tree stage of `slvt-rebuild` ran with the first form of the level
  balance and the global-route stage with the later one (commits in the run
  record), so its databases are not yet the output of one commit; the
  closing `make signoff` from an empty build folder is still to run.
- SRAM clocks on global-route wires: five SRAMs stand less than 60 ps ahead
  of their writers at SS. The base buffers hang on a branch of the tiles'
  tree, which the level balance delays; traceback bank 6 (odd) comes 52.3 ps
  after its writers at FF. Hold repair covers their inputs. The tree stage
  now gives the base buffers' branch a root of its own at the port, so that
  the balance moves it with the engine's registers; `slvt-rebuild`'s tree
  stage ran before that change.
- Flat timing (`make flat-timing`) on the databases of `engine-24pe-eco`:
  hold misses by 0.6 ps at FF into `traceback[7].odd_bank` (its clock joins
  tile 8's leaf net and comes 27.9 ps after the writer at FF). The tree stage
  no longer joins SRAMs to the nets between a tile's leaf buffer and its
  clock pin, and the engine's hold repair now reads the tile's early models,
  which give this path's tile output its early arrival.
- SRAM clocks (review R8). The tree aims each traceback bank 70 ps ahead of
  the middle of its tile's tb_data registers; on `engine-24pe-eco` the
  advance over the data writers ran from 8.4 to 162.3 ps at SS. The window is
  now derived from what bounds it (specification, SRAM clock window) and
  judged by the input and read slacks; the input hold above is its miss.
- The sign-off command reads one Liberty a corner for the tile, so the
  engine's sign-off takes the tile's early model at FF, where hold binds, and
  reads setup at FF from the early arcs too.
- Known test gaps: tile mutants 12 and 101 and engine mutants 3, 7, 92, 104
  and 110 survive; 12 needs a difference beyond the reach of in-band scores,
  101 and 7 are overridden by the edge rules, 110 changes no value after the
  sweep, and 3, 92 and 104 changed no run by hand. The gate-level runs use
  own behavioural models of the eight sequential cells, whose start state the
  kit's UDPs cannot take. The workload run's traceback words are not
  compared.
- CI took 19.0 minutes with four threads at commit `2d56e11` (25.9 at
  `15f0ca9`); the mutants take 13 of them, so the aim of about 20 minutes
  has little room.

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
| gate-level reset simulation of both final netlists | `make gate-sim-random`, `make gate-sim-ones`, `make gate-sim-unknown` | `make gate-sim-bad` |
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
in SIGNOFF PARTIAL. Last comes `signoff run` of the engine with
`lock,design,bench,coverage,mutants`. Each of these checks is also shown to
fail on a bad input. `.ci/run` runs make with two jobs, and passed from a
clean clone with an empty HOME at commit `2d56e11` in 19.0 minutes with
`NUM_CORES=4` (mutants 13.1 minutes).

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
