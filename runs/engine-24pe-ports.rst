engine-24pe-ports
=================

The engine rebuilt from its floorplan with a fix for each failing check of
run ``engine-24pe-col`` that the floorplan, the grid, the clock stages or
global routing can mend (commits ``94a7e4c`` to ``b8c8f30``; ``make engine
NUM_CORES=12``, from the routed tile's views of commit ``f4f27d2``). The
first attempt stopped in the clock-register stage on EST-0104 (a delay
buffer's two nets re-estimated alone after ``replace_cell``); commit
``d6f9a10`` re-estimates every wire after a resize, and the run went on
from that stage.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - failing check in engine-24pe-col
     - cause read in that run
     - fix in this run
   * - drc: M4.W.3 356, M5.W.3 112, M6.W.3 180 markers
     - die-edge pin shapes drawn twice the minimum width; the deck bars
       even multiples (``M4 vertical width may not be an even integer
       multiple of its minimum width``)
     - pins one minimum width wide, as the tile's (``flow/engine/pins.tcl``)
   * - routing: 2 M4 spacing violations
     - the stacked base buffers abutted; the pin at the upper buffer's
       bottom corner stood 24 nm from the lower buffer's outline
     - four rows (1.08 um) between the two of each pair
       (``flow/engine/floorplan.tcl``)
   * - ir: VSS 3.89%
     - every point above 2% lay on one rail row, y = 201.96 um, under the
       upper tiles; the engine's straps stopped at the tiles' halo edge
       (201.984 um), 24 nm short of that rail, which took no via and was
       fed only from the channels between tiles. Without that row the worst
       VSS point read 7.0 mV (1.0%)
     - above and below a tile the straps stop half a row inside the
       placement halo (``flow/engine/pdn.tcl``)
   * - clocks: clock slew 126 ps at TT on 29 pins
     - BUFx4 delay buffers in front of whole leaf groups
     - each delay buffer grows through the tree's buffers until its clock
       pins slew at most 60 ps at SS (``flow/engine/clock_registers.tcl``)
   * - clocks: port registers 60.7 ps from their mean at FF
     - the ring output registers at the east end come last
     - port registers more than 40 ps before the latest one at SS and FF
       get delay buffers (same stage)
   * - electrical: 35 pins over 320 ps at SS
     - global-route wires had kept them within the limit
     - slew repaired to 80% of the limit at global route
       (``flow/engine/global_route.tcl``)
   * - slack: hold -7.9 ps at FF on 9 ring inputs
     - ring inputs lost about 16 ps of hold from global route to sign-off
     - ring input registers with less than 25 ps of hold at FF get one more
       delay buffer at global route, where setup allows (same stage)

An ECO stage on the routed database (``flow/engine/eco.tcl``) was tried
first on the routed database of ``engine-24pe-col``: on the extracted
wires it took hold from -8.3 to +10.0 ps at FF and the slew misses from 35
to 10, changing 247 cells and 245 nets; detailed routing of the changed
database then reported 304,168 violations at 10% of its first iteration and
427,181 at 20% (4 threads), with or without the kept nets' guides, and was
stopped. It stays outside the chain (``make engine-eco``) until its reroute
converges; the margins above stand in for it.

Placement
---------

.. code-block:: text

   standard cells 32804 and taps 23689, 5285.4 um2, macros 135277.9 um2
   utilization 72.9% of the core, 9.2% of the core outside macros
   setup, ss corner   wns -6.4 ps   tns -22.1 ps     (ideal clocks)
   hold, ff corner    wns -77.2 ps
   base buffers       reference 1.392-43.392 and 44.448-86.448 um, query 208.704-250.704 and 251.760-293.760 um

Clock tree
----------

.. code-block:: text

   late leaves            18 of 18 resized
   early rounds 0 to 3    4054, 3792, 3754, 2995 registers more than 30 ps ahead of 544.1 ps;
                          213, 199, 197, 159 delay buffers, 25, 22, 21, 17 size steps for slew,
                          3, 3, 3, 2 buffers still over 60 ps at SS at the largest size
   port registers         440, SS 496.6 to 545.4 ps (mean 527.3), FF 331.4 to 399.5 ps (mean 369.3)
   port round 0           9 registers more than 40 ps before the latest at both corners, 2 delay buffers
   after                  SS 513.7 to 545.4 ps (mean 527.9), FF 347.7 to 399.5 ps (mean 369.6)
   register tree          4166 engine registers 457.9 to 554.2 ps at SS (mean 515.8), skew 96.2 ps;
                          302.5 to 399.5 ps at FF
   tile tree              six trim rounds towards 287.8 to 304.1 ps; balance buffer taken out
                          (it would widen the gaps to 8.6 and 43.8 ps)
   after the SRAMs join   engine registers 462.4 to 558.6 ps at SS (mean 520.5), tile pins 299.1 to
                          314.7 ps (neighbours within 15.6 ps at SS, 7.8 at FF), insertion 559.3 ps,
                          skew over both levels 96.9 ps at SS, 97.2 ps at FF
   SRAM clock pins        23 of 28 within 6.1 ps of their targets; traceback banks 1 (both) 10.9 ps
                          late, bank 7 even 11.8 ps late, bank 7 odd 7.3 ps early; the four base
                          buffers within 3.5 ps (the branch of commit b6ffb40, routed for the first time)
   repair                 before: setup -76.3 ps at SS, hold -89.7 ps at FF on 1,166 endpoints;
                          3,209 hold buffers; after: setup +10.6 ps, hold +9.7 ps (placement parasitics)

Global route
------------

.. code-block:: text

   overflow 0 (30 extra iterations); usage M2 19.8%, M3 12.1%, M4 17.9%, M5 10.0%, M6 18.4%, M7 1.0%
   before repair   setup -124.7 ps at SS, hold -42.9 ps at FF
   slew            92 violations at 80% of the limit, 79 buffers in 62 nets
   hold            556 endpoints, 759 hold buffers
   ring inputs     204 registers, 43 with less than 25 ps of hold at FF, 39 delayed (4 short of setup room)
   after repair    setup +9.0 ps, hold +9.8 ps (margins 10 ps); 38,279 cells, SLVT 4.3%
   clock           insertion 574.0 ps at SS, skew over both levels 104.8 ps at SS, 111.7 ps at FF;
                   tile pins 305.7 to 329.4 ps, neighbours within 13.0 ps (9.3 at FF)

Detailed route and final
------------------------

Detailed routing on 12 threads: 10,078 violations after the first
iteration, 886 after the second, 433 after the third and none after the
fourth (57.5 minutes). The final stage placed the fillers and found no net
named like an instance (the check of commit ``7154ab8``, here for the first
time on a whole run). GDS and the picture follow.

The final stage report on the extracted wires (``make
build/engine/reports/final/timing.rpt``, func mode, tiles by their views):

.. code-block:: text

   setup WNS at SS      -23.8 ps   (walker/select_shift[0] to walker/part_window[5][27], the only miss)
   hold WNS at FF       -13.9 ps   TNS -41.3 ps (walker/part_window[5][1] to feed_station/feed_out_data[2];
                                   feed_station/feed_out_data[105] to [51] -9.9 ps; six more within 5 ps)
   slew                 3 pins over 320 ps at SS (worst walker/select_bank0[25]/SI 347.1 ps), 35 in engine-24pe-col
   clock at ss          insertion 552.2 ps, skew 120.0 ps over both levels, tile pins 263.8 to 307.6 ps,
                        neighbours within 23.6 ps
   clock at ff          insertion 396.4 ps, skew 108.2 ps over both levels, tile pins 172.6 to 211.2 ps,
                        neighbours within 16.3 ps

The tiles' clock pins moved most between global route and the extracted
wires: from 305.7 to 329.4 ps to 263.8 to 307.6 ps at SS. Their tree is
balanced on the placement estimate of M5 wires; its routed wires differ,
and the chain-neighbour rule (20 ps, review R2) and the skew over both
levels are missed on the extracted engine.

Flat timing, views and abutment
-------------------------------

``make flat-timing`` on both levels' final netlists and extracted wires, one
corner a session (every driver annotated at both levels):

.. code-block:: text

   ss setup_worst_slack_ps            -23.8  MISS   (-22.3 in engine-24pe-col)
   ss setup_total_negative_slack_ps   -63.1  MISS   (-368.7)
   ss setup_edge_slack_ps             220.9  PASS  (tiles[2].tile and tiles[3].tile)
   ss setup_turn_slack_ps             116.3  PASS  (tiles[5].tile and tiles[6].tile)
   ss setup_move_select_slack_ps      156.1  PASS  (tiles[6].tile)
   ss clk_insertion_ps                547.4  PASS  <= 595
   ss clk_skew_ps                     186.9  MISS  <= 100
   ss sram_clock_ahead_min_ps          39.3  MISS  >= 60
   ss sram_clock_ahead_max_ps         148.1  MISS  <= 80
   ff hold_worst_slack_ps             -13.9  MISS   (-21.6)
   ff hold_total_negative_slack_ps   -182.4  MISS   (-1,068.3)
   ff hold_edge_slack_ps               44.6  PASS
   ff hold_turn_slack_ps               95.3  PASS
   ff hold_move_select_slack_ps        54.0  PASS
   ff clk_skew_ps                     142.5  MISS  <= 100

``make views-agree`` passes (481 timed port bits; the 6 register write-data
bits that no register reads are unconstrained on both sides), and
``make views-agree-bad`` fails as it must:

.. code-block:: text

   ss: largest difference 8.0 ps in setup (feed_in_data[61]) and 7.9 ps in hold (feed_out_data[26])
   tt: largest difference 6.4 ps in setup (feed_in_data[61]) and 6.3 ps in hold (feed_out_data[4])
   ff: largest difference 5.0 ps in setup (feed_in_data[20]) and 4.9 ps in hold (feed_out_data[4])

``make abutment`` passes at every corner:

.. code-block:: text

   ss  setup  499.3  east/feed_in_data[35]      ss  hold  262.4  east/result_in_data[37]
   tt  setup  666.9  east/feed_in_data[35]      tt  hold  183.4  east/result_in_data[37]
   ff  setup  753.2  east/feed_in_data[35]      ff  hold  135.0  east/result_in_engine[1]

``make scan-shift-engine`` on the routed netlist, with the tile's routed
netlist in each tile: SCAN SHIFT engine PASS, 26,846 flops in 17 chains,
1,920 shift cycles. ``make slvt-share``: engine 4.3% (pass).
``make sram-hold-buffers``: 2,072 buffers and delay cells on 3,608 SRAM
inputs, 0.57 an input (pass). ``make utilization``: engine 11.8% of the core
outside macros (no target).

Sign-off run
------------

``signoff run signoff/engine.toml -j 10 --record`` on the routed engine
(about 111 minutes): SIGNOFF FAIL, not signed off.

.. code-block:: text

   pass   lock size design structure equiv bench coverage gatesim rtl mutants crossings placement
          grid parasitics corners lvs constrained exceptions sdc macros power levels goals
   open   slack       setup/func/SS -23.8 ps, walker/select_shift[0] to walker/part_window[5][27], 1 of 12,635
                      hold/func/FF and hold/shift/FF -13.9 ps, walker/part_window[5][1] to
                      feed_station/feed_out_data[2]/SI, 10 of 12,633 endpoints, 41.3 ps in all
   open   electrical  slew/func/SS and slew/shift/SS: 3 pins, worst walker/select_bank0[25]/SI 347.1 ps
   open   clocks      slew/TT 64.0 ps at walker/part_window[3][13]/CLK, 5 of 4,394 pins
                      port_skew TT 62.0 ps (80 of 440), FF 69.9 ps (109 of 440),
                      feed_station/feed_out_data[61] late; SS 51.0 ps passes
   fail   routing, ir, drc: every item passes except the pending rows of engine-24pe-col,
          which no longer fail ("nothing fails under the pending row ... remove the row");
          the rows are removed
   ir     VDD 1.14%, 7.95 mV; VSS 0.83%, 5.82 mV (2.0% allowed); 3.89% on VSS before
   drc    402 of 2,010 windows; no M4/M5/M6.W.3 marker (648 before); 159,580 markers in the
          18 rules that stock blocks break too, not judged
   n/a    frozen, antenna (no rules in the kit), rebuilt, faults, record

Run again alone once the rows were removed (``--only ir,routing``, a
separate output folder), routing and ir pass; drc was not run again (about
80 minutes), its items having passed in the whole run. The figures were
written to ``runs/signoff.csv``. ``make ir-drop-sum``
passes: tile 0.208% and engine 1.136% make 1.344%, against 3%.

Not yet done with this database: the ECO stage (``make engine-eco``) ran on
it with 4 threads beside the sign-off run. Its repair on the extracted wires
took setup from -23.8 to +14.6 ps at SS and hold from -13.9 to +10.0 ps at
FF (the 3 slew pins stayed), changing 157 cells and 141 nets. Its reroute went from 491 violations after
the first iteration to 21 and then 8, which stayed through the stubborn-tile
iterations (stopped at the 11th, about two hours on 4 threads). All 8 are M2
shorts between a net of a new buffer and a kept wire of an unchanged
neighbour:

.. code-block:: text

   violation type: Short
       srcs: net:clock_delay_2_140_net16376 net:net20789
       bbox = (31.4230, 176.6160) - (31.4870, 176.6340) on Layer M2
   violation type: Short
       srcs: net:band_ctrl/best_reduce/_2647_ net:net20806
       bbox = (448.5910, 93.9960) - (448.6190, 94.0140) on Layer M2

The unchanged nets lose their guides in this stage, so the router may not
move their wires; the next version keeps the guides of the nets whose wires
pass by a changed cell, so that the router can rip them up too. No sign-off
run has been made on an ECO database.
