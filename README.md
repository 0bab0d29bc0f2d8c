# gananoque-aln

The difference-encoded banded aligner engine of a long-read mapping
accelerator: one arrayable macro on ASAP7 at 900 MHz. Twelve hardened tiles of
24 processing elements sweep a band of 288 cells along the anti-diagonals of
the affine-gap matrix, one anti-diagonal per cycle, and store 4 traceback bits
per cell in 24 traceback SRAMs. A walker turns the traceback into CIGAR runs
on a 64-bit result ring; jobs arrive on a 128-bit feed ring, and a register
port on an asynchronous 100 MHz clock configures the engine.

![The routed engine: tiles in two rows facing the traceback SRAM row, west region at the left](doc/images/engine_routed.png)

The routed engine (run `engine-24pe-col`): twelve tiles in two rows, the 24
traceback SRAMs in the central band, the base buffers and control in the
west region. The routed tile is in `doc/images/tile_routed.png`, the placed
engine in `doc/images/engine_placed.png`.

The engine is **not signed off**. The tile is: `signoff run signoff/tile.toml`
gives SIGNOFF PASS on the routed tile (runs `tile-24pe-route`, and again on
a rebuild from an empty build folder at commit `f4f27d2`). The engine is routed to GDS for
the first time (run `engine-24pe-col`): global route without overflow after
the walker's read mux was split by column, detailed route with 2 spacing
violations where the stacked base buffers abut. Its sign-off run and the own
checks on it leave misses that are listed under Open and in
`signoff/pending`.

## Targets and measured results

The RTL is frozen at commit `20fd2b6`, with one change since (see RTL
freeze). Each figure names the run record in `runs/` or the check that made
it. Tile figures come from the tile's sign-off run (commit `a014cde`, the
same figures again on the rebuild at `f4f27d2`); engine figures from run
`engine-24pe-col` (commits `f4f27d2` to `00b5489`), its sign-off run and the
own checks on its routed database.

| target (specification) | limit | measured | source |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0 | tile +6.6 ps (signed off); engine met in its sign-off run (tiles by their views), flat on both extracted netlists -22.3 ps (TNS -368.7 ps) | `tile-24pe-route`, engine sign-off `slack`, `make flat-timing` |
| hold at FF | slack >= 0 | tile +8.5 ps (signed off); engine -7.9 ps on 9 of 12,633 endpoints in its sign-off run (ring inputs into the result station), flat -21.6 ps (TNS -1,068.3 ps) | same |
| uncertainty setup / hold | 33 / 8 ps | in every SDC; both levels' `sdc` checks pass | `constraints/` |
| ring port delays | 722 ps in and out | two abutted engines from their views: ring setup +493.7 ps at SS, hold +135.5 ps at FF | `make abutment` |
| register port delays | 5 ns each way | constrained; see the engine's sign-off run | `constraints/engine_ports.tcl` |
| cells per cycle | 12 x PEs per tile | 288 (24 PEs a tile, an accepted size) | specification, Sizing |
| chunk, start to last result word | at most 1,700 cycles | 1,345 (`bench_chunk_cycles`) | engine sign-off run |
| tile outline | square, 58% | 90.72 um square die (8,230 um2), 56.5% | `tile-24pe-route` |
| tile routing layers | M1 to M6 | M2 to M6, 0 DRC violations, drc and lvs pass | same |
| engine outline | about 2:1 | 660.42 x 295.11 um (194,897 um2, 2.24:1) | `engine-24pe-col` |
| engine routing | M1 to M7, clean | global route 0 overflow; detailed route 2 M4 spacing violations at the stacked base buffers | same |
| channels between tiles | at most 10 um | 7.97 to 8.02 um | same, placed report |
| ring pins matched west and east | offset and layer | 204 pairs, 0 differ | same |
| clock insertion in a tile / from the engine pin | 350 / 595 ps | tile 261.8 ps at SS; engine 573.4 ps at global route, 554.3 ps flat | `engine-24pe-col`, `make flat-timing` |
| clock skew in a tile / across the engine | 80 / 100 ps | tile 22.8 ps; engine over both levels 98.0 / 95.5 ps at SS / FF after the tree, 101.6 / 99.6 ps at global route (engine and tile registers, clock-gated ones aside); flat over every register 202.8 / 147.8 ps (missed) | same |
| chain-neighbour tiles within 20 ps (review R2) | 20 ps | 12.6 ps at SS, 10.5 ps at FF at the tile clock pins (global route) | `engine-24pe-col` |
| tile flops after traceback registers (review D5) | at most 20 ps | 18.2 ps at SS, 12.9 at TT, 11.2 at FF | `make tile-clock-check` |
| SRAM clocks ahead of their writers (review R8) | 60 to 80 ps | after the tree 22 of 24 traceback banks within 8 ps of a 70 ps advance, banks 7 10.8 and 12.4 ps late, query buffers 78.4 and 125.5 ps late; flat at SS 42.0 to 165.9 ps ahead (missed) | `engine-24pe-col`, `make flat-timing` |
| hold buffers at the SRAM inputs (review R8) | about one an input | 2,662 buffers and delay cells on 3,608 inputs (0.74 an input) | `make sram-hold-buffers` |
| SLVT share | at most 25% of cells | tile 3.9%, engine 4.5% | `make slvt-share` |
| static IR drop | tile 1.0%, engine 2.0%, sum 3% | tile 0.21%; engine 3.89% on VSS (missed), VDD within 2%; sum 4.10% (missed) | sign-off `ir` |
| Liberty views agree with the routed engine | within 10 ps | 8.5 ps at SS, 6.6 at TT, 5.1 at FF at worst, over 481 timed port bits (6 register write-data bits reach no register) | `make views-agree` |
| two abutted engines close the ring | every corner | pass at SS, TT and FF | `make abutment` |
| cells, tile / top | estimates 26,000 / 16,000 | 33,559 / 29,320 synthesized, top 38,692 at global route | sign-off `size`, stage report |
| bench, coverage, mutants | all pass, 90%, 85% / 70% | pass; 100% lines and branches; tile 26 of 30 / 19 of 20, engine 28 of 30 / 16 of 20 | sign-off runs |

## Closed

- Specification, interface and review table (`doc/`), with every review
  finding mapped to a test or a run.
- Reference model, bit-exact with the RTL on every bench case, with its own
  full-matrix check (`make model-check`, `make model-self-test`).
- RTL of every unit at full size, and the testbench: all twelve runs pass in
  sign-off's `bench` check, with 100% of lines and branches covered and the
  mutant bars met at both levels (tile 26 of 30, engine 28 of 30).
- Four-state reset simulation with the clock gates closed (`make xcheck`).
- Constraints for both levels and both modes.
- The tile from synthesis to GDS, with a clock tree designed for the
  traceback rule (latest register 18.2 ps after the tb_data registers at SS),
  its abstract and its SS, TT and FF views, each written in a session of its
  own: SIGNOFF PASS, recorded in `runs/signoff.csv`.
- Scan: 4 chains in the tile, 17 in the engine (16 on `clk` through three
  tile chains each, one on `cfg_clk`); the tile's chains shift a pattern end
  to end on the final netlist (`make scan-shift-tile`).
- The walker's read mux split by column (RTL change after the freeze, with
  the global-route congestion report as its reason): each column's four banks
  are masked, shifted to a window of seven cells and registered beside the
  banks, so the engine's global route has no overflow (44,026 before).
- The engine routed to GDS, with its abstract and its SS, TT and FF views,
  each written in a session of its own. Its clock: a register tree built with
  the macros off the clock, early registers delayed towards the 99th
  percentile, a repeated tree of its own for the twelve tiles trimmed to
  within 6 ps, and each SRAM on a join buffer of its own beside the driver of
  the net it joins.
- Two abutted engines close both rings at every corner from the engine's
  views (`make abutment`), and the views agree with the routed engine within
  10 ps at SS, TT and FF (`make views-agree`). Hold buffers at the SRAM inputs
  stay under one an input (review R8). All 17 engine chains shift a pattern
  end to end on the routed netlist (`make scan-shift-engine`, 26,846 flops).

## Open

Every open item stands in `signoff/pending` with its figure. In order of the
work:

- Engine timing on extracted wires. Sign-off's timing, with the tiles by
  their views, meets setup and misses hold by 7.9 ps at FF on 9 ring inputs
  into the result station; 35 pins exceed the 320 ps slew limit at SS (worst
  501.8 ps, the result station's output registers). Flat timing of both
  routed netlists (`make flat-timing`) misses setup by 22.3 ps at SS (TNS
  -368.7 ps) and hold by 21.6 ps at FF (TNS -1,068.3 ps); the tile-edge, turn
  and move-select paths pass. The repair at global route left +10.2 ps and
  -7.0 ps. The flat worst setup path is a ring input through eight hold
  buffers (about 250 ps) into the feed station's input register, whose clock
  (452.4 ps) is earlier than the register the budget counts from (555.3 ps):
  the ring input registers need a clock matched to the budget's reference.
  Then an ECO stage on the routed database, read with the extracted
  parasitics, for the slews and the rest.
- Engine clock. The early-register rounds bring the engine's registers up to
  the late east end (ring stations and the best-cell reduction's last stage,
  about 540 ps), which leaves 98 ps of skew over both levels at SS after the
  tree and 101.6 ps at global route, against 100 ps; flat over every register
  it reads 202.8 ps at SS. The east end needs an earlier branch rather than
  the rest a later one. The two query buffers were clocked 78.4 and 125.5 ps
  after their targets in this run; a branch of the tiles' tree to the base
  buffers (commit `b6ffb40`, trial run `engine-24pe-west`) brings all four
  within 6.2 ps but has not been routed. The traceback banks of tile 7 are
  10.8 and 12.4 ps late, one delay buffer's step.
- The committed clock stage is ahead of the routed engine: the branch to the
  base buffers (`b6ffb40`) and the clock nets' names (`7154ab8`) have not been
  through a whole run, and the final stage now stops on a net named like an
  instance instead of renaming it. `make engine` from this commit rebuilds
  from the clock stage.
- Detailed routing leaves 2 M4 spacing violations where the base buffers are
  stacked without a gap; the floorplan needs a gap between them.
- DRC of the engine's GDS: the width rules M4.W.3, M5.W.3 and M6.W.3 flag
  the die-edge pin shapes (356, 112 and 180 markers in the 402 windows the
  deck ran): the engine's pins are drawn an even multiple of the minimum
  width, which the tile's pins are not. Every other rule that the deck
  judges passes.
- Static IR drop of the engine: 3.89% on VSS (2.0% allowed), worst at the
  band's upper edge by tile 5's traceback banks; VDD is within the limit. The
  grid over the central band needs reading; with the tile's 0.21% the sum is
  4.10% against 3%.
- The engine's sign-off run on the routed database: lock, size, design,
  structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
  placement, grid, macros, lvs, parasitics, corners, power, sdc, constrained
  and exceptions pass (structure, crossings, equiv and rtl in runs of their
  own after the configuration named the crossings and held the tiles'
  rewired scan inputs); slack, electrical, clocks, routing, drc and ir are
  open with the figures above and in `signoff/pending` (SIGNOFF FAIL, run
  `engine-24pe-col`). Clock slew exceeds 60 ps at TT on
  29 of 4,394 clock pins (worst 126.0 ps, a column-stage register behind an
  early-register delay buffer), and the ring port registers' skew at FF
  reaches 60.7 ps from the mean on 80 of 440 (55.6 ps allowed).
- The tile's timing views carry the late clock-to-output in their early
  (hold) arcs; the engine's views add a second, early model for hold, the
  tile's do not yet.
- Known test gaps: the band-end candidate exclusions cannot be seen at the
  result ring, so the bench does not cover them. Four tile mutants and two
  engine mutants survive; each was shown by reasoning to change no result
  word (an ext_x or ext_y bit that the walker reads only in a state where the
  fallback gives the same step, a saturation that cannot be reached by
  in-band differences, an overflow-count bit whose count still changes at
  every increment, and a lag test that the edge-validity rule decides).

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
| `tests/` | generated bench cases (`tests/cases`), the four-state reset check |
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
supply and floorplan checks (each also shown to fail on a bad input), the
early sign-off run of the placed tile, and `signoff run` of the engine with
`lock,design,bench,coverage,mutants`. `.ci/run` passed from a clean clone
with an empty HOME at commit `0b1d8d0` (about 35 minutes on 4 threads).

`make signoff` rebuilds both levels from the checkout to GDS and views, runs
`signoff run` on the tile and then the engine, and then the own checks above.
It takes hours and runs outside CI. Other targets: `make tile`, `make
tile-views`, `make engine`, `make engine-views`, `make cases`, `make
model-self-test`, `make xcheck`. `build/` is made on first use; keep it out of
the repository.
