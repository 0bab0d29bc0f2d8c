# gananoque-aln

The difference-encoded banded aligner engine of a long-read mapping
accelerator: one arrayable macro on ASAP7 at 900 MHz. Twelve hardened tiles of
24 processing elements sweep a band of 288 cells along the anti-diagonals of
the affine-gap matrix, one anti-diagonal per cycle, and store 4 traceback bits
per cell in 24 traceback SRAMs. A walker turns the traceback into CIGAR runs
on a 64-bit result ring; jobs arrive on a 128-bit feed ring, and a register
port on an asynchronous 100 MHz clock configures the engine.

![The placed engine: tiles in two rows facing the traceback SRAM row, west region at the left](doc/images/engine_placed.png)

The placed engine (run `engine-24pe-route`): twelve tiles in two rows, the
24 traceback SRAMs in the central band, the base buffers and control in the
west region. The routed tile is in `doc/images/tile_routed.png`.

The engine is **not signed off**. The tile is: `signoff run signoff/tile.toml`
gives SIGNOFF PASS on the routed tile (run `tile-24pe-route`). The engine has been
placed, given its clock tree and globally routed; global routing ends with
overflow in the middle of the central band, where the walker's 24-bank
128-bit read mux gathers 3,072 SRAM output bits, so it is not detail-routed,
and has no GDS or sign-off run yet (see Open).

## Targets and measured results

The RTL is frozen at commit `20fd2b6` (see RTL freeze). Each figure names the
run record in `runs/` or the check that made it. Tile figures come from the
tile's sign-off run at commit `a014cde`; engine figures from the runs
`engine-24pe-route` (commit `82a8372`) and, for the clock tree,
`engine-24pe-cts2` (commit `6ae5b9e`).

| target (specification) | limit | measured | source |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 1.111 ns, slack >= 0 | tile +6.6 ps (signed off); engine +9.5 ps after the tree (placement estimate), -247.0 ps at global route before repair | `tile-24pe-route`, `engine-24pe-cts2`, `engine-24pe-route` |
| hold at FF | slack >= 0 | tile +8.5 ps (signed off); engine -39.0 ps after 5,924 hold buffers (placement estimate) | same, `engine-24pe-cts2` |
| uncertainty setup / hold | 33 / 8 ps | in every SDC; tile's `sdc` check passes | `constraints/` |
| ring port delays | 722 ps in and out | constrained; not yet judged on a routed engine | `constraints/engine_ports.tcl` |
| register port delays | 5 ns each way | constrained; not yet judged on a routed engine | same |
| cells per cycle | 12 x PEs per tile | 288 (24 PEs a tile, an accepted size) | specification, Sizing |
| chunk, start to last result word | at most 1,700 cycles | 1,344 (`bench_chunk_cycles`) | tile sign-off run |
| tile outline | square, 58% | 90.72 um square die (8,230 um2), 56.5% | `tile-24pe-route` |
| tile routing layers | M1 to M6 | M2 to M6, 0 DRC violations, drc and lvs pass | same |
| engine outline | about 2:1 | 660.42 x 295.11 um (194,897 um2, 2.24:1) | `engine-24pe-route` |
| channels between tiles | at most 10 um | 7.97 to 8.02 um | same, placed report |
| ring pins matched west and east | offset and layer | 204 pairs, 0 differ | same |
| clock insertion in a tile / from the engine pin | 350 / 595 ps | tile 261.8 ps at SS; engine 541.1 ps after the tree, 597.3 ps after the SRAMs join it (missed by 2.3 ps) | `engine-24pe-cts2` |
| clock skew in a tile / across the engine | 80 / 100 ps | tile 22.8 ps; engine over both levels 74.1 ps at SS and 93.0 ps at FF after the balance, 118.5 and 141.0 ps once the SRAMs join the tree (missed) | same |
| chain-neighbour tiles within 20 ps (review R2) | 20 ps | 5.9 ps at SS, 7.3 ps at FF at the tile clock pins | `engine-24pe-route` |
| tile flops after traceback registers (review D5) | at most 20 ps | 18.2 ps at SS, 12.9 at TT, 11.2 at FF | `make tile-clock-check` |
| SRAM clocks ahead of their writers (review R8) | 60 to 80 ps | 24 of 28 SRAMs within 8 ps of a 70 ps advance; two traceback banks 12.8 and 16.7 ps late, the two query buffers 73.0 and 113.4 ps late | `engine-24pe-cts2` |
| SLVT share | at most 25% of cells | tile 3.9%, engine 4.5% | `make slvt-share`, stage reports |
| static IR drop | tile 1.0%, engine 2.0%, sum 3% | tile 0.21%; engine not run | tile sign-off run |
| Liberty views agree with the routed engine | within 10 ps | not built: no routed engine | |
| two abutted engines close the ring | every corner | not run: no engine views | |
| cells, tile / top | estimates 26,000 / 16,000 | 33,559 / 26,518 synthesized | sign-off `size` |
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
- The engine through placement, its clock tree and global routing, with the
  clock structure designed at the engine: a register tree built with the
  macros off the clock, a repeated tree of its own for the twelve tiles
  trimmed to within 6 ps, the register tree delayed to meet the tiles'
  registers, and each SRAM clock pin hung on the net that clocks it 70 ps
  ahead of its writers.

## Open

Every open item stands in `signoff/pending` with its figure. In order of the
work:

- The walker's traceback read mux. Global routing of the engine ends with
  44,026 overflow (M4 26,164, M2 9,522, M6 8,065), nine tenths of it between
  x = 200 and 450 um in the central band, on the walker's nets: 3,072 SRAM
  output bits converge on one 24-bank mux in a band with 13.5 um of cell rows
  on each side of the SRAM row. The fix is an RTL and floorplan change, the
  mux split into a tree along the band with a stage next to each bank pair
  and a pipeline register where it meets the walker. Detailed routing
  refuses a route with overflow (`FLW-0140`), so the engine has no GDS,
  views or sign-off run yet, and the flat timing, the engine's scan shift on
  its final netlist, `views-agree`, `abutment` and the IR-drop sum wait for
  it.
- Engine clock. The balance between the engine's registers and the tiles'
  now looks at SS and FF together (the engine's SLVT tree and the tiles' RVT
  trees shrink by 0.67 and 0.53 from SS to FF), which brought the skew over
  both levels to 74.1 ps at SS and 93.0 ps at FF. Hanging the SRAMs' clock
  pins on the register tree's leaves then clocks those leaves' registers
  later, up to 597.3 ps (595 ps allowed), and the skew rises to 118.5 and
  141.0 ps; each SRAM needs a buffer of its own where it joins the tree. Two
  traceback banks are 12.8 and 16.7 ps late and the two query buffers 73.0
  and 113.4 ps late, since no net nearby arrives early enough. The
  early-register rounds aim at the one latest register and did not converge
  in four rounds; they should aim at a percentile.
- Hold buffers at the SRAM inputs (review R8): 3,983 buffers and delay
  cells on 3,608 inputs in the engine's global-route database, against one an
  input (`make sram-hold-buffers`), left by the hold repair of run
  `engine-24pe-route`.
- The tile's timing views carry the late clock-to-output in their early
  (hold) arcs; the engine's views add a second, early model for hold, the
  tile's do not yet. Their inputs now take the slews of the tile's port
  driver, which moved the tile's clock tree path at SS from 240.7 to
  254.9 ps; the engine run above was made with the earlier views.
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
`lock,design,bench,coverage,mutants`.

`make signoff` rebuilds both levels from the checkout to GDS and views, runs
`signoff run` on the tile and then the engine, and then the own checks above.
It takes hours and runs outside CI. Other targets: `make tile`, `make
tile-views`, `make engine`, `make engine-views`, `make cases`, `make
model-self-test`, `make xcheck`. `build/` is made on first use; keep it out of
the repository.
