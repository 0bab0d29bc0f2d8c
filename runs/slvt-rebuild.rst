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

The tree stage then hung the tiles on their own tree, trimmed them, and
balanced the levels: one delay buffer ahead of the tiles' tree. The
balance judged the mean gaps first and refused a second buffer that would
have taken the skew from 78.1 to 68.7 ps; the skew now decides (commit
after this stage, used from global routing on).

.. code-block:: text

   balance: buffer 0 ahead of the tiles, gaps 0.7 and 17.5 ps, skew 78.1 ps
   clock clk at ss: 4166 engine registers 458.2 to 513.7 ps (mean 491.4), tile pins 328.7 to 340.9 ps (neighbours within 9.6), insertion 513.7 ps, skew 55.5 ps over both levels
   clock clk at ff: 4166 engine registers 307.6 to 375.2 ps (mean 336.0), tile pins 207.6 to 226.2 ps (neighbours within 10.7), insertion 375.2 ps, skew 77.8 ps over both levels
   clock clk at ss: 28 SRAM clock pins 59.9 to 78.6 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 2.2 to 56.5 ps ahead of their writers
   worst slack max 10.09
   worst slack min 9.97

Global routing
~~~~~~~~~~~~~~

On global-route wires, before any change, the engine's registers spread
further, and three traceback banks joined on the tiles' trunk nets left the
window (152.0, 126.8 and 17.7 ps ahead of their writers):

.. code-block:: text

   clock clk at ss: 4166 engine registers 469.8 to 538.9 ps (mean 500.8), tile pins 336.1 to 356.2 ps, insertion 538.9 ps, skew 69.1 ps over both levels
   clock clk at ff: 4166 engine registers 315.8 to 395.0 ps (mean 340.8), tile pins 217.1 to 233.1 ps, insertion 395.0 ps, skew 88.2 ps over both levels
   clock clk at ss: 28 SRAM clock pins 17.7 to 152.0 ps ahead of their writers

The stage's new clock steps stopped four times before they ran through, each
fixed in the commit named:

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - SIGFPE in ``insert_buffer`` (``dpl::Opendp::pointOffMacro``)
     - the detailed placer had not run in the session
     - ``detailed_placement`` once before the first buffer
   * - stopped by hand: the latest register at SS rose 538.9, 551.3,
       562.1, 574.2 ps over three rounds
     - a delay buffer with its group delays more than the nominal 20 ps
     - a buffer whose registers pass the round's latest arrival at either
       corner is taken out again
   * - ``EST-0104 inconsistent parasitics state`` at the next
       ``insert_buffer``
     - buffers taken out through the database leave the estimator with
       nets to update, even after estimating again
     - taken out through the resizer (``remove_buffers``, one name at a
       time), tried first on the tree stage's database
   * - segmentation fault in ``grt::GlobalRouter::removeNet``
     - taking an SRAM pin's delay buffer out during incremental routing
     - late SRAMs are reported and left to hold repair

With the early-register rounds judged at both corners and the check above,
four rounds and the balance gave:

.. code-block:: text

   global_route: clock round 0, 3559 early registers with room at both corners (aims 536.4 and 392.5 ps, latest 538.9 and 395.0 ps), 198 delay buffers, 7 taken out again
   global_route: clock round 1, 1132 early registers with room at both corners (aims 536.3 and 392.5 ps, latest 538.9 and 395.0 ps), 74 delay buffers, 18 taken out again
   global_route: clock round 2, 43 early registers with room at both corners (aims 537.2 and 392.5 ps, latest 538.9 and 395.0 ps), 10 delay buffers, 5 taken out again
   global_route: clock round 3, 30 early registers with room at both corners (aims 536.5 and 392.5 ps, latest 538.9 and 395.0 ps), 6 delay buffers, 5 taken out again
   balance: buffer 0 ahead of the tiles, gaps -1.2 and 13.6 ps, skew 74.1 ps
   balance: buffer 1 ahead of the tiles, gaps -22.4 and 0.1 ps, skew 60.6 ps
   balance: buffer 2 ahead of the engine would leave gaps of 6.8 and 17.8 ps and skew 78.1 ps, taken out
   clock clk at ss: 4166 engine registers 511.3 to 539.2 ps (mean 524.4), tile pins 379.4 to 396.2 ps (neighbours within 10.8), insertion 560.2 ps, skew 49.0 ps over both levels
   clock clk at ff: 4166 engine registers 338.7 to 395.3 ps (mean 355.8), tile pins 244.8 to 260.8 ps (neighbours within 12.2), insertion 395.3 ps, skew 60.7 ps over both levels

(A first run of the balance, which took its side from the SS gap alone, put
its second buffer ahead of the register tree and stopped at 74.2 ps at FF;
the side now follows the corner with the larger gap.) At FF the latest engine
registers (395 ps, 40 ps after the mean) hold the skew; the ECO stage now
routes the long clock nets above every register more than 85 ps after the
earliest register of either level at FF on M6 and M7, as it did for the east
port registers in ``engine-24pe-eco``.

The SRAMs were then aimed again: 43 delay buffers ahead of 17 banks that
stood more than 80 ps ahead of their writers. Five stay less than 60 ps
ahead at SS: the three base buffers on the west branch, which hangs from the
tiles' tree and so came 43 ps later with its two balance buffers, and
traceback banks 6 (odd) and 11 (even). Bank 6 (odd), joined on a trunk net of
the tiles' tree, comes 52.3 ps after its writers at FF;
hold repair covers its inputs, and flat timing judges it.

.. code-block:: text

   clock clk at ss: 28 SRAM clock pins 17.7 to 78.0 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins -52.3 to 55.0 ps ahead of their writers
   global_route: 204 ring input registers, 183 with less than 25 ps of hold, 139 delayed
   worst slack max 9.93
   worst slack min 9.38
   tns max 0.00

No overflow on any layer (12.8% of the resources used, 812,685 um of
wire); repair added 55 buffers for slew and 655 hold buffers.

Detailed routing
~~~~~~~~~~~~~~~~

Clean in seven passes (10,049, 815, 455, 19, 1, 1, 0; 27.6 minutes on 14
threads).

ECO, first round
~~~~~~~~~~~~~~~~

On the routed engine's extracted wires (read in a session of its own), the
skew over both levels came to 77.4 ps at SS and 71.8 ps at FF. Two trunk
nets above 90 late register clock pins were routed again on M6 and M7, ten
trims were taken out, and one leaf group over the clock slew aim got its own
buffer:

.. code-block:: text

   eco: routed: setup 16.4 ps at SS, hold -4.4 ps at FF, 4 slew and 0 capacitance violations
   clock clk at ss: 4166 engine registers 459.6 to 508.1 ps (mean 482.4), tile pins 336.9 to 372.9 ps (neighbours within 21.6), insertion 536.9 ps, skew 77.4 ps over both levels
   clock clk at ff: 4166 engine registers 308.4 to 380.1 ps (mean 331.3), tile pins 218.6 to 246.1 ps (neighbours within 18.1), insertion 380.1 ps, skew 71.8 ps over both levels
   eco: 90 register clock pins more than 40 ps after the mean (port registers) or 85 ps after the earliest register at FF
   eco: clock trunk net15719, 143 um, routed again on M6-M7: 2943 to 1758 ohm, 27.1 to 25.0 fF, wire delays scaled by 0.60
   eco: clock trunk net15721, 151 um, routed again on M6-M7: 3082 to 1852 ohm, 30.6 to 26.2 fF, wire delays scaled by 0.60
   eco: 10 trims taken out; tile pins now 341.9 348.2 342.3 343.1 346.7 338.4 346.5 336.9 341.5 346.5 341.0 346.9 ps at SS
   clock clk at ss: 4166 engine registers 459.6 to 502.9 ps (mean 481.7), tile pins 336.9 to 348.2 ps (neighbours within 9.6), insertion 512.2 ps, skew 52.7 ps over both levels
   clock clk at ff: 4166 engine registers 308.4 to 357.1 ps (mean 330.5), tile pins 218.6 to 231.6 ps (neighbours within 11.2), insertion 357.1 ps, skew 48.8 ps over both levels
   clock clk at ss: 28 SRAM clock pins 26.6 to 84.8 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 7.9 to 60.0 ps ahead of their writers
   eco: repaired, before legalization: setup 16.4 ps at SS, hold 10.0 ps at FF, 2 slew and 0 capacitance violations
   eco: 149 cells added, resized or moved, 10 taken out, 147 nets rerouted

These clock figures are the ECO's own, on the extracted wires with the
rerouted trunks' delays scaled until they are routed; flat timing and the
sign-off run judge the final database.

The first round's detailed route ended clean in four passes (10,174, 382,
151, 0; 23.1 minutes on 14 threads).

ECO, second round
~~~~~~~~~~~~~~~~~

On the first round's own extracted wires (``eco_retime.tcl``):

.. code-block:: text

   eco: routed: setup 17.2 ps at SS, hold -13.1 ps at FF, 2 slew and 0 capacitance violations
   clock clk at ss: 4166 engine registers 460.4 to 518.8 ps (mean 482.6), tile pins 337.0 to 349.7 ps (neighbours within 9.6), insertion 518.8 ps, skew 58.4 ps over both levels
   clock clk at ff: 4166 engine registers 309.0 to 388.1 ps (mean 331.5), tile pins 218.6 to 231.4 ps (neighbours within 11.2), insertion 388.1 ps, skew 79.7 ps over both levels
   clock clk at ss: 28 SRAM clock pins 27.5 to 83.7 ps ahead of their writers
   clock clk at ff: 28 SRAM clock pins 7.9 to 59.0 ps ahead of their writers
   eco: repaired, before legalization: setup 17.2 ps at SS, hold 10.0 ps at FF, 0 slew and 0 capacitance violations
   eco: 41 cells added, resized or moved, 0 taken out, 37 nets rerouted

Routed, the two trunks brought the latest register at FF from 380.1 to
388.1 ps, not to the 357.1 ps that the first round's scaled wire delays
predicted: the skew over both levels is 58.4 ps at SS and 79.7 ps at FF on
extracted wires, within 100 ps. The first round's hold repair, made on nets
without parasitics, left -13.1 ps at FF once routed; this round repairs it
on extracted wires, as the stage intends.

The second round's detailed route ended clean in four passes (2,465, 56,
10, 0; 18.8 minutes on 14 threads).

Final engine
~~~~~~~~~~~~

Final stage report (``reports/final/timing.rpt``), on the final database's
extracted wires:

.. code-block:: text

   setup WNS at SS       17.2 ps
   setup TNS at SS        0.0 ps
   hold WNS at FF         8.6 ps
   hold TNS at FF         0.0 ps
   cells                38512 (taps and fill aside)
   cell area           5811.9 um2 (taps included), macros 131782.2 um2
   RVT LVT SLVT      24809 11570 2133, SLVT 5.5%
   die               650.86 x 291.87 um
   clock at ss        insertion 518.4 ps, skew 58.1 ps over both levels, tile pins 337.0 to 349.7 ps, neighbours within 9.6 ps
   clock at ff        insertion 387.8 ps, skew 79.4 ps over both levels, tile pins 218.6 to 231.1 ps, neighbours within 11.2 ps

Against the runs before:

.. list-table::
   :header-rows: 1

   * - engine figure
     - engine-24pe-eco (previous outline)
     - clean-rebuild (after the ECO's clock mends)
     - slvt-rebuild, final
   * - die
     - 660.42 x 295.11 um, 194,897 um2
     - 650.86 x 291.87 um, 189,967 um2
     - 650.86 x 291.87 um, 189,967 um2
   * - skew over both levels, SS / FF
     - 87.1 / 85.3 ps (flat)
     - 98.3 / 105.4 ps
     - 58.1 / 79.4 ps (stage report)
   * - insertion from the pin, SS
     - 519.3 ps (flat)
     - 549.5 ps
     - 518.4 ps
   * - chain-neighbour tile pins, SS / FF
     - 8.5 / 13.8 ps
     - 
     - 9.6 / 11.2 ps
   * - setup WNS at SS, hold WNS at FF
     - +17.7 / +0.9 ps (sign-off)
     - -10.2 / -23.1 ps before the ECO
     - +17.2 / +8.6 ps
   * - cells (taps and fill aside)
     - 38,411
     - 
     - 38,512
   * - SLVT share
     - 4.3%
     - 
     - 5.5%

Open net in the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the final database stopped at SS on its parasitics
check:

.. code-block:: text

   top: 1 drivers without parasitics and 0 partly covered, such as result_station\/fifo\/storage\[12\]\[48\]$_DFFE_PP_/QN
   Error: flat_timing.tcl, 169 flat_timing: parasitics incomplete

The flop's output net ``result_station/fifo/_00275_`` (four pins, one of them
the hold buffer ``hold20739`` that the second ECO round added) has neither
wires nor guides in ``eco_retime_placed.odb`` and ``eco_retime.odb``, and is
the only net of two or more pins without routing in ``final.def`` (43,546
routed). The incremental global route of the second round gave it no route,
so the detailed router had nothing to do for it. The engine's sign-off run,
started on that database, was stopped after its first eight checks (lock,
size, design, structure, equiv, bench, coverage and gatesim passed), since its
routing and layout checks would meet the open net.

The ECO rounds now end with ``flow/engine/eco_opens.tcl``: every signal net
of two or more pins without wires is made dirty for the incremental global
route (one pin taken off and put back) and routed alone; the stage stops on
any net still open. A trial on ``eco_retime.odb`` showed that the incremental
route still gave this net no guides, so a net without guides now gets guides
by hand over its pins (grown by 2 um, M1 to M4):

.. code-block:: text

   eco: 1 nets without wires after detailed routing: result_station/fifo/_00275_
   eco: result_station/fifo/_00275_ given guides by hand over 32.90 170.83 37.66 175.82 um

On those guides the detailed router routed the net with no violation and
the stage found no net still open (``Number of violations = 0``; antenna
check 0 net and 0 pin violations); the route of the one net walks the whole
die, 21.4 minutes on 6 threads. The second round, with the mend, was
started again from ``eco.odb`` (``make engine`` with the earlier databases
held by ``-o``).

Not run yet
-----------

The second ECO round again with the open-net mend, the final stage, the
engine's views, its sign-off run, flat timing and the own checks that need
the routed engine. The tree stage ran with the first form of the level
balance (commit ``68147b0``) and without the base buffers' own root; the
stages from global routing on ran with the later commits named above. A
closing ``make signoff`` from an empty build folder has not run.
