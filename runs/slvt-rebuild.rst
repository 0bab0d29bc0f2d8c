slvt-rebuild
============

Both levels rebuilt from an empty build folder on a new machine (the build
folder of run ``clean-rebuild`` did not survive), with the clock trees of
both levels in SLVT cells (commit ``9d75711``). The run goes stage by stage:
``make tile tile-views NUM_CORES=8``, then ``make engine NUM_CORES=10``
beside the tile's sign-off run (``-j 4``); each stage's output depends on
committed files only. This record says which stages have run.

Cause and fix
-------------

In ``clean-rebuild`` the skew over the registers of both levels was 98.3 ps
at SS and 105.4 ps at FF on the extracted engine, against 100 ps. The tree
stage had the engine's registers 16.9 ps before the tile registers at SS
and 31.2 ps after them at FF: the tiles' RVT trees shrank from SS to FF to
about half their delay (tile insertion 265.1 ps at SS), the engine's SLVT
tree to about 0.7, so one set of delay buffers could not balance both
corners.

- The tile's clock gate, tree, delay and leaf buffers are SLVT, and the
  engine's three clock gates (RVT cells in the RTL) take their SLVT twins
  before its tree is built.
- The engine's tree stage balances the levels both ways
  (``balance_levels``): delay ahead of the register tree where the engine's
  registers come first, ahead of the tiles' tree where the tile registers do.
- The engine's global-route stage reports the clock on global-route wires,
  delays early registers again there and balances the levels again, since
  routing spread the engine's registers from 49.9 to 98.3 ps at SS in
  ``clean-rebuild``. Each stage from the tree on reports each SRAM's advance
  over its writers at SS and FF.

Tile
----

Floorplan as in ``clean-rebuild`` (core 86.94 um, die 89.10 um square,
7,939 um2). With the SLVT tree the tile's insertion fell from 265.1 to
182.7 ps at SS, and it shrinks to 0.65 of that at FF (0.49 with RVT):

.. code-block:: text

   tile_clock: ss, 1872 registers, insertion 182.7 ps, skew 24.2 ps, latest register 16.6 ps after the earliest tb_data register
   tile_clock: tt, 1872 registers, insertion 140.3 ps, skew 21.2 ps, latest register 15.4 ps after the earliest tb_data register
   tile_clock: ff, 1872 registers, insertion 118.4 ps, skew 19.5 ps, latest register 14.6 ps after the earliest tb_data register

Detailed routing ended clean in five passes (8,711, 1,258, 823, 19, 0; 18.7
minutes on 8 threads). The latest register stood 16.8 ps after the tb_data
registers on the extracted wires, inside the 20 ps of review D5, so the ECO
stage resized no leaf driver; it repaired hold and routed every net again on
its guides (8,563, 1,385, 946, 19, 0; 17.4 minutes):

.. code-block:: text

   eco: routed: setup 7.8 ps at SS, hold 5.8 ps at FF, 0 slew and 0 capacitance violations
   eco: repaired, before legalization: setup 7.8 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 22 cells added, resized or moved, 0 taken out, 0 nets rerouted

Final stage report:

.. code-block:: text

   setup WNS at SS        8.4 ps
   hold WNS at FF         9.5 ps
   cells                35369 (taps and fill aside)
   RVT LVT SLVT      24514 9401 1454, SLVT 4.1%
   utilization       58.5% (cells and taps over the core)
   clock at ss        insertion 182.7 ps, skew 24.2 ps, latest register 16.6 ps after tb_data
   clock at ff        insertion 118.4 ps, skew 19.5 ps, latest register 14.6 ps after tb_data

Tile sign-off
-------------

``signoff run signoff/tile.toml -j 4 --record --out build/signoff/tile``
(24 minutes, beside the engine's placement), at commit ``68147b0``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 669 s
   PASS  clocks       10 of 10 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1452 s
           note: survivor 12 (all): rtl/aln_pe.sv:52: '~value[8]' stuck at 0, in the logic of pe[2].element.v_vertical
           note: survivor 101 (control): rtl/aln_tile.sv:221: edge_first_valid stuck at 1
   figures: bench_chunk_cycles=1345 synth_cells=33559 die_area_um2=7938.8 core_area_um2=7558.6 cell_area_um2=4388.9 wire_length_um=1.6694e+05 power_mw=4.0808 period_ns=1.111 setup_slack_ns=0.007322 hold_slack_ns=0.009479 timed_endpoints=7910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

IR drop 0.23% (1.62 mV); clock skew 24.2 ps; port-register skew 16.0 ps.
The tile's own checks on the same database:

.. code-block:: text

   SCAN SHIFT tile PASS
   ss: 332 port bits (33 unconstrained), largest difference 3.5 ps in setup (score_match[0]) and 3.4 ps in hold (tb_data[25])
   tt: 332 port bits (33 unconstrained), largest difference 3.1 ps in setup (score_ambiguous[3]) and 2.8 ps in hold (best_index[2])
   ff: 332 port bits (33 unconstrained), largest difference 2.5 ps in setup (score_match[0]) and 2.4 ps in hold (best_index[2])
   tile_views_agree: PASS

Engine
------

Synthesis gave the same netlist size as ``clean-rebuild``; the floorplan and
grid stages printed no PDN warning. The register tree, before the tiles and
SRAMs are hung on it, after eight early-register rounds:

.. code-block:: text

   clock clk at ss: 4166 engine registers 456.9 to 513.6 ps (mean 491.3), insertion 513.6 ps, skew 56.7 ps
   clock clk at ff: 4166 engine registers 306.4 to 375.0 ps (mean 335.9), insertion 375.0 ps, skew 68.5 ps

Not run yet
-----------

The engine from the tree stage on, its sign-off, flat timing and the own
checks that need the routed engine.
