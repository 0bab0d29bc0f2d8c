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
tile's views passes the same path, so the flat read of this net or of the
tile's input differs from the views; the cause was not found in this
session. ``make views-agree``, ``make abutment`` and ``make
abstract-abutment`` pass. The scan shift, integration insertion and
gate-level reset simulations were running at the time of writing.

Sign-off
--------

``signoff run signoff/engine.toml -j 10 --record`` was still running at the
time of writing. Its ``gatesim`` check failed on ``+test=rearm`` on both
netlists: with ``$urandom`` reseeded, the sweep met step 3 of the bring-up
only twice against the three it requires. The sweep now adds points placed
when the software is seen in a step that it met fewer than three times
(commit after ``9e0155d``); ``+test=rearm`` passes with the default seed and
with ``+seed=1`` to ``6``. The rest of the checks read so far (lock, size,
design, structure, equiv, bench, coverage, crossings, placement, mutants,
parasitics, electrical, slack, corners, rtl) passed.
