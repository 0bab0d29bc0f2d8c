Run gate-joins
==============

Both levels built from an empty build folder on a new machine. Against run
``paired-runs`` the RTL has one change and the engine's clock flow one:

- RTL (commit ``8024fc5``): the walker's next position, run operation and
  run count are kept nets that the reset alone gates, so that the
  synthesized netlist clears them from unknown flops (see Gate-level run
  from unknown flops below);
- flow (commit ``3afc388``): the cts stage joins each clock gate that
  stands more than 60 um from its clock driver to the nearby ungated net
  that brings it nearest its arrival on the tree builder's balance, with
  delay buffers beside it, in place of the wire through the ungated
  tree's root.

Gate-level run from unknown flops
---------------------------------

``make gate-sim-unknown`` failed on both netlists of run ``paired-runs``
(``result_out_valid`` unknown at ``clk`` cycle 1742 of the first job). A
trace through the synthesized netlist (a value-change dump of the walker
and a script that follows each unknown net back through its driving cell,
neither committed) found the main walk head's ``skip[0]`` fed by an
unknown window cell, the window by an unknown group select, the select by
``position[0]``, and ``position[0]`` unknown from the start and through
the reset. Its flop's input was

.. code-block:: text

   _02431_ = x <- AO21x1 (A1=x A2=x B=0)       A1 = q | 0 | 0,  A2 = !q | 0 | 0

that is ``(q | a) & (!q | b) | c``: with the reset, ``a``, ``b`` and ``c``
are 0 and the function is 0, but a four-state simulation keeps the
unknown ``q``. Synthesis had folded the synchronous reset into the
next-state logic, and that logic feeds the register's own output back. The
run counters had the same form (``run_count[0][7]``, unknown through the
whole run), which gave unknown bits 4, 5 and 7 in the run lengths once the
position was mended. The four-state RTL check passes because the RTL's
``if (!reset_n)`` assigns the reset value outright.

Commit ``8024fc5`` computes the next position, run operation and run count
as kept nets (``(* keep *)``), which synthesis does not merge into the
flop's input logic, and writes none of them as a selection that holds the
register, so that no enable is formed around them: the step is added to
the position rather than selected. The flop's input is then the kept net
and the reset in one gate (``AND2x2 (A=reset, B=gen_heads[0].position_next[5])``).

The new target ``make gate-sim-unknown-synth`` runs the same simulation on
the synthesized netlists of both levels, and CI runs it. On the RTL of
commit ``fcecdba`` (before the mend) it fails:

.. code-block:: text

   GATE FAIL result_out_valid unknown (first job of the case, clk cycle 1742, 1935.362 ns)
   compile 51 s, simulation 249 s

and on commit ``8024fc5``:

.. code-block:: text

   GATE PASS
   compile 53 s, simulation 251 s

``signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants``
on commit ``8024fc5`` passes (bench 16 of 16, coverage 3 of 3, mutants with
the two survivors of run ``paired-runs``: ``feed_station.overflow_count[4]``
and ``best_reduce.best_valid``); ``make xcheck`` and ``make model-check``
pass.

Tile
----

``make tile tile-views NUM_CORES=8`` took 84 minutes 42 seconds (beside
the engine's synthesis and the gate-level traces). The tile's RTL and flow
are those of run ``paired-runs`` and every figure came out the same: final
stage report setup +8.4 ps at SS, hold +9.5 ps at FF, 35,369 cells, clock
insertion 182.7 ps at SS. ``make tile-views-agree`` passes (3.5 / 3.1 /
2.5 ps at SS / TT / FF over 332 port bits) and ``make tile-clock-check``
gives 182.7 ps of insertion, 24.2 ps of skew and the latest register 16.6
ps after the earliest tb_data register at SS.

``signoff run signoff/tile.toml -j 3 --record --out build/signoff/tile`` at
commit ``8024fc5`` (49 minutes, beside the engine):

.. code-block:: text

   figures: bench_chunk_cycles=1346 synth_cells=33559 die_area_um2=7938.8 core_area_um2=7558.6 cell_area_um2=4388.9 wire_length_um=1.6694e+05 power_mw=4.0496 period_ns=1.111 setup_slack_ns=0.007322 hold_slack_ns=0.009479 timed_endpoints=7910 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Engine
------

``make engine engine-report engine-image NUM_CORES=12`` from synthesis.
The tree stage (``clock_registers``) took 1 hour. Its tree, read in a
diagnostic session on its database, hangs the clock gates on the root of
the ungated tree, ``clkbuf_0_clk`` at (183.9, 131.9) um, placed between the
streamer's gate in the west region and the walker's gate beside the clock
channel:

.. code-block:: text

   port at (348.4, 0.2)
   wire22012        at (325.9, 91.9)    55.0 ps
     wire22011      at (248.9, 120.3)  103.0 ps
       clkbuf_0_clk at (183.9, 131.9)  138.7 ps
         clkbuf_1_1_0_clk at (220.7, 131.9)  164.6 ps
           walker_clock_gate/gate at (321.9, 132.5)  201.4 ps

The walker's gate, about 40 um from the trunk net beside the channel (86.9 ps),
took its clock through about 300 um of wire. That is the path which in run
``paired-runs`` came out far later on global-route wires than estimated
(the gate at 324.9 ps, its column stage at 688.6 ps). The first cts stage
of this run was stopped, and commit ``3afc388`` added the gate joins; the
cts stage ran again on the same tree-stage database:

.. code-block:: text

   cts: walker_clock_gate/gate clocked at 211.0 ps for 201.4 ps, joined at clknet_0_clk_regs through 1 delay buffers
   cts: streamer_clock_gate/gate clocked at 328.2 ps for 328.0 ps, joined at clknet_2_1_0_clk_regs through 0 delay buffers
   cts: 13 idle clock buffers taken out
   clock clk at ss: 4546 engine registers 431.4 to 533.5 ps (mean 449.8), insertion 533.5 ps, skew 102.0 ps

The global-route stage took 67 minutes (2 hours 28 minutes in run
``paired-runs``):

.. code-block:: text

   global_route: on its wires      registers 467.1 to 571.2 ps at SS (paired-runs 509.7 to 711.3)
   global_route: trunks            159 clock trunks routed again: registers 440.0 to 555.1 ps (464.2 to 643.7)
   global_route: register rounds   4 rounds aiming at 482.6 to 493.8 ps, 231 delay buffers (789)
   balance: 0 delay buffers ahead of the register tree and 2 ahead of the tiles' tree
   clock clk at ss                 registers 489.0 to 586.9 ps, tile pins 365.2 to 376.7 ps, skew 98.0 ps over both levels
   global_route: hold repair       498 endpoints from -36.4 ps (1,061 from -74.6)
   global_route: ring inputs       204 ring input registers, 165 with less than 25 ps of hold, 138 delayed

Stage report on the global-route database:

.. code-block:: text

   setup WNS at SS      -22.3 ps
   setup TNS at SS      -28.3 ps
   hold WNS at FF         5.5 ps
   cells                45131 (taps and fill aside)
   RVT LVT SLVT      29827 12960 2344, SLVT 5.2%
   clock at ss        insertion 586.8 ps, skew 98.4 ps over both levels, tile pins 365.1 to 376.7 ps, neighbours within 9.7 ps
   clock at ff        insertion 434.7 ps, skew 87.0 ps over both levels, tile pins 259.0 to 278.9 ps, neighbours within 15.7 ps

The two failing endpoints are ring output registers of the result station,
as in run ``paired-runs``: ``result_station/result_out_data[7]``, -22.3
ps, launched by the result FIFO register ``_10450_`` at 544.3 ps (behind
two delay buffers of the tree stage's early-register rounds) and captured
at 466.9 ps, through the station's output logic and eleven BUFx6f
repeaters (about 520 ps of wire), and ``result_out_data[3]``, -6.1 ps.

During the balance step the engine's registers came 32 ps later (457.2 to
555.1 ps after the rounds, 489.0 to 586.9 ps after the step), though the
step kept no buffer ahead of them: it kept two ahead of the tiles' tree and
took out again a third, tried ahead of the register tree. The incremental
routes of those trials are the likely cause; this was read from the log and
not traced further.

Detailed routing ended with 0 violations in seven passes (13,700, 1,312,
874, 20, 2, 2, 0; 60 minutes on 12 threads), 920,177 um of wire.

The first ECO round on the extracted wires:

.. code-block:: text

   eco: routed: setup -39.7 ps at SS, hold 0.8 ps at FF, 10 slew and 0 capacitance violations
   eco: 0 register clock pins more than 40 ps after the mean (port registers) or 85 ps after the earliest register at FF
   eco: 3 register clock groups over 62 ps of slew at SS get a buffer of their own
   eco: net net22012: buffer eco_slew_fix_0_ at its driver for 9 far loads
   eco: after slew buffers: setup -4.6 ps at SS, hold -18.9 ps at FF, 1 slew and 0 capacitance violations
   eco: repaired, before legalization: setup 5.1 ps at SS, hold 10.0 ps at FF, 1 slew and 0 capacitance violations
   eco: 152 cells added, resized or moved, 0 taken out, 185 nets rerouted

(run ``paired-runs``: routed setup -55.5 ps, hold -25.1 ps). The round's
reroute ended with 0 violations (60 minutes: the cells it changed and the
3,308 nets near them were routed again). Timed on their own extracted
wires at the start of the second round, its routes gave

.. code-block:: text

   eco: routed: setup -105.1 ps at SS, hold -18.5 ps at FF, 8 slew and 0 capacitance violations
   eco: net eco_slew_fix_0_net26083: buffer eco_retime_slew_fix_0_ at its driver for 9 far loads
   eco: after slew buffers: setup -85.5 ps at SS, hold -7.8 ps at FF, 0 slew and 0 capacitance violations

The jump at the first round's slew buffers (setup -39.7 to -4.6 ps, hold
0.8 to -18.9 ps) showed that the buffer was on a clock net. A query on
the databases finds it so: ``net22012``, the net of the tree builder's
repeater ``wire22013`` (BUFx16f) in the walker's gated tree, drives nine
leaf buffers of ``walker_clk`` spread from x = 234 to 326 um, and on the
detailed-route extraction their inputs stand at 290 to 312 ps of slew at
SS (the driver's output at 18.3 ps). The data-path slew fix of the ECO
(``flow/common/eco_repair.tcl``: a BUFx4 RVT at the driver for the loads
more than 10 um away) takes any net over the slew limit, clock nets
included, so it put an RVT buffer into the walker's clock tree, and the
second round put another behind it. The clock steps of the ECO look only
at register clock pins (62 ps at SS), not at the inputs of the tree's own
buffers.

The second round was stopped there, before its reroute, since it would
have routed on top of the misplaced clock buffers; nothing after it ran. The next
steps are to keep clock nets out of the data-path slew fix, to give a
clock net whose buffer inputs exceed the clock slew aim a route on M6 and
M7 or a split of its loads, as the first round does for late trunks, and
to run the ECO rounds again from the detailed-route database, which is
clean.

The placed engine is in ``doc/images/engine_placed_gate_joins.png``
(``make engine-image``), the engine after detailed routing in
``doc/images/engine_routed_gate_joins.png`` (``flow/common/image.tcl`` on
the detailed-route database, scaled as ``make engine-image`` scales).

Not run on this engine: the second ECO round's reroute, the flavour step
(``eco_flavour``, with the port clock swaps of commit ``2862f07``), the
final stage, the views,
``signoff run signoff/engine.toml``, the own checks on the final database
(flat timing, views agree, abutment, scan shift, the gate-level runs on
the final netlists, SRAM hold buffers, the IR-drop sum), the clock figures
and the integration SDC tables. ``make ring-reset-timing`` (on the
synthesized netlist) and ``make engine-check-floorplan`` (on the placed
database) pass.
