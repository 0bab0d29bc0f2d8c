Design review
=============

The first draft of the specification was reviewed against the requirements
twice before design work, the second time by reading alone, with nothing
run. Each row below is a fault shown with a failing case, the fix that the
specification carries, and the test or run that covers it. The second case of
D4 and the rows under Design faults were found in the design after the
reviews. Bench runs are named as ``+test=NAME`` of the engine testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - M=2, X=4, q=4, e=2, Z=400, query (CA)^128 against reference (GA)^128.
       Every cell scores below the start, so a cut chunk restarted from its
       own start cell forever.
     - high
     - A cut chunk is walked from the best cell of its last anti-diagonal,
       so it always advances 512 anti-diagonals. The running maximum carries
       across chunks and a Z-drop ends the job.
     - ``+test=review_r1`` (case ``review_r1``); the job ends within
       ``ceil((Lq+Lr)/512)`` chunks.
   * - R2
     - PE 191 to PE 192 across the turn at SS: 105 + 100 + 100 + 750 + 35 + 33
       ps came to 1,123 ps before derate and skew.
     - high
     - The crossing is budgeted as one path: 40 ps out of the register, 20 ps
       channel or 60 ps turn, 650 ps from the input pin. Chain-neighbour tiles
       are clocked within 20 ps. The check gives 986 ps.
     - Tile chain-port constraints; placed tile timing; flat timing of the
       engine across tile edges and the turn (run records).
   * - R3
     - Job A runs from bank 0, job B fills bank 1 and job C arrives. Any
       write corrupts A or B, a silent drop loses C, and a long job overran
       the address.
     - high
     - One running and one waiting job, the bank freed by the job's last
       result word, a word count in the descriptor, start after the last base
       word, and a sticky overflow flag.
     - ``+test=overflow``: a third job sent early and a job one word too
       long, checked against ``OVERFLOW`` and the untouched jobs.
   * - R4
     - A ``cfg_rst_n`` pulse while the register port is idle gave the
       register file no clock edge; gated walker and streamer flops stayed
       unknown at power-up.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
     - Four-state reset simulation (``scripts/xcheck.sh``) with the gates
       closed before the reset, both resets and each alone. Gate-level
       simulation of both final netlists from random, all-ones and unknown
       flops, clock gates and SRAMs (``make gate-sim-random``, ``make
       gate-sim-ones``, ``make gate-sim-unknown``): the power-up reset,
       then the reset word, the register defaults and one job with its
       traceback words against the model. A netlist whose ``clk`` reset
       synchronizer ignores ``rst_n`` fails (``make gate-sim-bad``).
   * - R5
     - One move register per tile drove about 1,150 select pins through a
       four-stage tree, so the path reached about 1,118 ps.
     - medium
     - Each PE has its own move register, fed by the broadcast in the same
       pipeline stage. The lag of five is unchanged.
     - Placed tile timing, worst path through a select.
   * - R6
     - ENGINE_ID=7 and enable written, then ``rst_n`` pulsed alone. The
       ``clk`` copy was cleared and nothing sent it again.
     - medium
     - Configuration and status transfers run continuously, each job latches
       its configuration, and a sender waits for the acknowledge to fall
       after its reset.
     - ``+test=resets``: each reset alone in mid-traffic, then a job and a
       register access in the first cycle after the reset ends.
   * - R7
     - The synchronous reset cleared the pass-through stages, a reset at
       word 100 of a job left a base word parsed as a descriptor, and sent
       runs had no closing status word.
     - medium
     - Pass-through registers have no reset, bits 127:126 mark descriptors,
       base words are dropped until a descriptor follows a reset, and the
       first result word after a reset is the reset status word.
     - ``+test=resets`` with traffic for other engines on both rings.
   * - R8
     - 3,608 SRAM inputs need about 58 ps of hold at FF with the SRAM clock
       up to 100 ps late: about 18,000 hold buffers.
     - medium
     - SRAM clock pins are clocked 60 to 80 ps ahead of the flops that drive
       them, leaving about one buffer an input, carried in the top's cell
       estimate. The proposal to lock the cell count at the estimate was not
       adopted: the locked figure is a ceiling of twice the estimate.
     - Hold at FF after the engine's clock tree, with the count of hold
       buffers at the top: flat timing judges each SRAM's input hold and
       read hold at FF and input setup at SS (+7.9, +149.4 and +70.5 ps in
       run ``closure-rebuild``), and ``make sram-hold-buffers`` counts the
       buffers (1,314 on 3,608 inputs, 0.36 an input).
   * - R9
     - 24 macros of 16.72 um and 12 pin channels make about 485 um, more than
       the 472 um of tiles.
     - medium
     - The width comes from the SRAM row, the tile rows sit inside it with
       room at the east end, and a pair may sit off its tile's column.
     - Engine floorplan, measured by the floorplan check.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Job B's descriptor and 40 of 100 base words are taken, then
       ``cfg_rst_n`` pulses or software clears the enable. Words 41 to 100
       passed east, B never ran and never freed its bank.
     - high
     - A loading job keeps its latched intake ID and is loaded, run and
       ended whatever the enable, ``ENGINE_ID`` or a ``cfg_clk`` reset. Only
       new descriptors are blocked.
     - ``+test=resets`` (``cfg_rst_n`` during a load); ``+test=traffic``
       (enable cleared during a load).
   * - D2
     - Software writes q, then e, and sends a job on the second ``reg_ack``.
       The descriptor latched the new q with the old e.
     - medium
     - ``STATUS.PENDING`` is set by each write and cleared when a transfer
       started after the write completes. Software sends a dependent job only
       when it reads 0.
     - Every bench run waits for ``PENDING`` before its jobs; a register
       write is followed at once by a job in ``+test=resets``.
   * - D3
     - Job A runs and B's descriptor is on the ring when ``clk`` is reset.
       The collector could not tell whether B was taken.
     - medium
     - After a ``clk`` reset the engine is disarmed and takes nothing until
       software writes ``ARM``. The reset word returns both credits.
     - ``+test=resets``: nothing is taken between the reset and the arm.
   * - D4
     - Z=200, a peak of 350 in chunk 1, a cut at 250, a drop in chunk 2. The
       job ended at 250 with the falling tail in its CIGAR. Z=100, an exact
       stretch of 184 bases then noise: chunk 1 is cut at (266,246), and the
       maximum (184,184), score 368, lies off chunk 1's path, so no word gave
       a path to it.
     - medium
     - A Z-drop status word is followed by a maximum word with the running
       maximum and its cell. A cut chunk that raised the maximum also walks
       a branch from the maximum's cell and sends it as branch runs, from
       which the collector builds the alignment to that cell.
     - ``+test=zdrop`` (tail case, and a collector check on every Z-drop
       job).
   * - D5
     - The SRAM clock 60 to 80 ps ahead of the tile's north-port flops, with
       80 ps of skew inside a tile, spreads the engine's arrivals over 140 to
       160 ps against the 100 ps limit.
     - medium
     - Within a tile, no flop arrives more than 20 ps after the traceback
       output flops, across tiles included. This is a clock-tree target of
       the tile, checked before the tile is frozen.
     - ``make tile-clock-check`` on the routed tile: 16.6 ps at SS, 15.4 ps
       at TT, 14.6 ps at FF (run ``closure-rebuild``); seen to fail on a
       register clocked three buffers late (``make tile-clock-bad``). Across
       the engine, flat timing's skew over every register of both levels:
       62.5 ps at SS, 71.1 ps at FF (``make flat-timing``, same run).

Design faults
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Two ``clk`` resets meet the bring-up. An ``ARM`` written after the
       first reset word was cancelled when the second reset reached the
       register file, and the clear of the sticky flags erased the second
       reset's ``COMPUTE_RESET``.
     - medium
     - The reset word leaves only once the ``clk`` domain accepts ``ARM``
       again, so an ``ARM`` written after it always counts. Software arms
       after every reset word, starts again at a new one, and does not wait
       for ``COMPUTE_RESET``.
     - ``+test=rearm``
   * - F2
     - ``rst_n`` asserted just before a ``clk`` edge. Its asynchronous
       assertion entered the insert and take decisions of the ring stations
       untimed, so the output registers could capture part of an inserted
       word and part of the passing slot, tearing a ring slot.
     - high
     - The ``clk`` domain takes its reset from a third register after the
       ``rst_n`` synchronizer, which asserts and releases at a ``clk`` edge.
       Its paths to the ring output registers are timed.
     - ``make ring-reset-timing``: no path from ``rst_n`` reaches a ring
       output register.
   * - F3
     - A gap that crosses a cut. Each chunk starts in state H at its anchor,
       so the engine charges the gap open again in the next chunk, while
       Chunk end said the alignment scored as if the bases had fallen in
       one chunk (564 against 568 for a deletion of 40 across the cut).
     - medium
     - Chunk end states that the alignment is scored chunk by chunk; the
       model check's collector rescoring follows it. The engine keeps the
       per-chunk open.
     - ``make model-check``: the zdrop case's deletion-across-the-cut job.
   * - F4
     - Tile timing views without an input slew limit. Broadcast nets reached
       tiles 3 to 5 with up to 1,344 ps of slew against the 320 ps of the
       tiles' first cells; the engine's repair and sign-off, which read the
       views, saw neither the violation nor the extra delay (flat setup
       -189.9 ps at SS).
     - high
     - Every input pin of the tile's timing views carries an 80 ps slew
       limit (the engine's views keep the kit's 320 ps), so the engine's
       repair stages buffer such nets. At 320 ps a 286 ps net into
       tiles[5] still cost about 60 ps inside the tile (run
       ``clock-trunks``).
     - ``make flat-timing``, which reads both netlists with their own
       parasitics: in run ``paired-runs`` the nets reach ``tiles[5]`` at
       50.9 ps and the move-select paths pass; flat setup still misses
       (-21.3 ps) on a path launched by a late register clock.
   * - F5
     - A cut chunk whose main walk and branch both close a run on most
       anti-diagonals (M=2, X=31, q=0, e=1, no Z-drop; 321 main and 332
       branch runs). The run queue stalled the walk from two waiting runs
       until one was left, so the queue emptied as the walk went on and the
       chunk took 1,731 cycles against the 1,700 allowed.
     - high
     - A CIGAR word carries two runs, and the run queue sends them in
       pairs, so with no ring contention the walks, which close at most two
       runs a cycle, never stall. Every chunk takes the Throughput table's
       cycles, up to the 1,023 runs that a chunk can send.
     - ``+test=workload`` (ninth job, 1,346 cycles); the run fails a
       chunk over 1,346 cycles (Throughput) or over 1,700. ``+test=stall``
       runs the same job under short bursts of a full ring.
   * - F6
     - The walker's position and run counters, reset in the RTL, stayed
       unknown through the reset in a four-state simulation of the
       synthesized netlist: synthesis had folded the synchronous reset into
       next-state logic of the form (q | a) & (!q | b), which is 0 under
       reset but keeps an unknown q. The gate-level run from unknown flops
       then gave an unknown ``result_out_valid`` in the first job.
     - medium
     - The next position, run operation and run count are kept nets that
       the reset alone gates, and none is a selection that holds its
       register, so synthesis forms no enable around them.
     - ``make gate-sim-unknown-synth`` (in CI) on the synthesized netlists;
       ``make gate-sim-unknown`` on the final ones.
