closure-rebuild
===============

Both levels rebuilt from an empty build folder on a new machine, at the
outline limits, with every stage from the committed flow: the closing run of
the clock and outline work (``slvt-rebuild``), whose engine databases came
from several commits and whose final engine held an open net. The run takes
the steps of ``make signoff`` in the same order, with the independent ones
side by side:

- ``make tile tile-views NUM_CORES=8`` beside ``make engine-synth
  NUM_CORES=4`` (commit ``2d56e11``; the tile's ECO stage ran with commit
  ``744bff8``, which changes only the ECO files, so the tile is that
  commit's output);
- ``make engine NUM_CORES=14`` beside ``signoff run signoff/tile.toml -j 4
  --record`` and the tile's own checks (commit ``949c4b4``);
- ``make -j 3 engine-views NUM_CORES=2``, then ``signoff run
  signoff/engine.toml -j 10 --record`` beside the engine's own checks.

Every stage's output depends on committed files only. Changes since
``slvt-rebuild``:

- The ECO rounds give a net that their incremental global route leaves
  without wires or guides guides by hand before their one detailed route
  (``flow/common/eco_repair.tcl``), rather than routing it after in a
  whole-die pass (21.4 minutes in ``slvt-rebuild``'s trial);
  ``flow/engine/eco_opens.tcl`` stays as the check after the route.
- The engine's tree stage gives the base buffers' branch its own root at the
  port (commit ``1f7c7c6``), which ``slvt-rebuild``'s tree stage predated.
- The two levels' views-agree checks are one script (``scripts/views_agree.tcl
  -level tile|engine``).

Tile
----

The tile came out as in ``slvt-rebuild``, figure for figure: the flow
repeats exactly on a pinned thread count. 53 minutes to GDS and views on 8
threads. Detailed routing ended clean in five passes (8,711, 1,258, 823, 19,
0; 15.1 minutes). The ECO stage resized no leaf driver (latest register
after tb_data within 17 ps), repaired hold, and gave no net guides by hand;
its reroute ended clean in five passes (8,563, 1,385, 946, 19, 0; 13.2
minutes):

.. code-block:: text

   eco: routed: setup 7.8 ps at SS, hold 5.8 ps at FF, 0 slew and 0 capacitance violations
   eco: repaired, before legalization: setup 7.8 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 22 cells added, resized or moved, 0 taken out, 0 nets rerouted
   eco: 0 nets without wires or guides given guides by hand

Final stage report:

.. code-block:: text

   setup WNS at SS        8.4 ps
   setup TNS at SS        0.0 ps
   hold WNS at FF         9.5 ps
   hold TNS at FF         0.0 ps
   cells                35369 (taps and fill aside)
   cell area           4421.9 um2 (taps included)
   RVT LVT SLVT      24514 9401 1454, SLVT 4.1%
   core              86.94 x 86.94 um
   utilization       58.5% (cells and taps over the core)
   clock at ss        insertion 182.7 ps, skew 24.2 ps, latest register 16.6 ps after tb_data
   clock at ff        insertion 118.4 ps, skew 19.5 ps, latest register 14.6 ps after tb_data

Tile sign-off
~~~~~~~~~~~~~

``signoff run signoff/tile.toml -j 4 --record --out build/signoff/tile``
at commit ``949c4b4`` (21 minutes, beside the engine's first stages). The
recorded figures equal those of ``slvt-rebuild``, so ``runs/signoff.csv``
did not change:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 645 s
   PASS  clocks       10 of 10 items passed, 944 s
   PASS  ir           2 of 2 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1236 s
           note: survivor 12 (all): rtl/aln_pe.sv:52: '~value[8]' stuck at 0, in the logic of pe[2].element.v_vertical
           note: survivor 101 (control): rtl/aln_tile.sv:221: edge_first_valid stuck at 1
   figures: bench_chunk_cycles=1345 synth_cells=33559 die_area_um2=7938.8 core_area_um2=7558.6 cell_area_um2=4388.9 wire_length_um=1.6694e+05 power_mw=4.0808 period_ns=1.111 setup_slack_ns=0.007322 hold_slack_ns=0.009479 timed_endpoints=7910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run signoff/tile.toml --release -j 4 --out
build/signoff/tile_release`` then applied the release bars to the same
database (20 minutes): every check passed, and its ``record`` check found
the figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's own checks on the same database (``make tile-clock-check
scan-shift-tile tile-views-agree tile-views-agree-bad``), all passing:

.. code-block:: text

   tile_clock: ss, 1872 registers, insertion 182.7 ps, skew 24.2 ps, latest register 16.6 ps after the earliest tb_data register
   tile_clock: tt, 1872 registers, insertion 140.3 ps, skew 21.2 ps, latest register 15.4 ps after the earliest tb_data register
   tile_clock: ff, 1872 registers, insertion 118.4 ps, skew 19.5 ps, latest register 14.6 ps after the earliest tb_data register
   SCAN SHIFT tile PASS
   ss: 332 port bits (33 unconstrained), largest difference 3.5 ps in setup (score_match[0]) and 3.4 ps in hold (tb_data[25])
   tt: 332 port bits (33 unconstrained), largest difference 3.1 ps in setup (score_ambiguous[3]) and 2.8 ps in hold (best_index[2])
   ff: 332 port bits (33 unconstrained), largest difference 2.5 ps in setup (score_match[0]) and 2.4 ps in hold (best_index[2])
   views_agree tile: PASS

The FF view given as the SS one fails the views check (``make
tile-views-agree-bad``).

Engine
------

``make engine NUM_CORES=14`` from synthesis to GDS took 2 hours 2 minutes
(19:48 to 21:50 on the machine's clock), beside the tile's sign-off runs.
The floorplan and grid stages printed no PDN warning. The register tree,
before the tiles and SRAMs are hung on it, came out as in
``slvt-rebuild``:

.. code-block:: text

   clock clk at ss: 4166 engine registers 456.9 to 513.6 ps (mean 491.3), insertion 513.6 ps, skew 56.7 ps
   clock clk at ff: 4166 engine registers 306.4 to 375.0 ps (mean 335.9), insertion 375.0 ps, skew 68.5 ps

Tree stage
~~~~~~~~~~

With the base buffers' branch on a root of its own at the port (not in
``slvt-rebuild``'s tree stage), the level balance put two delay buffers
ahead of the tiles' tree, and every SRAM came inside the 60 to 80 ps window
at SS (59.9 to 78.6 ps in ``slvt-rebuild``, the base buffers on the tiles'
tree then):

.. code-block:: text

   balance: buffer 0 ahead of the tiles, gaps 9.9 and 23.5 ps, skew 78.9 ps
   balance: buffer 1 ahead of the tiles, gaps -11.3 and 9.9 ps, skew 68.0 ps
   balance: buffer 2 ahead of the engine would leave gaps of 39.9 and 40.4 ps and skew 95.7 ps, taken out
   clock clk at ss: 4166 engine registers 464.2 to 519.1 ps (mean 496.8), tile pins 350.1 to 357.0 ps (neighbours within 5.4), insertion 520.9 ps, skew 56.8 ps over both levels
   clock clk at ff: 4166 engine registers 312.3 to 379.6 ps (mean 340.4), tile pins 224.5 to 234.1 ps (neighbours within 6.2), insertion 379.6 ps, skew 67.2 ps over both levels
   clock clk at ss: 28 SRAM clock pins 62.2 to 77.7 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 1.3 to 59.4 ps ahead of their writers
   worst slack max 10.09
   worst slack min 9.92

Global routing
~~~~~~~~~~~~~~

Four early-register rounds (187, 33, 4 and 1 delay buffers; 14 taken out
again), one balance buffer ahead of the tiles, and three SRAM rounds (37
delay buffers ahead of 21 banks) left every SRAM 62.4 to 75.0 ps ahead of
its writers at SS on global-route wires. No overflow on any layer (12.8% of
the resources, 812,810 um of wire); repair added 58 buffers for slew and 239
hold buffers (655 in ``slvt-rebuild``).

.. code-block:: text

   balance: buffer 0 ahead of the tiles, gaps -20.2 and 0.5 ps, skew 56.9 ps
   balance: buffer 1 ahead of the engine would leave gaps of 32.1 and 31.5 ps and skew 87.8 ps, taken out
   clock clk at ss: 28 SRAM clock pins 62.4 to 75.0 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 18.9 to 57.7 ps ahead of their writers
   setup WNS at SS        9.0 ps
   hold WNS at FF         7.0 ps
   clock at ss        insertion 596.8 ps, skew 57.0 ps over both levels, tile pins 420.9 to 432.8 ps, neighbours within 5.6 ps
   clock at ff        insertion 418.3 ps, skew 55.2 ps over both levels, tile pins 273.6 to 284.9 ps, neighbours within 8.0 ps

The insertion at SS on global-route wires, 596.8 ps, stood 1.8 ps over the
595 ps limit; the platform's wire estimate is pessimistic for clock nets,
and on extracted wires the same tree gave 540.2 ps before the ECO and 515.8
ps in the final database. The stage does not judge insertion; the final
stage report, flat timing and sign-off do.

Detailed routing
~~~~~~~~~~~~~~~~

Clean in seven passes (9,637, 872, 447, 10, 1, 1, 0; 21.0 minutes on 14
threads).

ECO, first round
~~~~~~~~~~~~~~~~

On the routed engine's extracted wires the skew over both levels was 88.9
ps at SS and 99.0 ps at FF. Two trunk nets above 90 late register clock pins
were routed again on M6 and M7, eight trims taken out, one leaf group over
the slew aim given its own buffer, one long net a slew buffer, and hold and
setup repaired. No net was left without guides, and the reroute ended clean
in six passes (11,722, 381, 166, 4, 4, 0; 16.5 minutes):

.. code-block:: text

   eco: routed: setup 9.9 ps at SS, hold -32.7 ps at FF, 3 slew and 0 capacitance violations
   clock clk at ss: 4166 engine registers 451.4 to 540.2 ps (mean 484.1), tile pins 339.4 to 375.4 ps (neighbours within 11.8), insertion 540.2 ps, skew 88.9 ps over both levels
   clock clk at ff: 4166 engine registers 311.7 to 409.5 ps (mean 333.0), tile pins 220.8 to 251.4 ps (neighbours within 15.3), insertion 409.5 ps, skew 99.0 ps over both levels
   eco: clock trunk net15719, 143 um, routed again on M6-M7: 3053 to 1758 ohm, 28.1 to 25.0 fF, wire delays scaled by 0.58
   eco: clock trunk net15721, 151 um, routed again on M6-M7: 2201 to 1852 ohm, 27.3 to 26.2 fF, wire delays scaled by 0.84
   eco: 8 trims taken out; tile pins now 346.1 351.4 341.6 347.4 346.8 343.7 346.7 347.9 350.3 340.9 339.4 343.4 ps at SS
   clock clk at ss: 4166 engine registers 451.4 to 510.5 ps (mean 483.3), tile pins 339.4 to 351.4 ps (neighbours within 9.8), insertion 515.4 ps, skew 64.0 ps over both levels
   clock clk at ff: 4166 engine registers 311.7 to 371.5 ps (mean 332.2), tile pins 220.8 to 235.2 ps (neighbours within 10.2), insertion 371.5 ps, skew 61.0 ps over both levels
   eco: repaired, before legalization: setup 10.5 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 144 cells added, resized or moved, 8 taken out, 152 nets rerouted
   eco: 0 nets without wires or guides given guides by hand
   eco: 0 nets without wires after detailed routing

ECO, second round
~~~~~~~~~~~~~~~~~

On the first round's own extracted wires (``eco_retime.tcl``); the reroute
ended clean in six passes (1,446, 74, 31, 1, 1, 0; 16.0 minutes):

.. code-block:: text

   eco: routed: setup 9.6 ps at SS, hold -11.8 ps at FF, 1 slew and 0 capacitance violations
   clock clk at ss: 4166 engine registers 452.4 to 523.5 ps (mean 484.2), tile pins 340.0 to 352.4 ps (neighbours within 9.2), insertion 523.5 ps, skew 71.1 ps over both levels
   clock clk at ff: 4166 engine registers 312.8 to 391.2 ps (mean 332.9), tile pins 221.3 to 235.4 ps (neighbours within 10.4), insertion 391.2 ps, skew 80.2 ps over both levels
   clock clk at ss: 28 SRAM clock pins 55.0 to 97.8 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 29.3 to 73.6 ps ahead of their writers
   eco: repaired, before legalization: setup 9.6 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 15 cells added, resized or moved, 0 taken out, 13 nets rerouted
   eco: 0 nets without wires or guides given guides by hand
   eco: 0 nets without wires after detailed routing

As in ``slvt-rebuild``, the trunks' scaled wire delays predicted less than
the routed wires gave: the latest register at FF came to 391.2 ps against
371.5 ps predicted (388.1 against 357.1 there). The skew stays within 100 ps
at both corners. The first round's hold repair, made on nets without
parasitics, left -11.8 ps at FF once routed (-13.1 ps in ``slvt-rebuild``);
the second round repairs it on extracted wires.

Final engine
~~~~~~~~~~~~

Final stage report (``reports/final/timing.rpt``), on the final database's
extracted wires:

.. code-block:: text

   setup WNS at SS        9.6 ps
   setup TNS at SS        0.0 ps
   hold WNS at FF         9.9 ps
   hold TNS at FF         0.0 ps
   cells                37863 (taps and fill aside)
   cell area           5763.9 um2 (taps included), macros 131782.2 um2
   RVT LVT SLVT      24203 11537 2123, SLVT 5.6%
   die               650.86 x 291.87 um
   utilization       10.3% of the core outside macros
   clock at ss        insertion 515.8 ps, skew 64.0 ps over both levels, tile pins 339.4 to 351.8 ps, neighbours within 9.2 ps
   clock at ff        insertion 381.8 ps, skew 71.2 ps over both levels, tile pins 220.9 to 235.0 ps, neighbours within 10.4 ps

Clock figures for integration (``make clock-figures``, one corner a
session, tiles by their views; the integration SDCs now carry these means):

.. code-block:: text

   clk      engine registers               4166  earliest  451.8  mean  483.4  latest  513.0 ps   (SS)
   cfg_clk  engine registers                228  earliest  100.8  mean  110.2  latest  119.0 ps
   clk      tile clock pins                  12  earliest  339.4  mean  345.9  latest  351.8 ps
   clk      SRAM clock pins                  28  earliest  401.8  mean  428.1  latest  446.0 ps
   clk      ring input registers            204  earliest  451.8  mean  477.0  latest  491.8 ps
   clk      engine registers               4166  earliest  362.4  mean  383.4  latest  424.8 ps   (TT)
   cfg_clk  engine registers                228  earliest   74.8  mean   84.2  latest   93.7 ps
   clk      engine registers               4166  earliest  312.3  mean  332.3  latest  381.8 ps   (FF)
   cfg_clk  engine registers                228  earliest   61.8  mean   71.6  latest   82.2 ps

Engine sign-off
~~~~~~~~~~~~~~~

``signoff run signoff/engine.toml -j 10 --record --out
build/signoff/engine`` at commit ``b07a2ac`` (41 minutes, beside flat
timing and the scan shift), on the final database of this run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 799 s
   PASS  lvs          7 of 7 items passed, 804 s
   PASS  slack        42 of 42 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 2022 s
   PASS  clocks       16 of 16 items passed, 2202 s
   PASS  drc          3 of 3 items passed, 2382 s
   PASS  routing      6 of 6 items passed, 2462 s
   figures: bench_chunk_cycles=1345 synth_cells=29320 die_area_um2=1.8997e+05 core_area_um2=1.8794e+05 cell_area_um2=5079.6 wire_length_um=7.3784e+05 power_mw=166.06 period_ns=1.111 setup_slack_ns=0.009614 hold_slack_ns=0.009916 timed_endpoints=25784 exceptions=13 excepted_endpoints=4600 max_delays_ns=11.111
   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Items from ``report.json``:

.. code-block:: text

   setup/func/SS: 0.009614 ns, band_ctrl/best_reduce/group_score[59] to band_ctrl/best_reduce/best_index[0]
   setup/func/TT: 0.1304 ns;  setup/func/FF: 0.18378 ns
   hold/func/FF: 0.009916 ns, result_station/fifo/storage[7][2] to result_station/fifo/storage[15][4] (scan path)
   hold/func/TT: 0.017227 ns;  hold/func/SS: 0.027292 ns
   port_skew/func/SS/clk: 0.031567 ns (at most 0.05555), mean 0.4834; 0 of 440 port registers over
   port_skew/func/TT/clk: 0.041408 ns;  port_skew/func/FF/clk: 0.049522 ns (mean 0.3323)
   slew/func/TT: 49.786 ps (at most 60); 0 of 4394 pins over
   drop/VDD: 0.95786 % (at most 2);  drop/VSS: 0.89129 % (at most 2)
   routing opens: 0 of 44255 signal nets open; rules: 0 violations; shorts: 0
   lvs opens: 0 of 44257 nets open (metal traced to the cells' pins; the kit has no LVS deck)
   mutants: all 28 of 30 (survivors 3, 7), control 17 of 20 (survivors 92, 104, 110)

``signoff run signoff/engine.toml --release -j 12 --out
build/signoff/engine_release`` then applied the release bars to the same
database at commit ``97ee769``, with the pending list empty (37 minutes,
beside CI):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` took this run's engine figures (die 189,967 um2 for
194,897; setup 9.6 ps for 17.7; hold 9.9 ps for 0.9).

Engine own checks
~~~~~~~~~~~~~~~~~

All pass on the same databases (``make flat-timing scan-shift-engine
views-agree abutment own-checks abstract-abutment gate-sim-random
gate-sim-ones gate-sim-unknown``):

.. code-block:: text

   ss setup_worst_slack_ps                          9.6  PASS  >= 0
   ss clk_insertion_ps                            514.3  PASS  <= 595 (registers of both levels)
   ss clk_skew_ps                                  62.5  PASS  <= 100 (registers of both levels, gated ones in)
   ss sram_clock_ahead_min_ps                      47.2  NOTE  aim 60 to 80 at SS
   ss sram_clock_ahead_max_ps                      99.7  NOTE  aim 60 to 80 at SS
   ss sram_input_setup_slack_ps                    70.5  PASS  >= 0
   ff hold_worst_slack_ps                           7.9  PASS  >= 0
   ff clk_insertion_ps                            381.8  PASS  <= 595 (registers of both levels)
   ff clk_skew_ps                                  71.1  PASS  <= 100 (registers of both levels, gated ones in)
   ff sram_input_hold_slack_ps                      7.9  PASS  >= 0
   ff sram_read_hold_slack_ps                     149.4  PASS  >= 0
   clk      top registers              3151    451.8    513.0    480.8     61.2   (SS)
   clk      top gated registers        1015    478.8    508.4    491.3     29.7
   clk      tile registers            22464    477.5    514.3    499.1     36.8
   clk      registers                 26630    451.8    514.3    496.6     62.5
   scan_shift: 26846 flops in 17 chains, 26846 scan flops in the netlist, 1920 shift cycles on icarus
   SCAN SHIFT engine PASS
   ss: 487 port bits (6 unconstrained), largest difference 8.0 ps in setup (feed_in_data[55]) and 7.9 ps in hold (feed_out_engine[1])
   tt: 487 port bits (6 unconstrained), largest difference 6.3 ps in setup (feed_in_data[55]) and 6.2 ps in hold (feed_out_engine[1])
   ff: 487 port bits (6 unconstrained), largest difference 5.0 ps in setup (feed_in_data[55]) and 4.9 ps in hold (feed_out_engine[1])
   views_agree engine: PASS
   ss setup 511.1 / hold 268.2, tt setup 673.9 / hold 181.1, ff setup 755.8 / hold 131.0 (abutment: PASS)
   sram_hold_buffers: PASS 1314 buffers and delay cells, at most 1 an input (3608)
   ir_drop_sum: PASS tile and engine together 1.189% of the supply, at most 3%
   utilization: tile PASS 58.5% of the core outside macros, target 58%, 57 to 59% allowed when routed
   abstract_abutment: aln_engine PASS, aln_tile PASS
   GATE PASS (random), GATE PASS (ones), GATE PASS (unknown)

Flat timing was run three times on the same databases: first by the
pipeline; then after its tile clock line, which had printed ``-inf`` for the
tiles' hierarchical clock pins, was made to read each tile tree's first
buffers (368.0 to 374.6 ps late arrival at SS); then after its port
reference left the SRAMs out of the mean, as the sign-off command does
(4,166 registers, mean 483.4 ps at SS and 332.3 ps at FF, equal to the
sign-off's; 4,194 pins and 483.0 / 332.0 ps with the SRAMs in). The judged
figures did not change between the three runs.

Against the runs before
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - tile-24pe-route / engine-24pe-eco (previous outline)
     - slvt-rebuild, final
     - closure-rebuild, final
   * - tile die, utilization
     - 
     - 7,938.8 um2, 58.5%
     - 7,938.8 um2, 58.5%
   * - engine die
     - 660.42 x 295.11 um, 194,897 um2
     - 650.86 x 291.87 um, 189,967 um2
     - 650.86 x 291.87 um, 189,967 um2
   * - engine setup WNS at SS / hold WNS at FF (sign-off)
     - +17.7 / +0.9 ps
     - +17.2 / +8.6 ps (stage report; not signed off)
     - +9.6 / +9.9 ps
   * - flat setup / hold WNS (TNS)
     - +7.3 / -0.6 ps (-1.5)
     - not run (open net)
     - +9.6 / +7.9 ps (0 / 0)
   * - skew over both levels with the gated registers, SS / FF
     - 87.1 / 85.3 ps (flat)
     - 58.1 / 79.4 ps (stage report)
     - 62.5 / 71.1 ps (flat)
   * - insertion from the pin, SS
     - 519.3 ps (flat)
     - 518.4 ps
     - 514.3 ps (flat)
   * - SRAM input hold at FF (flat)
     - -0.6 ps
     - 
     - +7.9 ps
   * - SRAM advance over writers at SS
     - 8.4 to 162.3 ps
     - 27.5 to 83.7 ps (ECO)
     - 47.2 to 99.7 ps (flat)
   * - SRAM hold buffers and delay cells
     - 2,112 (0.59 an input)
     - 
     - 1,314 (0.36 an input)
   * - port registers against the mean, FF
     - 43.5 ps
     - 
     - 49.5 ps
   * - engine IR drop VDD / VSS
     - 1.14 / 0.82%
     - 
     - 0.96 / 0.89%
   * - cells, top (taps and fill aside)
     - 38,411
     - 38,512
     - 37,863
   * - sign-off
     - tile PASS, engine PASS (previous limits)
     - tile PASS, engine not run
     - tile PASS, engine PASS; release runs PASS on both

Hand-off (release 1.0)
----------------------

``make handoff HANDOFF_RUN=closure-rebuild NUM_CORES=4`` at commit
``9ecfa7d`` (clean tree) ran the view checks again on links to the release
files and collected ``build/handoff`` (not committed). Its manifest:

.. code-block:: text

   # Hand-off of aln_engine and aln_tile, generated by make handoff
   run     closure-rebuild
   commit  9ecfa7daa80db6836db8ae140de6b0ac189d2fb2
   tree    clean
   engine/ aln_engine.gds .lef .spef .v, aln_engine_{ss,tt,ff}.lib and _early.lib,
           aln_engine_func.sdc, aln_engine_shift.sdc, aln_engine_pins.txt
   tile/   aln_tile.gds .lef .spef .v, aln_tile_{ss,tt,ff}.lib and _early.lib, aln_tile_pins.txt
   checks/ views_agree.log abutment.log tile_views_agree.log abstract_abutment.log integration_insertion.log

(The manifest lists each file with its size and SHA-256; the engine's GDS is
223 MB.) The checks gave the figures above again: engine views within 8.0 /
6.3 / 5.0 ps, tile views within 3.5 / 3.1 / 2.5 ps, abutment PASS, abstracts
PASS, integration SDC insertion PASS.

CI (``.ci/run`` from a clean clone with an empty HOME, ``NUM_CORES=4``)
passed at commit ``e9f603c`` in 19.0 minutes, beside the engine's release
run.
