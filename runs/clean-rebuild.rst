clean-rebuild
=============

Both levels rebuilt from synthesis at the outline limits that the locked
limits now hold (tile die at most 7,970 um2, engine at most 190,600 um2), on
the flow of commits ``7a33953`` to ``885dfdc``. The build folder was emptied
first. The run goes stage by stage, ``make tile tile-views NUM_CORES=8`` and
then ``make engine NUM_CORES=10``; each stage's output depends on committed
files only. This record says which stages have run.

Stages run
----------

.. list-table::
   :header-rows: 1

   * - level
     - stages
     - state
   * - tile
     - synthesis to GDS, ECO, views at SS, TT and FF with early models
     - done (commit ``677dd74`` for the ECO stage)
   * - tile
     - ``signoff run signoff/tile.toml --record``
     - SIGNOFF PASS at commit ``885dfdc``
   * - engine
     - synthesis
     - done
   * - engine
     - floorplan to the clock tree
     - started at commit ``885dfdc``; stopped in the tree stage (see Engine)
   * - engine
     - clock-register stage onwards
     - started again at commit ``46fe262``

Tile
----

The floorplan now sizes the core for 58% of the routed tile and caps it by
the die limit. Sized by the first rule it would have been 87.48 um, whose die
is over the limit, so the core is 86.94 um (161 row pairs) and the die
89.10 um square (7,939 um2).

.. code-block:: text

   floorplan: 33559 instances, 1872 flops, cell area after scan 4117.1 um2
   floorplan: core 86.94 x 86.94 um, die 89.10 x 89.10 um (7939 um2), utilization 54.5% after scan, 58.6% expected when routed

Detailed routing ended clean in seven passes (8,592, 1,309, 883, 20, 4, 4,
0). On the extracted wires the latest register came 21.4 ps after the
earliest tb_data register at SS, against 20 ps (review D5): 10.7 ps on the
tree stage's estimate, 18.3 ps at global route. The smaller tile added about
3 ps to what routing adds to this gap (7.6 ps in ``tile-24pe-route``). One
PE-array leaf of 17 registers was the latest, one leaf of four tb_data
registers the earliest.

The tile therefore gained an ECO stage (``flow/tile/eco.tcl``) on its
detail-routed database and wires extracted in a session of their own:

.. code-block:: text

   eco: round 0: clkbuf_leaf_44_clk_regs to BUFx4_ASAP7_75t_R, latest register after tb_data 21.4 to 18.4 ps
   eco: round 1: clkbuf_leaf_33_array_clk to BUFx6f_ASAP7_75t_R, latest register after tb_data 18.4 to 17.2 ps
   eco: round 2: clkbuf_leaf_45_clk_regs to BUFx4_ASAP7_75t_R, latest register after tb_data 17.2 to 16.8 ps
   eco: repaired, before legalization: setup 10.7 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 29 cells added, resized or moved, 0 taken out, 5 nets rerouted

The first two attempts rerouted only the changed nets and their neighbours,
and both stopped in the third pass of detailed routing with ``[ERROR
DRT-1231] Pin pe\[1\].element/_1572_/A does not have access point``. The cell
and its neighbours were unchanged; the router had ripped up a kept net
beside a rerouted one, and kept nets carry no guides. Routing the nets of
every cell next to a changed cell again did not help. The tile now routes
every net again on its guides in the ECO (8,679, 1,302, 862, 19, 0; 24.5
minutes on 8 threads).

.. list-table::
   :header-rows: 1

   * - tile figure
     - tile-24pe-route
     - clean-rebuild, before the ECO
     - clean-rebuild, final
   * - die
     - 90.72 um square, 8,230 um2
     - 89.10 um square, 7,939 um2
     - 89.10 um square, 7,939 um2
   * - utilization (cells and taps)
     - 56.5%
     - 58.7%
     - 58.7%
   * - setup WNS at SS
     - +6.6 ps
     - +10.7 ps
     - +8.4 ps
   * - hold WNS at FF
     - +8.5 ps
     - +6.7 ps
     - +9.1 ps
   * - cells (taps and fill aside)
     - 35,543
     - 35,558
     - 35,584
   * - insertion / skew at SS
     - 261.8 / 22.8 ps
     - 265.0 / 30.3 ps
     - 265.1 / 29.4 ps
   * - latest register after tb_data, SS / TT / FF
     - 18.2 / 12.9 / 11.2 ps
     - 21.4 / - / 14.9 ps
     - 17.3 / 13.2 / 11.9 ps
   * - SLVT share
     - 3.9%
     - 4.1%
     - 4.1%

The views now carry an early model at each corner beside the late one
(``views: 210 clock-to-output arcs lowered``), which the engine reads for
hold.

Tile sign-off
-------------

``signoff run signoff/tile.toml -j 4 --record`` (45 minutes, beside the
engine's placement) on the final tile:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_chunk_cycles=1345 synth_cells=33559 die_area_um2=7938.8 core_area_um2=7558.6 cell_area_um2=4403.5 wire_length_um=1.6724e+05 power_mw=3.892 period_ns=1.111 setup_slack_ns=0.008461 hold_slack_ns=0.009114 timed_endpoints=7910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The IR drop is 0.19% on VDD and 0.17% on VSS; port-register skew 21.7 ps at
SS and 16.5 ps at TT (55.6 ps allowed); clock slew 46.7 ps at TT; mutants 29
of 30 and 19 of 20. The tile's own checks on the same database:

.. code-block:: text

   tile_clock: ss, 1872 registers, insertion 265.1 ps, skew 29.4 ps, latest register 17.3 ps after the earliest tb_data register
   utilization: tile PASS 58.7% of the core outside macros, target 58%, 57 to 59% allowed when routed
   SCAN SHIFT tile PASS
   tile_views_agree: PASS (4.8 / 4.0 / 3.0 ps at SS / TT / FF), and the FF view given as the SS one is refused
   slvt_share: tile PASS SLVT 4.1% of logic cells, at most 25%

Engine
------

Synthesis gave 29,360 cells for the top. The floorplan came to 650.70 x
291.87 um with the 89.10 um tile, and the grid stage then printed PDN-0195 at
167 places: the east core edge cut the last M5 strap pair, whose rail vias
were removed. The core now widens by whole sites until its east edge clears
the pair, to 648.70 um (die 650.86 x 291.87 um, 189,967 um2). The grid stage
of the rebuild prints no PDN warning, so PDN-0110 (84 M5-M6 crossings without
a via in ``engine-24pe-eco``) is gone with it, and every VDD and VSS shape is
connected. Each SRAM's supply halo clears the straps:

.. code-block:: text

   pdn: 17 SRAMs with halo 1.080 1.080 1.080 1.080 um
   pdn: 1 SRAMs with halo 0.610 1.080 1.080 1.080 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The first start of the grid stage stopped with PDN-1030: ``define_pdn_grid``
matches ``-instances`` as patterns, and the SRAMs' names hold brackets. The
names are now escaped for it.

Placement and the register tree ran at commit ``885dfdc``. The tree stage
then estimated the skew over both levels at 107.8 ps at SS and 104.0 ps at
FF, against 100 ps (96.9 and 97.2 ps at this stage in ``engine-24pe-ports``,
87.1 and 85.3 ps once extracted in ``engine-24pe-eco``):

.. code-block:: text

   cts: round 3, 3279 registers more than 30 ps ahead of the 99% arrival 535.5 ps (latest 542.5 ps), 174 delay buffers
   clock clk at ss: 4166 engine registers 444.5 to 546.7 ps (mean 507.1), tile pins 297.7 to 305.3 ps (neighbours within 5.2), insertion 552.3 ps, skew 107.8 ps over both levels
   clock clk at ff: 4166 engine registers 292.3 to 396.4 ps (mean 346.0), tile pins 191.3 to 202.9 ps (neighbours within 6.9), insertion 396.4 ps, skew 104.0 ps over both levels

The spread came from the engine's own registers: each early-register round
delays a group by one buffer of about 15 ps, and the four rounds left 3,279
registers more than 30 ps ahead of the aim, the earliest by 91 ps. The
rounds now run until none is left, at most eight, and the engine runs again
from the clock-register stage. With eight rounds (216, 211, 195, 174, 89, 86,
18 and 9 delay buffers) the engine's registers span 49.9 ps at SS, and the
tree stage then gives:

.. code-block:: text

   clock clk at ss: 4166 engine registers 496.7 to 546.7 ps (mean 523.4), tile pins 297.9 to 307.5 ps (neighbours within 5.6), insertion 554.5 ps, skew 57.8 ps over both levels
   clock clk at ff: 4166 engine registers 325.1 to 396.4 ps (mean 356.5), tile pins 191.3 to 202.9 ps (neighbours within 7.3), insertion 396.4 ps, skew 90.1 ps over both levels
   worst slack max 10.08
   worst slack min 9.90

Every SRAM clock pin came within -7.5 to +12.4 ps of its target, and none
joins a net between a tile's leaf buffer and its clock pin.

Global routing ended with no overflow on any layer (12.9% of the resources
used). On its wires, before repair, setup was -196.4 ps at SS and hold
-23.1 ps at FF; 197 of the 204 ring input registers had less than 25 ps of
hold (43 in ``engine-24pe-ports``), and 100 were delayed. After repair:

.. code-block:: text

   global_route: 204 ring input registers, 197 with less than 25 ps of hold, 100 delayed
   worst slack max 10.28
   worst slack min 7.74
   tns max 0.00

Detailed routing ended clean in five passes (9,843, 939, 523, 8, 0; 59
minutes on 10 threads). The ECO stage's first round then read the routed
engine on its extracted wires:

.. code-block:: text

   eco: routed: setup -10.2 ps at SS, hold -23.1 ps at FF, 2 slew and 0 capacitance violations
   clock clk at ss: 4166 engine registers 451.2 to 549.5 ps (mean 486.4), tile pins 264.8 to 299.6 ps (neighbours within 14.9), insertion 549.5 ps, skew 98.3 ps over both levels
   clock clk at ff: 4166 engine registers 305.2 to 411.0 ps (mean 333.8), tile pins 172.2 to 200.7 ps (neighbours within 18.3), insertion 411.0 ps, skew 124.0 ps over both levels
   eco: 11 trims taken out; tile pins now 270.3 265.7 269.3 268.5 276.1 271.6 276.6 268.3 264.4 271.6 264.8 270.1 ps at SS
   clock clk at ff: 4166 engine registers 305.2 to 391.6 ps (mean 333.0), tile pins 171.4 to 187.1 ps (neighbours within 13.2), insertion 391.6 ps, skew 105.4 ps over both levels

With two clock trunks routed again on M6 and M7 and eleven trims taken out,
the skew over both levels stands at 98.3 ps at SS and 105.4 ps at FF, over
the limit at FF. The engine's registers come after the tiles' at FF and
before them at SS (the tree stage had them 16.9 ps before at SS and 31.2 ps
after at FF): the engine's SLVT register tree shrinks less from SS to FF than
the tiles' RVT trees, and one set of delays cannot balance both corners. The
round was still running at the end of this session.

Second ECO round, tried on engine-24pe-eco
------------------------------------------

The new round (``flow/engine/eco_retime.tcl``) was tried in a scratch folder
on the ECO database of ``engine-24pe-eco``, with its wires extracted in a
session of their own and the tile's early models. Its routed figures equal
that run's sign-off, and its repair ran as intended:

.. code-block:: text

   eco: routed: setup 17.7 ps at SS, hold 0.9 ps at FF, 0 slew and 0 capacitance violations
   eco: repaired, before legalization: setup 17.7 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 75 cells added, resized or moved, 0 taken out, 0 nets rerouted
   eco: 290 unchanged nets near changed cells routed again on their guides

Its detailed route was stopped after 23 minutes on 3 threads, 30% into the
first pass with 620 violations, to leave the cores to the rebuild. Whether it
ends clean is not known yet.

Not run yet
-----------

The engine's stages from detailed routing on, its ECO rounds, views and
sign-off, flat timing and the own checks that need the routed engine.
