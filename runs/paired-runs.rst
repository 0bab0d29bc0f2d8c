Run paired-runs
===============

The engine laid out again for two changes, from synthesis, on the tile of
run ``clock-trunks``:

- RTL (commit ``cef1c80``): CIGAR words carry two runs, sent in pairs
  from a seven-entry run queue, so that with no ring contention the walk
  never stalls (review F5);
- flow (commit ``bb99d03``): the tile's timing views limit every input to
  80 ps of slew, so that the engine's repair stages buffer its long nets to
  the tiles (review F4); the DRC stage of run ``clock-trunks``, which named
  one marker of that layout, left the flow.

Tile
----

The tile's layout is that of run ``clock-trunks``. ``make -j 3 tile-views
NUM_CORES=4`` wrote its three views anew (25 seconds):

.. code-block:: text

   views: 107 input pins limited to 80 ps of slew
   views: 210 clock-to-output arcs lowered in build/tile/aln_tile_ss_early.lib

``make tile-views-agree`` passes with the figures of run ``clock-trunks``
(3.5 / 3.1 / 2.5 ps at SS / TT / FF over 332 port bits).

``signoff run signoff/tile.toml -j 3 --record --out build/signoff/tile``
at commit ``bb99d03`` (25 minutes):

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_chunk_cycles=1346 synth_cells=33559 power_mw=4.0496 setup_slack_ns=0.007322 hold_slack_ns=0.009479
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

An earlier tile sign-off of this run, started while the bench was still
being changed for the paired words, failed ``bench``, ``coverage`` and
``mutants`` on the workload's chunk time (1,346 cycles against a limit of
1,345 that the bench then held); its figures were not kept.

Engine
------

``make engine engine-report engine-image NUM_CORES=12`` from synthesis.
Resize found 320 slew violations (310 in run ``clock-trunks``), the ten
more being tile inputs over their new limit.

The clock tree came out later than in run ``clock-trunks`` from its first
stage on, and the global-route stage could not pull it back:

.. code-block:: text

   clock_registers: tree as built     registers 376.8 to 554.2 ps at SS (358.9 to 526.0 in clock-trunks)
   clock_registers: stage end         registers 473.2 to 525.1 ps at SS, skew 51.8 ps (419.6 to 464.5)
   cts: stage end                     registers 466.2 to 517.6 ps at SS, tile pins 332.7 to 338.8 ps (415.3 to 459.4, 287.2 to 293.7)
   global_route: on its wires         registers 509.7 to 711.3 ps at SS (465.2 to 572.3)
   global_route: trunks               192 clock trunks routed again: registers 464.2 to 643.7 ps (428.8 to 532.5)
   global_route: register rounds      4 rounds aiming at 597.8 to 601.7 ps, 789 delay buffers (246)
   global_route: stage end            0 overflow, 1,031,627 um; setup -52.3 ps at SS, TNS -2,680 ps; hold -21.9 ps at FF
   global_route: clock at SS          insertion 644.4 ps, skew 90.0 ps over both levels, tile pins 427.8 to 439.4 ps
   global_route: hold repair          1,061 endpoints from -74.6 ps (walker column-stage scan inputs), 785 hold buffers (462)

The global-route stage took 2 hours 28 minutes (40 minutes in run
``clock-trunks``), nearly all of it in ``repair_timing -hold``.

A timing session on the global-route database (a diagnostic script, not
part of the flow) lists the latest clock pins at SS. They are the column
stage of the walker's branch head, ``walker/gen_heads[1].part_window``,
beside the traceback banks at about (345 to 353, 93 to 100) um, at 688.6
ps. Their clock passes the ``clk`` port buffer, two repeaters that
``repair_design`` put on the trunk to the register tree's root
(``wire21678`` and ``wire21677``, 57.0 and 74.8 ps), the root
``clkbuf_0_clk`` at 225.9 ps, the walker's clock gate at 324.9 ps, seven
levels of the walker's tree and five delay buffers of the register rounds:

.. code-block:: text

     2   25.72   19.92   56.97   83.03 ^ wire21678/Y (BUFx12f_ASAP7_75t_SL)
     1   25.08   23.56   74.80  157.83 ^ wire21677/Y (BUFx12f_ASAP7_75t_SL)
     2   18.35   27.61   68.04  225.87 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_SL)
     1    2.84   35.54   64.46  324.91 ^ walker_clock_gate/gate/GCLK (ICGx1_ASAP7_75t_SL)
     9   48.09   49.85   49.89  504.32 ^ clkbuf_3_5_1_walker_clk/Y (BUFx12f_ASAP7_75t_SL)
    20   21.37   44.37   27.84  643.16 ^ clock_delay_7_29_22435/Y (BUFx6f_ASAP7_75t_SL)

In run ``clock-trunks`` the root of the register tree was reached at
145.3 ps through one repeater. The register rounds then aim every early
register at the 90th percentile of the arrivals, so the whole register
tree followed the late tail, the engine registers stood about 200 ps
after the tile clock pins, and the ring input paths took hold buffers that
cost them setup (``feed_in_data[22]``, -44.6 ps, behind seven BUFx2 hold
buffers). The worst setup path, -52.3 ps, runs from
``band_ctrl/band_boundary_score[5]`` (clocked at 625.4 ps) through eleven
placement buffers to ``tiles[5].tile`` (clocked at 408.8 ps).

Detailed routing ended with 0 violations (the stage took 31 minutes). The
three ECO steps:

.. code-block:: text

   eco: routed                  setup -55.5 ps at SS, hold -25.1 ps at FF, 13 slew violations
   eco: repaired                setup 5.0 ps, hold 5.1 ps before legalization; 484 cells, 623 nets rerouted, 0 violations
   eco_retime: routed           setup -12.1 ps at SS, hold +1.8 ps at FF, 0 slew violations
   eco_retime: repaired         setup 5.1 ps, hold 10.0 ps before legalization; 60 cells, 78 nets rerouted, 0 violations
   eco_flavour: routed          setup -14.8 ps at SS, hold +0.2 ps at FF
   eco_flavour: faster swaps    7 cells of 8 tried; result_station/result_out_data[12] -14.8 to -5.7 ps
   eco_flavour: end             setup -5.7 ps at SS, hold +0.2 ps at FF, 0 slew and 0 capacitance violations

Final stage report:

.. code-block:: text

   setup WNS at SS       -5.7 ps
   setup TNS at SS       -5.7 ps
   hold WNS at FF         0.2 ps
   cells                48071 (taps and fill aside)
   RVT LVT SLVT      31416 13170 3485, SLVT 7.2%
   clock at ss        insertion 613.4 ps, skew 94.8 ps over both levels, tile pins 404.0 to 416.1 ps, neighbours within 10.2 ps
   clock at ff        insertion 442.9 ps, skew 82.9 ps over both levels, tile pins 270.3 to 290.6 ps, neighbours within 20.3 ps

The one failing endpoint is the ring output register
``result_station/result_out_data[12]`` at the east edge. Its data leaves a
result FIFO register clocked at 587.1 ps and crosses the die through eleven
BUFx6f repeaters (``wire19797`` to ``wire19807``, 450 ps), while the port
register, held near the mean of the port registers, is clocked at 526.4
ps. Every cell of the path is already SLVT. Both ECO rounds and the
flavour step ran as in run ``clock-trunks``; the miss comes from the late
register tree, which puts the FIFO 60 ps after the port register. The
flow of this run was stopped there: a further ECO that takes a delay
buffer out of the FIFO register's clock, or a clock tree with its root
reached through one repeater, is the next step, and neither was run.

The routed engine is in ``doc/images/engine_routed_paired_runs.png``
(written by ``make engine-image``).

Own checks on this database
---------------------------

``make flat-timing`` (both levels' netlists with their own parasitics):

.. code-block:: text

   ss setup_worst_slack_ps                        -21.3  MISS  >= 0
   ss setup_total_negative_slack_ps              -287.4  MISS  = 0
   ss setup_move_select_slack_ps                   14.0  PASS  >= 0 (tiles[5].tile)
   ss clk_insertion_ps                            613.4  MISS  <= 595 (registers of both levels)
   ss clk_skew_ps                                  94.8  PASS  <= 100 (registers of both levels, gated ones in)
   ff hold_worst_slack_ps                           0.2  PASS  >= 0
   ff clk_skew_ps                                  83.5  PASS  <= 100 (registers of both levels, gated ones in)

With the tile inputs limited to 80 ps, the band-controller nets reach
``tiles[5]`` at 50.9 ps of slew (286.2 ps in run ``clock-trunks``), the
move-select paths pass (+14.0 ps against -42.3) and the flat TNS falls
from -1,176.4 to -287.4 ps. The worst flat path, -21.3 ps, runs from
``band_ctrl/band_boundary_score[1]``, clocked at 614.7 ps, through eleven
placement buffers and two of the tile's hold buffers to
``tiles[5].tile/boundary_score[1]``: it is the late register tree, not the
slew, that it misses by.

``make views-agree`` passes (3.3 / 2.9 / 2.6 ps at SS / TT / FF over 487
port bits), as do ``make abutment`` (ring setup +494.8 ps at SS, hold
+111.1 ps at FF), ``make ring-reset-timing``, ``make abstract-abutment``,
``make slvt-share`` (engine 7.2%), ``make utilization`` (14.4% of the core
outside macros) and ``make sram-hold-buffers`` (1,377 on 3,608 inputs).
``make clock-figures`` gives a mean ``clk`` insertion of 557.0 / 448.5 /
392.0 ps at SS / TT / FF. ``make integration-ports`` ran with the
integration SDCs still carrying run ``clock-trunks``' table (460.6 ps at
SS), since that engine is the one signed off, and gives ring setup -30.1
ps at SS (``feed_out_data[26]``); the tables were not changed for this
engine, and ``make integration-insertion`` was not run.

``make scan-shift-engine`` (27,225 flops in 17 chains) and ``make
gate-sim-random`` pass on the final netlists.

Sign-off
--------

``signoff run signoff/engine.toml -j 10 --record --out build/signoff/engine``
at commit ``e348648`` (48 minutes, beside the own checks):

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.075 % (at most 2), 14.5 mV at clkbuf_4_5__f_clk_regs (180.738, 179.28)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.005735 ns (at least 0), result_station/fifo/_10451_/QN to result_station/result_out_data[12]$_DFF_P_/D; 1 of 13394 endpoints miss, by 0.005735 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: bench_chunk_cycles=1346 synth_cells=35581 power_mw=168.9 setup_slack_ns=-0.005735 hold_slack_ns=0.000164
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were written to ``runs/signoff.csv``. ``make ir-drop-sum`` on
it gives 2.306% for tile and engine together (at most 3%), with the engine
at 1.22% on VDD and 2.075% on VSS (1.16% and 1.39% in run
``clock-trunks``). The hot spot is a clock buffer of the register tree,
whose 789 global-route delay buffers and 785 hold buffers this run added
(246 and 462 in run ``clock-trunks``); the power rose from 165.1 to 168.9
mW.

What failed and what is next
----------------------------

- The RTL change and the tile views' slew limit did what they were made
  for: the ninth job's chunk takes 1,346 cycles, and the tile inputs are
  reached at 50.9 ps with the move-select paths passing in flat timing.
- The engine misses sign-off on setup (-5.7 ps) and IR drop on VSS
  (2.075%), and its ``clk`` insertion (613.4 ps) misses the 595 ps target.
  All three trace to the register clock tree: the trunk to its root took
  two repeaters, and the register rounds aimed every early register at the
  walker's late column stage.
- ``make gate-sim-unknown`` fails on this run's final netlists:
  ``GATE FAIL result_out_valid unknown (first job of the case, clk cycle
  1742, 1935.362 ns)``, after the reset word at cycle 446 was right. It
  passed on run ``clock-trunks``' netlists, and the four-state RTL check
  (``make xcheck``, in CI) passes on the current RTL. The same run on the
  synthesized netlist (``ENGINE_NETLIST=build/engine/synth.v
  tests/gate/gate_sim.sh unknown``) fails at the same cycle, so the unknown
  comes from the logic of the current RTL as synthesized, not from the
  layout. A monitor on the walker's flops in that run (a diagnostic, not
  committed) shows the run queue empty and the walk deciding every cycle
  until cycle 1740, when the main head's ``skip[0]`` and ``mode[0]`` and
  then ``queue_valid[0]`` go unknown: the main head decided on an unknown
  traceback cell. Why the window holds an unknown cell there, and why the
  netlist of run ``clock-trunks`` did not, was not found in this session. ``make gate-sim-ones`` and ``make
  engine-check-floorplan`` pass.
- The integration SDC tables were not changed and ``make
  integration-insertion`` was not run.
