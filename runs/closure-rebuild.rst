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

(running)
