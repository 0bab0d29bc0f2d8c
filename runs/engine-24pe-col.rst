engine-24pe-col
===============

The engine with the walker's read mux split by column (commit ``f4f27d2``),
on the routed tile's views, from synthesis through its clock tree, global
and detailed routing (``make engine NUM_CORES=8`` at commits ``67d4d49`` to
``04127e2``; the clock-tree stage was run again once its SRAM join was
changed, from the same register tree). It is the first engine that global
routing leaves without overflow.

Cause and fix
-------------

Run ``engine-24pe-route`` ended global routing with 44,026 overflow, nine
tenths of it in the central band on the walker's nets: 3,072 SRAM output
bits into one 24-bank mux. Each column of the band (tiles ``c`` and
``11-c``, whose four banks stand side by side) now masks its own banks,
shifts them to a window of seven cells and registers the 28 bits beside its
banks; the walker ORs the six columns. The walk takes one more cycle (chunk
1,345 cycles in the bench).

Before the whole run, the placed engine on the tile's early views was routed
globally alone, with the stage's layer adjustments and no repair (a run by
hand of the router settings of ``flow/engine/global_route.tcl``):

.. code-block:: text

   2 extra router iterations    overflow 1,940 (M2 1,749, M4 159, M5 29, M6 3)
   30 extra router iterations   overflow 0

The 1,940 lay on twelve scan nets whose repeaters sit in the 8 um channels
between tiles, which must leave through the band; the stage now runs 30
iterations.

Placement
---------

.. code-block:: text

   standard cells 32921 and taps 23693, 5312.7 um2, macros 135277.9 um2
   utilization 72.9% of the core, 9.2% of the core outside macros
   setup, ss corner   wns -2.1 ps   tns -2.5 ps     (ideal clocks)
   hold, ff corner    wns -77.2 ps

Clock tree
----------

The register tree's early rounds now aim at the 99th percentile of the
arrivals. The late leaves are at the east end (the output ring stations and
the best-cell reduction's last stage, about 540 ps), so the rounds still
brought the rest up to them, from a mean of 428.7 to 507.9 ps:

.. code-block:: text

   register tree alone   registers 365.2 to 548.2 ps at SS (mean 428.7)
   round 0 to 3          4054, 3708, 3596, 2972 registers more than 30 ps ahead of 541.0 ps
   after the rounds      registers 453.5 to 546.7 ps (mean 507.9), skew 93.2 ps
   tile tree             pins 298.2 to 307.9 ps at SS, neighbours within 5.5 ps (8.2 at FF)
   balance               no buffer: one would widen the FF gap to 37.4 ps
                         engine registers after the tile registers by -26.8 ps at SS, +19.8 ps at FF

Each SRAM now gets a join buffer of its own. Placed at the SRAM's clock pin,
the join buffers' wires loaded the trunks they joined and moved the latest
engine register from 551.2 to 590.1 ps (the first try of the stage, stopped).
Beside the driver of the net they join, they leave the register tree as it
was:

.. code-block:: text

   after the SRAMs join   engine registers 458.6 to 551.2 ps (mean 512.7), tile pins 298.3 to 312.0 ps
                          (neighbours within 13.5 ps at SS, 8.2 at FF), insertion 556.6 ps
                          skew over both levels 98.0 ps at SS, 95.5 ps at FF
   traceback banks        22 of 24 within 8 ps of their targets, banks 7 10.8 and 12.4 ps late
   base buffers           reference 1 within 1.7 ps; reference 0 28.0 ps, query 1 78.4 ps and
                          query 0 125.5 ps late: no net early enough within 130 um of the west corners

Before repair (placement parasitics): setup -92.3 ps at SS (TNS -5,725),
hold -97.4 ps at FF on 1,330 endpoints. Of 843 of them read by class (the
database before repair, each endpoint's worst path): 229 tile outputs into
the best-cell reduction, 187 tile tb_data outputs into the traceback banks,
220 input ports into the ring stations and the register port, 71 into the
query buffers (their late clock). Repair inserted 3,373 hold
buffers: setup +10.0 ps, hold +9.7 ps with the 10 ps margins.

The routed database comes from the clock-tree script of commit ``04127e2``.
The branch to the base buffers below (commit ``b6ffb40``) was committed while
detailed routing ran; the build kept its clock-tree stage (the script's date
was set back so that make would not rebuild it), so the routed engine does
not carry that branch.

The trial ``engine-24pe-west`` ran the clock-tree stage again on the same
register tree with a branch of the tiles' tree to each pair of base buffers
(commit ``b6ffb40``): all four base buffers within 6.2 ps of their targets,
skew over both levels 98.9 / 95.3 ps, insertion 557.5 ps, 1,233 hold
endpoints before repair; after repair setup +10.9 ps, hold +9.7 ps
(placement parasitics). It was not routed.

Global route
------------

.. code-block:: text

   overflow 0 (30 extra iterations)
   before repair   setup -180.9 ps at SS, hold -31.0 ps at FF
   after repair    setup +10.2 ps, hold +8.1 ps (margins 10 ps); 156 buffers for setup, 1,041 for hold

The SRAM inputs' cones hold 2,662 buffers and delay cells on 3,608 inputs
(0.74 an input, `make sram-hold-buffers` on the global-route database).

Detailed route and final
------------------------

Detailed routing ran 57 iterations (about 100 minutes on 8 threads): 10,623
violations after the first, 515 after the third, then 2 that did not clear.

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:buffer\[1\].reference_read_data\[0\] inst:buffer\[0\].reference_buffer/macro
       bbox = (17.7760, 43.3920) - (17.8000, 43.4400) on Layer M4
   violation type: Metal Spacing
       srcs: net:buffer\[0\].query_read_data\[0\] inst:buffer\[1\].query_buffer/macro
       bbox = (17.7760, 251.7600) - (17.8000, 251.8080) on Layer M4

Both lie where two base buffers are stacked without a gap: the pin at the
bottom corner of the upper buffer is 24 nm from the lower buffer's outline,
and its wire cannot keep the spacing. The floorplan needs a gap between the
stacked base buffers; that change waits for the next whole run.

The final stage fills the rows and writes the netlist. The clock stages had
named 133 buffer output nets after their buffers, which a Verilog netlist
cannot hold, and sign-off's netlist checks stopped on it. This run's final
database was made by a final stage that renamed such nets (commit
``00b5489``). The cause is now mended where it lies: the clock stage names
each buffer's net apart from it, and the final stage stops (``FLW-0150``) on
any clash that is left; on this run's detail-routed database it stops on
the 133. Neither change has been through a whole run yet.

Flat timing, views and abutment
-------------------------------

``make flat-timing`` on both levels' final netlists and extracted wires, one
corner a session:

.. code-block:: text

   ss setup_worst_slack_ps            -22.3  MISS
   ss setup_total_negative_slack_ps  -368.7  MISS
   ss setup_edge_slack_ps             223.6  PASS  (tiles[2].tile and tiles[3].tile)
   ss setup_turn_slack_ps             126.3  PASS  (tiles[5].tile and tiles[6].tile)
   ss setup_move_select_slack_ps       98.6  PASS  (tiles[6].tile)
   ss clk_insertion_ps                554.3  PASS  <= 595
   ss clk_skew_ps                     202.8  MISS  <= 100
   ss sram_clock_ahead_min_ps          42.0  MISS  >= 60
   ss sram_clock_ahead_max_ps         165.9  MISS  <= 80
   ff hold_worst_slack_ps             -21.6  MISS
   ff hold_total_negative_slack_ps  -1068.3  MISS
   ff hold_edge_slack_ps               49.0  PASS
   ff hold_turn_slack_ps              103.9  PASS
   ff hold_move_select_slack_ps        56.3  PASS
   ff clk_skew_ps                     147.8  MISS  <= 100

``make abutment`` (two engines from their views, each ring closed between
them) passes at every corner:

.. code-block:: text

   ss  setup  493.7  east/feed_in_data[119]     ss  hold  278.4  east/feed_in_data[21]
   tt  setup  675.7  east/feed_in_data[119]     tt  hold  191.3  east/result_in_data[35]
   ff  setup  769.4  east/feed_in_data[10]      ff  hold  135.5  east/result_in_data[35]

``make views-agree``: the first attempt stopped on the constants SDC, which
named tile pins that the model's harness lacks; the SDC now sets them only
where tiles exist. The second found 481 of 487 port bits within 10 ps and
failed on the 6 register write-data bits that no register reads, which the
routed engine gives a slack of minus their input delay and the model no arc.
The check now takes an input that reaches no timing check as unconstrained
on both sides, and passes; with the FF model in place of the SS one it still
fails (``make views-agree-bad``, 909 port checks apart):

.. code-block:: text

   ss: 487 port bits (6 unconstrained), largest difference 8.5 ps in setup (feed_in_data[34]) and 8.3 ps in hold (feed_out_data[18])
   tt: 487 port bits (6 unconstrained), largest difference 6.6 ps in setup (feed_in_data[59]) and 6.4 ps in hold (feed_out_data[28])
   ff: 487 port bits (6 unconstrained), largest difference 5.1 ps in setup (feed_in_data[34]) and 5.0 ps in hold (feed_out_data[44])
   views_agree: PASS

``make scan-shift-engine`` on the routed netlist, with the tile's routed
netlist in each tile: SCAN SHIFT engine PASS, 26,846 flops in 17 chains,
1,920 shift cycles; the 12 flops outside the chains are the synchronizers'.

Own checks on the routed database: ``make sram-hold-buffers`` passes with
2,662 buffers and delay cells on 3,608 SRAM inputs (0.74 an input);
``make slvt-share`` passes (engine 4.5%).

Sign-off run
------------

``signoff run signoff/engine.toml -j 8 --record`` on the routed engine, with
structure, crossings, equiv and rtl run again on their own once the
configuration named the crossings by their driving registers, allowed the
unread register write-data bits and held the tiles' rewired scan inputs low
in functional mode:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, mutants, gatesim, equiv, rtl,
         crossings, placement, grid, macros, lvs, parasitics, corners, power, sdc,
         constrained, exceptions
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt
   OPEN  slack        hold/func/FF: -0.00786 ns, result_in_data[38] to result_station/in_data[38];
                      9 of 12633 endpoints miss, by 0.04272 ns in all (setup met)
   OPEN  electrical   slew/func/SS: 35 pins over; worst result_station/result_out_data[24]/D 0.5018 ns (at most 0.32)
   OPEN  clocks       slew/func/TT: 125.97 ps (at most 60), walker/part_window[2][27]/CLK; 29 of 4394 pins over
                      port_skew/func/FF/clk: 0.060703 ns (at most 0.05555), 80 of 440 port registers over
   OPEN  ir           drop/VSS: 3.8921 % (at most 2), 27.2 mV at (501.147, 201.96)
   OPEN  routing      rules/Metal_Spacing/M4: 2, at the stacked base buffers
   OPEN  drc          rule/M4.W.3: 356, rule/M5.W.3: 112, rule/M6.W.3: 180, on the die-edge pin shapes
                      (402 of the die's 2010 windows)
   PASS  levels, goals

The timing checks read the tiles through their Liberty views; the flat
timing above reads both levels' netlists and parasitics, and finds setup
22.3 ps short where the views meet it. The flat worst path is a ring input,
``feed_in_data[125]`` into ``feed_station/in_data[125]``, through eight hold
buffers (about 250 ps) that the repair put there for the input's minimum
delay; its budget counts from a tile register's clock (555.3 ps) and the
input register is clocked at 452.4 ps after the port, so the 722 ps budget
and the hold chain together overrun the cycle. The ring input registers need
a clock that matches the budget's reference, not more buffers.
