gananoque-aln engine specification
==================================

The engine extends an alignment between two seed anchors of a long-read
mapper. It receives a job on the feed ring (a descriptor and up to 256 base
words), sweeps a band of 288 cells along the anti-diagonals of the affine-gap
dynamic-programming matrix at one anti-diagonal per cycle, stores 4 traceback
bits per cell, walks the traceback back from the end cell and sends CIGAR runs
and a status word on the result ring. One engine is one hardened macro on
ASAP7 at 900 MHz. The chip arrays 32 engines on a feed ring and a result ring
that run west to east.

The Python reference model in ``model/`` implements every rule of this
document and is bit-exact with the RTL at the result ring. Where this text and
the model disagree, the disagreement is a bug in one of them.

Scoring
-------

The recurrence is Gotoh's affine-gap recurrence as given in "Low-Power
Vectorial VLIW Architecture for Maximum Parallelism Exploitation of Dynamic
Programming Algorithms", section 2.2.2, without the zero floor of local
alignment. A gap of length ``k`` costs ``q + k*e``. The score of a base pair
is ``s = M`` for equal bases, ``-X`` for unequal ones and ``-A`` (the
ambiguous penalty) when either base is N.

We store the matrix in difference form, as in "Introducing difference
recurrence relations for faster semi-global alignment of long sequences"
(Suzuki and Kasahara). Cell ``(i, j)`` pairs query base ``i`` with reference
base ``j``. With ``H`` the score, ``E`` the vertical gap (query base against
a gap) and ``F`` the horizontal gap,

.. code-block:: text

   u(i,j) = H(i,j) - H(i-1,j)        v(i,j) = H(i,j) - H(i,j-1)
   x(i,j) = E(i+1,j) - H(i,j)        y(i,j) = F(i,j+1) - H(i,j)

and each cell computes, from its upper neighbour ``(i-1, j)`` and its left
neighbour ``(i, j-1)``:

.. code-block:: text

   cd = s(i,j)                                   diagonal candidate
   ce = x(i-1,j) + v(i-1,j)                      vertical candidate
   cf = y(i,j-1) + u(i,j-1)                      horizontal candidate
   z  = max(cd, ce, cf)                          ties: cd, then ce, then cf
   u  = sat6(z - v(i-1,j))
   v  = sat6(z - u(i,j-1))
   ext_x = ce valid and (ce - z + q > 0)
   ext_y = cf valid and (cf - z + q > 0)
   x  = ext_x ? ce - z - e : -(q + e)
   y  = ext_y ? cf - z - e : -(q + e)
   H(i,j) = H(i,j-1) + v   after a right move,   H(i-1,j) + u   after a down move

``z`` equals ``H(i,j) - H(i-1,j-1)``. An excluded candidate (see Band) takes
no part in the maximum. ``sat6`` saturates to the 6-bit two's-complement range
[-32, 31]. Every difference between two cells inside the band lies in
``[-q-e, M+q+e]``, so the saturation only ever acts on differences against a
cell outside the band, which cancel in every later use. Candidates and ``z``
are 7-bit signed values, ``u`` and ``v`` are formed on 8 bits before the
saturation.

The register port refuses a setting with ``M + q + e > 31``. M, X, A, q and e
are 5-bit fields.

Traceback bits
~~~~~~~~~~~~~~

Each cell stores 4 bits, ``{ext_y, ext_x, src[1:0]}``, with ``src`` 0 for the
diagonal, 1 for the vertical gap and 2 for the horizontal gap. The anchor and
cells outside the matrix store 0. An extension bit is set only when the gap
strictly gains by extending, so an equal score opens a new gap.

Chunk geometry
--------------

A chunk has an origin ``(I0, J0)`` in job coordinates and a start score
``h0``. Chunk cell ``(i, j)`` is job cell ``(I0 + i, J0 + j)``. Query base
``I0 + i`` pairs with reference base ``J0 + j`` (bases count from 1). The
anchor ``(0, 0)`` has score ``h0``. Row 0 and column 0 are the gap boundary:

.. code-block:: text

   H(0,0) = h0        H(0,j) = H(i,0) = h0 - q - d*e  for d = i + j >= 1

Anti-diagonal ``d = i + j`` counts from the chunk origin. The sweep computes
anti-diagonals 1 to ``D``, one per cycle, where ``D = min(512, dt)`` and
``dt = (Lq - I0) + (Lr - J0)`` is the anti-diagonal of the job's target cell
``(Lq, Lr)``.

The band holds ``W = 12 * PES_PER_TILE`` cells (288, see Sizing). PE ``k`` on
anti-diagonal ``d`` holds cell ``(top + k, d - top - k)``. A chunk starts with
``top = 0``, so that PE 0 holds the anchor and the band covers every cell of
the first ``W`` anti-diagonals. A right move keeps ``top``, a down move adds
1 to it.

Base codes
~~~~~~~~~~

Each PE holds a 3-bit query code and reference code.

======  ===========================================================
code    meaning
======  ===========================================================
0 to 3  A, C, G, T
4       N (feed codes 4 to 7 are all read as N)
6       boundary: row 0 (query code) or column 0 (reference code)
7       outside: before column 0, or beyond the end of a sequence
======  ===========================================================

A cell is valid when neither code is 7, that is when it lies in
``[0, Lq-I0] x [0, Lr-J0]``. A cell with both codes 6 is the anchor.

Band edges and boundary cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is excluded when the cell it comes from is outside the band or
outside the matrix:

* the diagonal candidate of a cell that has a code 6, of PE 0 on a right
  move that follows a right move, and of PE ``W-1`` on a down move that
  follows a down move;
* the vertical candidate of a cell in row 0 (query code 6) and of PE 0 on a
  right move;
* the horizontal candidate of a cell in column 0 (reference code 6) and of
  PE ``W-1`` on a down move.

The anchor computes nothing and outputs ``u = v = 0`` and
``x = y = -(q + e)``. The values at the band-end chain inputs (tile 0's west
``v`` and ``x``, tile 11's east ``u`` and ``y``) never reach a result, and the
engine ties them to 0. So does the pair score of codes 6 and 7. The move
before anti-diagonal 1 counts as a right move. Every valid cell other than the anchor keeps at least
one candidate. An invalid cell computes with the same rules, and its outputs
reach only other invalid cells.

Absolute score
~~~~~~~~~~~~~~

Each PE keeps the 24-bit two's-complement score of its cell. It adds ``v``
after a right move and ``u`` after a down move, since the PE's previous cell
is then the left or the upper neighbour. A cell with a code 6 loads the
boundary score ``h0 - q - d*e`` instead (``h0`` at the anchor), which the
band controller broadcasts for each anti-diagonal. The scores of invalid cells
are never used.

Band move
~~~~~~~~~

The move into anti-diagonal ``d`` uses the exact position on ``d-1`` and the
edge scores of anti-diagonal ``d-5``. With ``top = top(d-1)``,
``Lq' = Lq - I0`` and ``Lr' = Lr - J0``, the first rule that applies wins:

1. ``top + W - 1 >= Lq'`` (a down move would pass the query end): right.
2. ``d - 1 - top >= Lr'`` (a right move would pass the reference end): down.
3. ``d - 5 < 1``, or PE 0 or PE ``W-1`` held an invalid cell on ``d-5``:
   right.
4. ``H_PE0(d-5) > H_PE(W-1)(d-5)``: right, otherwise down.

The target cell therefore never leaves the band, and it is the only valid
cell of anti-diagonal ``dt``.

Best cell and Z-drop
~~~~~~~~~~~~~~~~~~~~

For each anti-diagonal the best cell is the valid cell with the highest score,
the lowest PE index winning a tie. The controller keeps, for the job, the
running maximum ``Hmax`` and its cell, starting at ``h0`` on the job's anchor,
and for the chunk the chunk best, starting at ``h0`` on the chunk's anchor.
For each anti-diagonal ``d`` of the sweep, in order:

1. if ``Hmax - best(d) > Z``, the job ends by Z-drop at ``d``;
2. otherwise a higher ``best(d)`` replaces ``Hmax`` and, separately, the
   chunk best (strictly higher, so the earlier cell wins a tie).

``Z`` is a 16-bit unsigned register value. The difference ``Hmax - best(d)``
is taken on the sign-extended 24-bit scores, so it cannot wrap. The running
maximum carries from chunk to chunk within a job.

Chunk end
~~~~~~~~~

The first of these that occurs ends the chunk:

* Z-drop at ``d``: the chunk is walked from the chunk best, whose score is
  the status score. The job ends. A maximum word gives ``Hmax`` and its
  cell.
* ``d = dt``: the target is reached. The chunk is walked from the target,
  with its score. The job ends.
* ``d = 512``: the chunk is cut. It is walked from the best cell of
  anti-diagonal 512, and the next chunk starts at that cell with its score.
  If the running maximum was raised in the chunk, its cell is the chunk best
  and the walk also follows a branch from it (Traceback walk). Every cut
  chunk advances the job by 512 anti-diagonals, so a job ends after at most
  ``ceil((Lq + Lr) / 512)`` chunks.

The Z-drop test of anti-diagonal ``d`` comes before the target and the cut
tests of the same anti-diagonal, and the target test comes before the cut
(``dt = 512`` ends the job). A chunk that drops at ``d = 1`` is walked
from its anchor and emits no CIGAR run.

After a Z-drop the collector takes the chunk whose anti-diagonals hold the
maximum's cell. The alignment is the CIGAR of the chunks before it, then that
chunk's main path from its anchor to the cell where its branch stopped (the
maximum's cell when the chunk sent no branch run), then the branch read
forward. It ends at the maximum's cell with the maximum's score. Each chunk
starts in state H at its anchor (Chunk geometry), so the alignment is scored
chunk by chunk, and a gap that crosses a cut is charged its open again in
the next chunk. When the maximum lies in the Z-drop chunk, that chunk is
walked from its chunk best, which is the maximum's cell.

Traceback walk
~~~~~~~~~~~~~~

The main walk starts at the end cell in state H and stops at the anchor. At
each cell, with ``t`` its traceback bits:

* state E: if ``ext_x``, emit I and go up in state E, else act as state H;
* state F: if ``ext_y``, emit D and go left in state F, else act as state H;
* state H: ``src`` 0 emits M and goes diagonally, 1 emits I and goes up in
  state E, 2 emits D and goes left in state F.

Up is ``(i-1, j)`` on ``d-1``, left is ``(i, j-1)`` on ``d-1`` and the
diagonal is ``(i-1, j-1)`` on ``d-2``. With ``dn(d)`` 1 when the move into
``d`` was down, the PE index changes by ``dn(d) - 1``, ``dn(d)`` and
``dn(d) + dn(d-1) - 1`` respectively.

In a cut chunk that raised the running maximum, a second walk, the branch,
starts at the maximum's cell in state H. The two walks advance together, one
anti-diagonal a cycle from the end. The branch stops when it is in the same
cell and state as the main walk on the same anti-diagonal, or at the anchor.
When the main walk passes the maximum's cell in state H, the branch stops at
once and sends nothing. Target and Z-drop chunks have no branch.

Equal consecutive operations of one walk form one run. Each walk's runs are
sent in order, before the chunk's status word, so each path arrives end to
start: the main walk from the end cell to the anchor, the branch from the
maximum's cell to the cell where it stopped. How the two walks' runs
interleave is free. The runs are sent two to a result word in the order in
which they leave, so only the chunk's last CIGAR word can hold one run
(interface, Result ring).

Jobs and banks
--------------

A job is a descriptor followed by its base words. The engine holds at most two
jobs, one in each bank of the query and reference buffers: one running and one
waiting, or one loading. Jobs run in the order in which their descriptors were
accepted. A job starts when its last base word is written and the previous job
has ended. A job ends when its last result word (the target status word, or
the maximum word after a Z-drop) enters the result FIFO. It then frees its
bank and counts in ``JOBS_DONE``, and that word is the dispatcher's credit.

Intake of feed words is defined in the interface document. In short, a
descriptor is taken when the engine is enabled, armed, out of reset and the
word's engine field equals ``ENGINE_ID``; it is accepted when a bank is free,
no job is loading and its fields are legal. The job latches the scoring
registers and ``Z`` when its descriptor is accepted, so a register write
during a job takes effect at the next job.

Throughput
----------

One chunk, from the first cycle of its preload to its last result word on
``result_out_``, with no ring contention:

=========================================  ==============
phase                                      cycles
=========================================  ==============
preload, query bases into the band          288 + 2
sweep                                       512
drain of the best-cell and Z-drop pipes     8
walk, one anti-diagonal a cycle             512 + 5
status word to ``result_out_``              6
total                                       about 1,340
=========================================  ==============

A chunk's runs leave two to a result word, and the result ring takes one
word a cycle. Each walk closes at most one run an anti-diagonal, so the two
walks close at most two runs a cycle. With no ring contention the walker's
run queue then never holds more than three runs, and the walk, which stalls
only once four wait, goes on at one anti-diagonal a cycle (Traceback
walker). Every chunk therefore takes the cycles of the table, whatever the
number of its runs. Three runs waiting as the walk ends take two words and
one cycle more, and only a chunk with a branch can end so.

The most runs are sent by a cut chunk with a branch. Its main walk closes at
most one run on each of its 512 anti-diagonals and the branch, which starts
below anti-diagonal 512, at most 511, so a chunk sends at most 1,023 runs in
512 words.

The testbench counts a job's first chunk from the cycle after its last feed
word is taken, and a later chunk from the cycle after the previous status
word left, to the cycle that puts the chunk's last word on ``result_out_``.
In the workload run, by that count, a first chunk of 512 anti-diagonals
takes 1,342 to 1,345 cycles and a later one 1,331. The ninth job sends 653
runs in one chunk (321 main, 332 branch), which ends with three runs
waiting and takes 1,346 cycles. The run fails any chunk over 1,346.

The required limit is 1,700 cycles. The preload is longer than the 195 cycles
of a band centred on the anchor, because the band starts with the anchor at
PE 0 and fills from the PE ``W-1`` end alone. In exchange, the first ``W``
anti-diagonals are computed whole and row 0 never moves between PEs. The
workload run of the testbench prints ``FIGURE chunk_cycles N`` for the worst
chunk of the run.

Sizing
------

The specification plans 32 PEs a tile at an estimated 26,000 cells, and
accepts 24 to 32. The first synthesis of the tile in the flow (ORFS Yosys,
SS corner, RVT and LVT, hierarchical, with the PE kept as a module) gave:

=================  ==========  ===========  ==============================
PES_PER_TILE       tile cells  cells a PE   outside the PEs
=================  ==========  ===========  ==============================
32                 49,600      about 1,390  about 5,100
24                 33,559      about 1,190  5,086
=================  ==========  ===========  ==============================

We set ``PES_PER_TILE`` to 24, which comes nearest the estimate, so the band
is 288 cells and the engine computes 288 cells a cycle. The tile is still 29%
over the estimate, because the PE forms every result against each candidate
in parallel to keep the recurrence inside its 650 ps budget. The top
synthesized to 29,360 cells with the tiles and macros as black boxes, before
scan, the clock tree and the SRAM hold buffers, against the estimate of
16,000 that includes about 3,600 hold buffers. The walker, its column read
stages and the 16-word result FIFO make up about half of it. Both levels
stay under their locked ceilings (52,000 and 32,000 synthesized cells).

The corrected planned size, as routed (run closure-rebuild, taps and fill
aside):

=================  ===========  ===========  ===================================
level              estimate     routed       reason
=================  ===========  ===========  ===================================
tile               26,000       35,369       24 PEs at about 1,190 cells, scan
                                             flops, the tree and hold repair
top                16,000       37,863       the walker's column stages, scan,
                                             the three clock trees and the
                                             SRAM hold buffers and delay cells
engine             330,000      462,291      twelve tiles and the top
=================  ===========  ===========  ===================================

Microarchitecture
-----------------

Tile (``aln_tile``)
~~~~~~~~~~~~~~~~~~~

``PES_PER_TILE`` PEs in chain order, west to east, a two-stage best-cell tree,
registers for the north port outputs and one clock gate for the PE array. The
chain ports carry, eastwards, the last PE's ``v``, ``x`` and reference code,
and westwards the first PE's ``u``, ``y`` and query code. Nothing is
registered between PEs.

Tile pipeline, counted from the cycle ``T`` in which ``band_mode`` and
``band_move`` for anti-diagonal ``d`` are presented at the north port:

=====  ================================================================
cycle  action
=====  ================================================================
T      band controls captured in each PE's own registers (move, mode)
T+1    each PE computes ``d``: select, recurrence, traceback bits;
       band-end codes are taken from the chain inputs in this cycle;
       ``band_boundary_score`` for ``d`` is presented
T+2    score update of ``d``; traceback word of ``d`` on ``tb_data``
T+3    edge scores of ``d`` on ``edge_``; best-cell stage 1
T+4    best cell of ``d`` on ``best_``
=====  ================================================================

Each row names the cycle at whose end a register is loaded, so an output is
seen at the port one cycle later: the traceback word of ``d`` in T+3, the edge
scores in T+4 and the best cell in T+5.

The select at the head of the recurrence cycle is driven by the PE's own move
register, with no fan-out tree between the broadcast and the select.

Band controller
~~~~~~~~~~~~~~~

Job and chunk sequencing, the anti-diagonal counter, the move rule, the 512-bit
move history, the boundary score, the three-stage reduction of the twelve tile
best cells, the Z-drop test and the chunk end. The tile edge registers, seen in T+4, feed the move register directly, and
the move for ``d+5`` is presented in T+5. The lag of five anti-diagonals is
spent in the PE score register, the tile edge register, the move register and
the per-PE move register. The best cells of ``d`` are registered near the
tiles in T+5, since the east tiles lie up to 600 um from the band controller,
reduced in T+6 and T+7, and the Z-drop test, the running maximum and the chunk
best are updated in T+8.

Base streamer
~~~~~~~~~~~~~

Reads the query and reference buffers of the running job. During the preload
it presents code 6 and then the query bases ``I0+1`` to ``I0+W-1`` at tile
11's east input. During the sweep it presents the next reference base at tile
0's west input and the next query base at tile 11's east input, and advances
the one that the move consumed. Positions beyond a sequence end read code 7.

Traceback walker
~~~~~~~~~~~~~~~~

Reads one anti-diagonal a cycle, from the chunk's end down to 1, at fixed
addresses, so the SRAM address never depends on a walk decision. Because the
walker's PE index moves by at most one per anti-diagonal, it preselects a
window of seven cells around its index from each word read and decides on the
window two cycles later. The read mux is split by column: the banks of tile
``c`` and tile ``11-c`` stand side by side under one column of the band, and
each column masks its four banks, shifts them to the seven window cells and
registers the 28 bits beside its banks (the column stage). The window
register ORs the six columns. The main walk and the branch each have their
own window select, column stages and window register on the same word. Runs
pass a seven-entry run queue to the 16-word result FIFO, two runs a word,
and the queue stalls the walker and its reads before it can overflow. A
deciding walk stalls once four runs wait and a stalled walk goes on once at
most five wait; the column stage and the window register hold in a stalled
cycle and the word of that cycle is read again. The queue sends a word only
when it holds two runs, or the last run once the walk has ended, so the
words do not depend on ring traffic.

Ports
~~~~~

The feed and result ring stations, the register file in the ``cfg_clk``
domain with its two four-phase handshake crossings, and the reset
synchronizers. The ring input registers sit at the west edge and the output
registers at the east edge.

Memories
--------

============  ==========================  ====================================
memory        macros                      organisation
============  ==========================  ====================================
traceback     24 x ``fakeram_256x128``    two a tile; anti-diagonal ``d`` in
                                          bank ``d[0]`` at address ``d[8:1]``
query         2 x ``fakeram_256x64``      one bank a job; base ``p`` in word
                                          ``(p-1)/21``, bits ``3s+2:3s`` with
                                          ``s = (p-1) mod 21``
reference     2 x ``fakeram_256x64``      as the query buffer
============  ==========================  ====================================

Every macro sits behind ``aln_sram_256x128`` or ``aln_sram_256x64``. The
kit's Liberty is typical-only, so each macro arc carries a 10% derate and
every figure that depends on it is an estimate. The macros are single-port.
A feed write never meets a streamer read, because the running job's bank is
never written.

Clocks, resets and test
-----------------------

``clk`` (1.111 ns) runs the band, the controller, the streamer, the walker and
the ring stations. ``cfg_clk`` (10 ns, asynchronous) runs the register file.
``rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously; each
passes a two-flop synchronizer whose output resets its domain synchronously,
because ASAP7 scan flops have no asynchronous reset. Every clock gate is held
open while its domain's reset is asserted.

The ``clk`` domain takes its reset from a third register after the two-flop
synchronizer, which has no clear, so the reset asserts and releases at a
``clk`` edge and only that register samples the pin's assertion. Otherwise a
reset falling between edges could reach some registers of a ring slot before
an edge and others after it, and a slot would leave torn. The reset's paths
into the domain are timed on ``clk``, and ``make ring-reset-timing`` reports
every path from ``rst_n`` that reaches a ring output register, of which there
must be none. The ``cfg_clk`` domain keeps the two-flop synchronizer alone,
since ``reg_ack`` falls with ``cfg_rst_n`` (interface, Register port).

Configuration and status cross by four-phase handshakes whose data is held
from request to acknowledge. Both run continuously: when one transfer ends the
next starts with the current values, so each domain receives the other's
state again after either domain's reset. A sender leaves its request low after
a reset until it sees the synchronized acknowledge low.

A ``clk`` reset alone aborts the running and the waiting job, frees both banks,
empties the FIFOs, returns the ``clk`` copy of the configuration to its
defaults (engine disabled) and disarms intake. The ring pass-through registers
have no reset, so the stations keep forwarding every word, and take nothing
off the feed ring until the engine is armed again. The first result word after
the reset is a status word with the reason "reset".

A ``cfg_clk`` reset alone returns the register file to its defaults and holds
``reg_ack`` low. The defaults reach the ``clk`` domain with the next transfer.
A running or loading job finishes with its latched configuration and ID.

Every flop is scanned except the synchronizer flops. Scan flops are swapped in
by the flow and chains are stitched by placement, with no chain mixing clocks
and none ending on a synchronizer's first stage. A tile has 4 chains. The
engine has 16 ``clk`` chains, each through three tile chains and nearby top
flops, and one ``cfg_clk`` chain. Clock gates are ICG cells behind
``aln_clock_gate``, with their test enable on ``scan_en``: one for each
tile's PE array, and one each for the walker, the streamer and the register
file. In the ``func`` mode ``test_mode`` and ``scan_en`` are 0, and in the
``shift`` mode both are 1 and every clock runs at 10 ns.

Floorplan
---------

Tile
~~~~

The tile is square at 58% utilization and routes on M1 to M6, with its supply
pins on M6 straps. After the scan swap its cells take 4,117 um2. With 10% of
area allowed for repair, the core is ``sqrt(4117 * 1.10 / 0.58) = 88.4`` um, so
88.56 um on the row and site grid, and the die is 90.72 um with the pin ring.

* The PEs run west to east in index order. PE 0 and the last PE are held in
  20 um squares at the corners of the chain pins, because the chain crossing
  is the critical path.
* The chain pins (15 in and 15 out on each side edge: ``v``, ``x`` and the
  reference code eastwards, ``u``, ``y`` and the query code westwards) sit at
  the same offsets on the west and east edges, on M4, close to the north edge,
  so the turn between rows is short.
* Every other pin (about 270: ``band_``, ``score_``, ``tb_``, ``edge_``,
  ``best_``, scan and clock) is on the north edge on M5.

Engine
~~~~~~

The engine routes signals on M1 to M7 and has an M8 and M9 mesh with its
supply pins on M9. With the 24-PE tile, the tile rows set its width, not the
SRAM row:

=================================  =========================================
item                               width
=================================  =========================================
west region                        60 um
six tiles and five 8 um channels   ``6 * 90.72 + 5 * 8 = 584`` um
east gap for the turn              10 to 20 um
SRAM row (24 macros, 12 channels)  ``24 * 16.72 + 12 * 7 = 485`` um
=================================  =========================================

The height is two tile rows and the central band (84 um macros with about
13.5 um of standard-cell rows above and below them).

* The bottom row holds tiles 0 to 5 west to east at R0, the top row tiles 6
  to 11 east to west at R180, so both rows face the central band and the chain
  turns at the east end. Tiles of both rows sit at the same x.
* The 24 traceback SRAMs stand in one row in the central band, R0 and MY in
  pairs whose pin edges share a 7 um channel, each pair as near its tile's
  column as the row allows. The pairs of tile ``c`` and tile ``11-c`` stand
  side by side, so each column stage of the walker's read mux (Traceback
  walker) gathers four neighbouring banks.
* The west region holds the four base-buffer SRAMs, the band controller, the
  streamer, the register file and the input ring stations, next to both band
  ends. The output ring stations and the result FIFO sit at the east end.
* Ring pins are on the west and east edges within the band's height, matched
  in offset and layer (feed on M4, result on M6). The register port,
  ``cfg_clk``, ``cfg_rst_n``, the scan pins and ``test_mode`` are on the south
  edge under the west region, ``clk`` and ``rst_n`` on the south edge at the
  middle.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 5% OCV and 33 ps of setup
uncertainty, and count from the mean clock arrival.

=====================================  ========================================
boundary                               budget
=====================================  ========================================
ring inputs and outputs                722 ps outside the engine, so about
                                       389 ps inside; registers at the edges
register port                          5 ns each way on ``cfg_clk``
tile chain input                       ``1111 - 33 - 35 - 1.05 * 650 = 361`` ps
                                       of input delay: 650 ps from the pin
                                       through select and recurrence
tile chain output                      ``1111 - 33 - 1.05 * (105 + 40) = 926``
                                       ps of output delay: 40 ps from the
                                       register's clock-to-output to the pin
tile north inputs                      400 ps: 105 ps clock-to-output, about
                                       200 ps for 500 um of repeated M6 and
                                       M7, 15 ps derate, 80 ps skew
tile north outputs                     926 ps, as the chain outputs
chain crossing, whole path             ``1.05 * (105 + 40 + 60 + 650) + 35 +
                                       33 + 20 = 986`` ps against 1,111
=====================================  ========================================

The 125 ps left on the crossing (1,111 less 986) stays outside the tile's own
budgets. ``cfg_clk`` and ``clk`` are asynchronous: every path between them is
bounded by a maximum delay of one ``clk`` period, with the hold check removed.

Clocking
--------

=====================================  ========================
item                                   limit
=====================================  ========================
insertion inside a tile                at most 350 ps
insertion from the engine pin          at most 595 ps
skew inside a tile                     at most 80 ps
skew across the engine                 at most 100 ps
chain-neighbour tiles (5 and 6 too)    within 20 ps
SRAM clock pins                        inside the window below (aim
                                       60 to 80 ps ahead of the
                                       flops that drive them)
any tile flop                          at most 20 ps after the
                                       tile's traceback registers
=====================================  ========================

The insertion and skew limits count the clock pins of every register of both
levels, including the registers behind the engine's three clock gates and
each tile's PE array gate. The SRAM clock pins are not registers. They are
clocked early by design, so that their inputs meet 50 ps of hold with few
buffers, and are held to their own window against the registers that drive
their inputs (see SRAM clock window below). The tile clock pins are the roots
of the tiles' own trees and do not count either.

The last row comes from the second review (D5). The traceback SRAMs are
clocked up to 80 ps ahead of their tile's traceback registers, and the row
keeps every register of the tile within 100 ps of them.

Each tile carries its own tree, about 180 ps from its clock pin to its
registers at SS, so the engine clocks the tiles' pins that much ahead of its
own registers. The clock port drives one buffer beside it, so that the
chip's driver sees one buffer input and the wire to the band belongs to the
engine and its models. Behind that buffer the engine's clock is built in
three parts:

* a register tree for the engine's own flops and clock gates, built with the
  tiles and the SRAMs off the clock, with SLVT buffers;
* a tree of its own for the twelve tile clock pins, which face the central
  band in six columns: a root in the band's lower rows, a branch for each
  half of each tile row and a buffer at each pin, with repeaters every 60 um;
  trimming buffers at the pins, chosen on global-route wires and thinned on
  the extracted wires, bring the pins within a few ps of each other;
* each SRAM clock pin driven by a join buffer of its own, which stands
  beside the driver of the clock net it joins (a net of the register tree or
  of the tiles' tree) so that the joined net takes one buffer input and no
  long wire; the net is the one that clocks the pin 60 to 80 ps ahead of the
  registers that write it, and delay buffers at the pin make up the rest.

Delay buffers ahead of the register tree or ahead of the tiles' tree,
whichever comes first, bring the engine's registers and the tiles' registers
together on average. Both levels build their trees of SLVT cells, clock gates
included, so that every arrival shrinks alike from SS to FF (0.65 to 0.7 of
its SS delay) and one balance holds at both corners: with RVT tile trees,
which shrank to about half, the engine's registers came 17 ps before the
tiles' at SS and 31 ps after them at FF.

SRAM clock window
~~~~~~~~~~~~~~~~~

The kit's SRAM models need 50 ps of setup and 50 ps of hold at every input
and launch their read data 218 ps after the clock, all from a typical view
that the constraints derate by 10% either way. Clocking an SRAM ``A`` ps ahead
of the registers that write it moves three checks:

* write hold at FF: the write path's shortest delay, its hold buffers and the
  advance at FF must cover 50 ps of hold and 8 ps of uncertainty, so a larger
  advance needs fewer buffers;
* write setup at SS: the advance, the write path's longest delay, 50 ps of
  setup and 33 ps of uncertainty must fit in the 1,111 ps period;
* read hold at FF: the read data leave the SRAM at least 196 ps after its
  clock and must reach each capturing register no earlier than that
  register's clock plus its hold time and 8 ps, so a larger advance eats
  this margin.

The advance is therefore bounded below by write hold with the budget of about
one hold buffer an input (review R8), and above by write setup and read
hold. The paths from the port to an SRAM and to its writers shrink by
different factors from SS to FF (the tiles' trees and the register tree's,
with their wires, 0.65 to 0.7; an SRAM joined on a long wire of the tiles'
tree less), so the advance at FF is not a fixed share of the advance at SS,
and no single window in ps at SS holds for every SRAM. The window is judged instead
by what bounds it, on the flat extracted netlists: every SRAM's input hold at
FF and read hold at FF and input setup at SS must have non-negative slack,
and the SRAM inputs must take at most one hold buffer or delay cell an input
on average (``make flat-timing``, ``make sram-hold-buffers``). The tree aims
each traceback bank 60 to 80 ps ahead of the middle of its tile's tb_data
registers and each base buffer as far ahead of the engine's mean, and the
advance over every writer is reported.

Power
-----

The static IR-drop limit of 3% a rail is shared: 1.0% inside a tile and 2.0%
from the engine's pins to the tiles' pins and the band. The SRAMs count at
1.2 mW for each 256x128 and 0.6 mW for each 256x64 macro.

Reference model
---------------

``model/aln_model.py`` computes a job's result words from its feed words. It
keeps the PE array as the hardware does: ``W`` PEs, each with its own base
codes, differences and 24-bit score, shifted by every move. We check the model
three ways:

* against Gotoh's recurrence, score and walk with the same tie order, on
  random jobs that the band covers whole;
* against a second, textbook banded implementation on every job of
  ``tests/cases``;
* with random values at the band-end inputs, in the invalid PEs and for the
  pair scores of codes 6 and 7, which must change no result.

``python3 model/check_fullmatrix.py`` runs these checks, and ``--self-test``
breaks one rule at a time (tie order, extension on a tie, boundary score, move
on an edge tie) and must see each check fail. ``python3 model/make_cases.py``
regenerates the case files, and ``python3 model/aln_model.py --trace
tests/cases/NAME.vec`` prints each chunk's origin, moves and result words.

The exclusions at the band ends cannot be seen at the result ring: removing
any one of them changes no result word of the cases. They do change the
traceback words. The model also gives each tile's traceback word for every
swept anti-diagonal, and for up to 16 after a Z-drop, which the engine may
sweep before it sees the drop. ``make_cases.py`` writes them beside each case
as ``NAME.tbw``, and the engine testbench compares them with every write of
the traceback SRAMs in every run but the workload.
