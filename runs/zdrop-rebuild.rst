Run zdrop-rebuild
=================

The build folder of run ``zdrop-branch`` was gone, so both levels were built
again from an empty folder for the same RTL (commit ``ff37ff9``), with two
changes to the engine's ECO: a buffer ahead of any input left under half the
hold margin (commits ``c281cd4``, ``9cbe564``) and a third step, ``eco_hold``,
that swaps cells of the worst hold paths to a slower flavour (commits
``ff68a03``, ``9e0155d``).

Tile
----

``make tile tile-views NUM_CORES=8`` took 43 minutes. The new ECO step found
no input under 5 ps of hold. ``signoff run signoff/tile.toml -j 3 --record``
at commit ``b0f33e5`` gave SIGNOFF PASS, 27 checks, figure for figure as
``closure-rebuild`` (setup +7.3 ps at SS, hold +9.5 ps at FF); power 4.0722
mW. ``make tile-clock-check``, ``tile-views-agree`` and ``scan-shift-tile``
pass with the figures of ``closure-rebuild``.

Engine
------

``make engine NUM_CORES=10`` from synthesis to the second ECO round took
4 hours, the global-route stage 92 minutes of it. Up to the first ECO round
every figure equals the first build's (worst slack on global-route wires
-191.74 ps), although that build ran on 11 and 14 threads. The stages after
``eco_retime`` ran on 14 threads.

.. code-block:: text

   global route            0 overflow, 1,010,335 um
   detail route            0 violations
   eco: routed:            setup -68.0 ps at SS, hold -16.4 ps at FF
   eco: repaired:          setup 5.0 ps at SS, hold -1.4 ps at FF (18 inputs under 5 ps, none buffered: setup reserve 60 ps)
   eco_retime: routed:     setup -10.3 ps at SS, hold -15.0 ps at FF
   eco_retime: repaired:   setup 5.1 ps at SS, hold -3.2 ps at FF (26 inputs under 5 ps, 2 buffered: reserve 40 ps)
   eco_retime: route       0 violations, no open net
   eco_hold: routed:       setup 3.6 ps at SS, hold -2.7 ps at FF
   eco_hold: 34 of 41 swaps kept: setup 3.3 ps at SS, hold 0.5 ps at FF

The inputs that hold repair left short are the ring input registers
(``feed_station/in_data``, ``result_station/in_engine``): their port delay is
fixed, and a buffer ahead of the pin gave 12 to 15 ps of hold at FF for 25
to 31 ps of setup at SS on the placed tile, so with 8 to 31 ps of setup they
could take none. Swapping the hold buffer and the port's input buffer from
SLVT to LVT to RVT, on the same footprint and wires, gave
``feed_station/in_data[127]`` -2.7 to +0.7 ps. Seven swaps were not kept,
each of which took the worst setup at SS under 3 ps.

The first ECO stage ran with the setup reserve of 60 ps (commit ``c281cd4``)
and the second with 40 ps (``9cbe564``); a build from the current files
gives the first stage a reserve of 40 ps too, and may differ from this one
there.

Final stage report:

.. code-block:: text

   setup WNS at SS        3.3 ps
   hold WNS at FF         0.5 ps
   cells                48902 (taps and fill aside)
   RVT LVT SLVT      32826 12042 4034, SLVT 8.2%
   die               650.86 x 291.87 um
   clock at ss        insertion 680.3 ps, skew 87.4 ps over both levels, tile pins 477.6 to 493.3 ps
   clock at ff        insertion 488.2 ps, skew 88.2 ps over both levels, tile pins 310.3 to 332.4 ps

Clock insertion
---------------

Insertion at SS is 680.3 ps against the specification's 595 ps from the
engine pin (514.3 ps flat in ``closure-rebuild``). The register tree alone
already ended at 572.9 ps at SS (513.6 ps in ``closure-rebuild``), on 4,518
registers against 4,166: the latest registers are the ring input registers
and the result FIFO in the west region, on leaves ``clknet_leaf_101`` to
``103_clk_regs`` (563 to 570 ps). The stages after it raise every register
towards the latest, and the global-route stage's rounds aimed at 680.1 ps
from a latest register of 691.2 ps on estimated wires; extracted, the final
engine kept 680.3 ps. In ``closure-rebuild`` extraction took 76 ps off the
global-route figure; here it took 11. The tree has to be rebuilt from the
``clock_registers`` stage with the west region's leaves earlier; that needs
the global-route stage again (about 90 minutes) and was not done in this
run.

Own checks on this database
---------------------------

``make flat-timing`` misses three targets at SS; hold passes at FF (worst
+1.4 ps, SRAM input hold +4.8 ps):

.. code-block:: text

   ss setup_worst_slack_ps                       -189.9  MISS  >= 0
   ss setup_total_negative_slack_ps             -6178.3  MISS  = 0
   ss setup_move_select_slack_ps                 -115.9  MISS  >= 0 (tiles[5].tile)
   ss clk_insertion_ps                            680.3  MISS  <= 595 (registers of both levels)
   ss clk_skew_ps                                  87.4  PASS  <= 100
   ff hold_worst_slack_ps                           1.4  PASS  >= 0
   ff clk_skew_ps                                  88.1  PASS  <= 100

The worst setup path runs from ``band_ctrl/band_boundary_score[17]`` to
``tiles[5].tile/boundary_score[17]``; its top-level net (BUFx5, 83.9 fF, four
loads) arrives at the tile, where the first input buffer
(``tiles[5].tile/hold1413``) takes 657.5 ps. The engine's own timing on the
tile's views passes the same path. The cause is the slew at the tile
inputs. The net's route has 12.2 kOhm of segment resistance (the same in the
sign-off command's own extraction) and reaches ``tiles[5]`` 306 um east of
its driver with a slew of 1,344 ps, against the 320 ps limit of the tile's
first cells. Flat timing counts 250 such slew violations at tile input
cells, the worst on tiles 4 and 5 of the lower row, and 137 setup endpoints
that fail (83 in ``tiles[5]``, 52 in ``tiles[4]``, 2 in ``tiles[3]``). The
tile's Liberty views carry no slew limit on their input pins and clamp the
input slew at the table's edge, so the engine's repair stages never buffered
these nets, and the engine's timing on the views shows about 200 ps less
delay at the first cell. The next build needs a slew limit on the tile
input pins in the engine's flow (and in the views), so that repair buffers
the broadcast nets along the tile row. ``make views-agree``, ``make abutment``, ``make abstract-abutment`` and ``make
scan-shift-engine`` (17 chains) pass on this database. ``make
integration-insertion`` was stopped: once the view script had changed
(commit ``4c2141d``) its clock-figure prerequisite began to rebuild both
levels, and the engine's first four stage databases in the build folder
were overwritten before it was stopped (the later stages and the final
database are this run's). The SLVT share is taken from the final stage
report (8.2%); ``make own-checks`` was not run, for the same reason.

``make gate-sim-random`` and ``make gate-sim-ones`` pass on the final
netlists. ``make gate-sim-unknown`` fails:

.. code-block:: text

   GATE FAIL result_out_engine or result_out_data unknown (first job of the case, clk cycle 1741, 1934.251 ns)
   result word 01 00000001 00 xxxxx01110 0 ...   (kind, tag, operation, run length, branch)

The first CIGAR word carries a run length whose upper five bits are
unknown. The same bench on the RTL, from unknown registers, gives
``4040380000000000`` in that cycle, the equivalence check passes, and the
random and all-ones starts pass, so the unknown comes from the synthesized
logic of the walker's run counters, which have no reset: the first run
loads 1 only because ``run_open`` is low, and the gates do not resolve that
from an unknown count. The RTL now resets the run counters and run
operations; ``gate_sim.sh unknown`` on the synthesized netlist of that RTL
passes, and on the synthesized netlist of this run fails in the same
cycle. The bench passes 12 of 12 runs on it (``signoff run --only
lock,design,bench``) and ``make xcheck`` passes. No layout of it exists yet.

Sign-off
--------

``signoff run signoff/engine.toml -j 10 --record`` on this database (commit
``9e0155d``, 43 minutes) gave SIGNOFF FAIL: 27 checks passed, two failed.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=rearm: fails from seed3: BENCH FAIL rearm: the sweep met the bring-up in step 3 only 2 times
         fail final/test=rearm: (the same)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.572 ps (at most 60), walker/gen_heads[1].select_bank1[16]$_DFF_P_/CLK; 3 of 4746 pins over
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.003147 hold_slack_ns=0.00145 power_mw=170.33 synth_cells=35158 wire_length_um=9.1748e+05

The gate-level runs reseed ``$urandom``, and with one seed the rearm sweep
met step 3 of the bring-up only twice against the three it requires. The
sweep now adds points placed when the software is seen in a step that it
met fewer than three times (commit ``54a9829``); ``+test=rearm`` passes with
the default seed and with ``+seed=1`` to ``6``, and ``signoff run --only
lock,design,gatesim`` on the same netlists then passed, 24 of 24 items. Three clock pins of the walker's second head see 61.6 ps of
clock slew at TT against 60 ps. The sign-off's ``slack`` passes (+3.1 ps
setup, +1.5 ps hold), but it times the tiles by their views, which hid the
input slews that flat timing finds (above). ``--record`` wrote this failed
run's figures to ``runs/signoff.csv``; that change was not kept, and the
file still holds the signed-off engine of ``closure-rebuild``.

Fix for the next build
----------------------

- Every input pin of the timing views now carries the kit's 320 ps slew
  limit (commit ``4c2141d``). With limited copies of the tile's SS and FF
  views, the engine's timer finds 170 slew violations at tile pins on this
  database, where it found none, so the repair stages will buffer the
  broadcast nets along the tile row.
- The register tree has to come out earlier in the west region, so that
  insertion returns under 595 ps.
- Both need a build of both levels from the views on; neither was started
  in this session.
