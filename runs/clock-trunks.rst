Run clock-trunks
================

Both levels built from an empty build folder on a new machine, by the flow
of commit ``4da0149``. Against run ``walker-pace`` the RTL has one change,
the walker's position registers taking the ``clk`` reset (commit
``23aed18``), and the engine's clock flow has five:

- the register tree hangs a late leaf straight on an earlier branch only
  within 30 um of that branch's driver, puts the repeater beside the
  driver, refuses a move that delays another load of the branch by more
  than 3 ps, and skips a branch whose L-shaped paths to the leaf both cross
  a tile (commit ``80a07ff``);
- the ``clk`` port drives one buffer beside it, and the roots hang behind
  it, so that the chip's driver sees no engine wire (commit ``e48968c``;
  run ``walker-pace`` had its views 10.4 ps from the routed engine at SS);
- in the global-route stage, every clock net of 30 um or more whose loads
  are buffers and macro clock pins is made anew and routed after the
  signals (commit ``2f58ce0``), the tree stage's tile trims are taken out
  and chosen again on global-route wires, every size offered from the
  first round and chosen only where it leaves its pin within the tolerance
  (commit ``4da0149``), and the early-register rounds aim at the 90th
  percentile of the register arrivals;
- the third ECO step is ``eco_flavour`` (commit ``9e29714``), with the same
  swaps as before.

Tile
----

``make tile tile-views NUM_CORES=8`` took 48 minutes 42 seconds. The tile's
RTL and flow are those of run ``leaf-parents``, and every figure came out
the same: final setup +7.3 ps at SS, hold +9.5 ps at FF.

``signoff run signoff/tile.toml -j 3 --record --out build/signoff/tile``
(24 minutes):

.. code-block:: text

   figures: bench_chunk_cycles=1497 synth_cells=33559 die_area_um2=7938.8 core_area_um2=7558.6 cell_area_um2=4388.9 wire_length_um=1.6694e+05 power_mw=4.0417 period_ns=1.111 setup_slack_ns=0.007322 hold_slack_ns=0.009479 timed_endpoints=7910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures equal those already in ``runs/signoff.csv``. Own checks on the
tile:

.. code-block:: text

   tile_clock: ss, 1872 registers, insertion 182.7 ps, skew 24.2 ps, latest register 16.6 ps after the earliest tb_data register
   tile_clock: ff, 1872 registers, insertion 118.4 ps, skew 19.5 ps, latest register 14.6 ps after the earliest tb_data register
   scan_shift: 1872 flops in 4 chains, 1872 scan flops in the netlist, 724 shift cycles on icarus
   views_agree tile (ss): 332 port bits (33 unconstrained), largest difference 3.5 ps in setup (score_match[0]) and 3.4 ps in hold (tb_data[25])
   views_agree tile: PASS

Engine
------

``make engine engine-report engine-image NUM_CORES=12`` ran from synthesis
(engine synthesis had run beside the tile, ``make build/engine/synth.v
NUM_CORES=4``). It stopped in the third ECO step: ``eco_flavour.tcl``, as
renamed and restructured in commit ``9e29714`` and not run before this
build, read its hold floor as a local variable inside ``try_faster``
(``can't read "setup_vt_hold_floor": no such variable``). Commit
``ed796cf`` reads it as a global; ``make engine`` then ran that step and
the final stage alone. From the floorplan to the final database took 3
hours 20 minutes, the global-route stage 40 minutes of it.

.. code-block:: text

   clock_registers: tree as built     registers 358.9 to 526.0 ps at SS (mean 411.7)
   clock_registers: leaves            48 of 165 moved to an earlier branch (48 through a repeater), 0 refused, 0 across a tile
   clock_registers: stage end         registers 419.6 to 464.5 ps at SS, skew 44.9 ps
   cts: stage end                     registers 415.3 to 459.4 ps at SS, tile pins 287.2 to 293.7 ps (neighbours within 5.7), insertion 459.4 ps
   global_route: on its wires         registers 465.2 to 572.3 ps at SS, tile pins 318.8 to 395.7 ps (neighbours within 34.2)
   global_route: trunks               187 clock trunks longer than 30 um routed again: registers 428.8 to 532.5 ps
   global_route: tile trims           37 taken out, 4 rounds: tile pins 295.0 to 300.5 ps (neighbours within 4.6)
   global_route: register rounds      4 rounds, 246 delay buffers: registers 462.3 to 532.5 ps
   global_route: balance              2 buffers ahead of the tiles' tree: registers 487.2 to 557.6 ps, skew 70.4 ps over both levels
   global_route: SRAM rounds          32 delay buffers; 28 SRAM clock pins 20.2 to 76.6 ps ahead of their writers
   global_route: stage end            0 overflow, 1,027,383 um; setup -14.4 ps at SS, hold +6.8 ps at FF
   detail route                       0 violations, 922,596 um
   eco: routed                        setup -45.2 ps at SS, hold -23.0 ps at FF, 3 slew violations
   eco: trims                         7 taken out; tile pins 306.5 to 327.8 ps at SS
   eco: repaired                      setup 5.6 ps, hold 10.0 ps before legalization; 235 cells, 246 nets rerouted, 0 violations
   eco_retime: routed                 setup -47.8 ps at SS, hold +4.6 ps at FF, 1 slew violation
   eco_retime: repaired               setup 9.0 ps, hold 10.0 ps before legalization; 18 cells, 21 nets rerouted, 0 violations
   eco_flavour: routed                setup -30.0 ps at SS, hold +4.7 ps at FF

After the second round's reroute, ten ``walker/gen_heads[1].part_window[4]``
endpoints missed setup behind one fan-out tree from
``gen_heads[1].select_shift[0]``, whose two BUFx2 buffers from that round's
``repair_design`` drove 13.1 and 20.5 fF at 67.6 and 104.7 ps of slew. The
flavour step swapped four cells of that tree:

.. code-block:: text

   eco: walker/place14198 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, -30.0 to -22.1 ps
   eco: walker/place14197 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL, -22.1 to -15.2 ps
   eco: walker/wire22685 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, -15.2 to -4.7 ps
   eco: walker/wire22909 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, -4.7 to 8.9 ps
   eco: after the flavour swaps: setup 8.5 ps at SS, hold 4.7 ps at FF, 0 slew and 0 capacitance violations

No port register clock net was early, so the step swapped no clock
buffer. Final stage report:

.. code-block:: text

   setup WNS at SS        8.5 ps
   hold WNS at FF         4.7 ps
   cells                43901 (taps and fill aside)
   RVT LVT SLVT      29816 12238 1847, SLVT 4.2%
   die               650.86 x 291.87 um
   clock at ss        insertion 512.7 ps, skew 81.8 ps over both levels, tile pins 305.5 to 328.2 ps, neighbours within 17.0 ps
   clock at ff        insertion 374.2 ps, skew 75.7 ps over both levels, tile pins 208.7 to 234.8 ps, neighbours within 18.8 ps

Against run ``walker-pace`` the latest register on global-route wires came
from 677.1 to 572.3 ps before the stage's rounds and the final insertion
from 671.7 to 512.7 ps at SS. The routed engine is in
``doc/images/engine_routed_clock_trunks.png``.

Own checks on this database
---------------------------

``make flat-timing`` on the final database passes insertion, skew, hold
and the SRAM window and misses setup at SS:

.. code-block:: text

   ss setup_worst_slack_ps                        -51.9  MISS  >= 0
   ss setup_total_negative_slack_ps             -1176.4  MISS  = 0
   ss setup_move_select_slack_ps                  -42.3  MISS  >= 0 (tiles[5].tile)
   ss clk_insertion_ps                            512.7  PASS  <= 595 (registers of both levels)
   ss clk_skew_ps                                  81.8  PASS  <= 100 (registers of both levels, gated ones in)
   ss sram_clock_ahead_min_ps                      15.0  NOTE  aim 60 to 80 at SS
   ss sram_input_setup_slack_ps                   120.0  PASS  >= 0
   ff hold_worst_slack_ps                           4.7  PASS  >= 0
   ff clk_insertion_ps                            374.2  PASS  <= 595 (registers of both levels)
   ff clk_skew_ps                                  76.3  PASS  <= 100 (registers of both levels, gated ones in)
   ff sram_input_hold_slack_ps                      9.7  PASS  >= 0
   ff sram_read_hold_slack_ps                     142.6  PASS  >= 0

The worst flat path runs from ``band_ctrl/band_mode[1]`` (clocked at 496.4
ps) through five BUFx2 buffers to ``tiles[5].tile/band_mode[1]``, the far
tile of the lower row, into ``pe[13].element/move_east``; the move select
path from ``band_move`` takes a like chain. The engine's own timing of the
same pins, with the tile by its SS view, passes:

.. code-block:: text

   engine, tile by its view:  tiles[5].tile/band_mode[1] slew 286.2 ps, arrival 1268.0, setup 98.8 (scalar), slack +21.3 ps
                              tiles[5].tile/band_move    slew 173.1 ps, arrival 1202.0, setup 166.3 (scalar), slack +19.7 ps
   flat:                      tiles[5].tile/input29 (BUFx3, band_mode[1]) 179.6 ps at that slew, endpoint slack -51.9 ps

The tile views' setup and hold constraints are scalars (OpenSTA's
timing-model writer), so they do not grow with the input slew, and the
engine flow holds these nets to the kit's 320 ps limit only. Skew no
longer drives the miss: the launch register stands 60 ps after the
capturing tile register, against 120 ps in ``walker-pace``'s worst path.

``make views-agree`` passes (3.1 / 2.8 / 2.5 ps at SS / TT / FF over 487
port bits; 10.4 ps at SS in ``walker-pace``), as does ``make abutment``
(ring setup +538.0 ps at SS, hold +128.2 ps at FF). ``make clock-figures``
gives a mean ``clk`` insertion of 460.6 / 372.0 / 326.6 ps at SS / TT / FF
(``cfg_clk`` 103.1 / 78.7 / 66.6); with those in both integration SDCs
``make integration-insertion`` passes and ``make integration-ports`` gives
ring setup +77.6 ps at SS and hold +62.1 ps at FF (with walker-pace's
table still in, the run gave hold -30.3 ps at FF, since the chip's tree was
balanced to 430.3 ps). ``make ring-reset-timing``, ``make
abstract-abutment``, ``make slvt-share`` (4.2%), ``make utilization``
(13.6% of the core outside macros) and ``make sram-hold-buffers`` (1,313
on 3,608 inputs) pass.

``make scan-shift-engine`` (27,211 flops in 17 chains), ``make
gate-sim-random``, ``make gate-sim-ones`` and ``make gate-sim-unknown``
pass on the final netlists; from unknown flops the run failed on
``walker-pace``'s netlist and passes here, with the walker's position
registers reset (commit ``23aed18``). ``make engine-check-floorplan``
passes.

Sign-off
--------

``signoff run signoff/engine.toml -j 11 --record --out build/signoff/engine``
at commit ``ed796cf`` (48 minutes, beside the own checks):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (61.08, 129.66) in aln_engine; stock blocks have none
           note: the deck ran on 396 of the die's 1980 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 in .../signoff/engine/routing/violations.txt: band_ctrl/_0360_ and net18277 at 61.083 129.663 um
   figures: bench_chunk_cycles=1497 synth_cells=35321 power_mw=165.13 setup_slack_ns=0.008504 hold_slack_ns=0.004658
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``. ``make ir-drop-sum``
passes on it: tile and engine together 1.619% of the supply (engine
1.16% on VDD, 1.39% on VSS).

The final DEF shows the two line ends: ``band_ctrl/_0360_`` on the M3 track
at x = 61.101 um ends at y = 129.645 um, and ``net18277`` (a scan-enable
net) on the track at x = 61.065 um starts at y = 129.681 um. The ECO stage
``flow/engine/eco_drc.tcl`` takes both nets' wires off, puts a temporary
M3 obstruction over the marker, routes them again and removes the
obstruction; the final stage then reads its database.

``make build/engine/eco_drc.odb NUM_CORES=10`` at commit ``d4fc2b3`` (22
minutes, most of it the detailed router's passes over the die):

.. code-block:: text

   eco: marker M3 at 61.074 129.658 61.092 129.668, nets band_ctrl/_0360_ net18277 routed again around an obstruction
   detailed route      8 violations after the first pass, 0 after the optimization passes
   antenna             0 net and 0 pin violations

``make engine`` then ran the final stage, its extraction, report, GDS and
picture, and ``make engine-views`` the views. The final stage report gives
the same figures as before the stage (setup +8.5 ps at SS, hold +4.7 ps at
FF, insertion 512.7 ps at SS), and ``make flat-timing``, ``make
views-agree``, ``make abutment``, ``make clock-figures``, ``make
integration-insertion``, ``make integration-ports`` and ``make slvt-share``
on the new database give every figure above again. Scan shift, the
gate-level runs, ``make sram-hold-buffers`` and ``make utilization`` were
not run again: they read the database before the stage, which moves no
cell. ``make ir-drop-sum`` on the passing sign-off's report gives 1.619%
again.

``signoff run signoff/engine.toml -j 11 --record --out build/signoff/engine``
at commit ``d4fc2b3`` (49 minutes):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   figures: bench_chunk_cycles=1497 synth_cells=35321 power_mw=165.13 setup_slack_ns=0.008504 hold_slack_ns=0.004658
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures replace the failed run's in ``runs/signoff.csv``. The deck ran
on the same 396 of 1980 windows as before; the other windows were not
checked by this run.
