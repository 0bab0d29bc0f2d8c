gananoque-aln engine interface
==============================

This document gives what is seen at the engine's ports and registers, and at
the tile's ports, in enough detail to verify the engine from. The function
behind it is in the specification.

Engine ports
------------

=====================  ===  ====  =========  ==========================================
port                   dir  bits  clock      use
=====================  ===  ====  =========  ==========================================
``clk``                in   1                compute clock, 1.111 ns
``rst_n``              in   1                ``clk`` domain reset, active low
``cfg_clk``            in   1                configuration clock, 10 ns, asynchronous
``cfg_rst_n``          in   1                ``cfg_clk`` domain reset, active low
``feed_in_valid``      in   1     clk        feed ring slot from the west is full
``feed_in_engine``     in   5     clk        destination engine of the slot
``feed_in_data``       in   128   clk        feed word
``feed_out_valid``     out  1     clk        feed ring slot to the east
``feed_out_engine``    out  5     clk
``feed_out_data``      out  128   clk
``result_in_valid``    in   1     clk        result ring slot from the west is full
``result_in_engine``   in   5     clk        source engine of the slot
``result_in_data``     in   64    clk        result word
``result_out_valid``   out  1     clk        result ring slot to the east
``result_out_engine``  out  5     clk
``result_out_data``    out  64    clk
``reg_req``            in   1     cfg_clk    register request
``reg_write``          in   1     cfg_clk    1 for a write
``reg_addr``           in   12    cfg_clk    byte address
``reg_wdata``          in   32    cfg_clk    write data
``reg_ack``            out  1     cfg_clk    register acknowledge
``reg_rdata``          out  32    cfg_clk    read data, valid while ``reg_ack`` is 1
``test_mode``          in   1                0 in operation
``scan_en``            in   1                0 in operation
``scan_in``            in   17               16 ``clk`` chains, then the ``cfg_clk`` chain
``scan_out``           out  17
=====================  ===  ====  =========  ==========================================

Operation is specified with ``clk`` at 900 MHz and ``cfg_clk`` at 100 MHz, in
any phase.

Feed ring
---------

The station registers ``feed_in_*`` at the west edge and drives ``feed_out_*``
from a register at the east edge, two cycles later. A word is taken off the
ring when it is valid, its engine field equals the intake ID and the intake
is open for its kind (below). A taken word leaves an empty slot
(``feed_out_valid`` 0, engine and data unchanged). Any other slot, empty or
full, passes unchanged. Outside reset and with no word taken, the station is
a two-stage delay line.

Bits 127:126 of a feed word give its kind.

=======  ============  ======================================================
127:126  kind          other fields
=======  ============  ======================================================
01       descriptor    125:118 tag, 117:105 ``Lq``, 104:92 ``Lr``,
                       91:68 start score ``h0`` (two's complement),
                       67:59 base word count ``n``; other bits 0
10       base word     62:0 query bases, 125:63 reference bases, 21 each,
                       3 bits a base, the first base in the lowest bits
00, 11   reserved      taken like a base word and dropped
=======  ============  ======================================================

A descriptor is legal when ``1 <= n <= 256``, ``1 <= Lq <= 21n`` and
``1 <= Lr <= 21n``. ``h0`` must lie within plus or minus 2^22, so that every
score of the job fits in 24 bits. The engine does not check it.
Base word ``w`` (from 0) of a job holds query and reference bases ``21w+1``
to ``21w+21``. Base codes 4 to 7 all mean N.

Intake
~~~~~~

* A descriptor is taken when the engine is enabled and armed, the ``clk``
  domain is out of reset, and its engine field equals ``ENGINE_ID``.
* A taken descriptor is accepted when it is legal, no job is loading and a
  bank is free. It then latches ``ENGINE_ID`` as the job's intake ID, and
  ``MATCH``, ``MISMATCH``, ``GAP_OPEN``, ``GAP_EXTEND``, ``AMBIGUOUS`` and
  ``ZDROP`` as the job's configuration. The next ``n`` base words with that
  engine field are taken and written whatever the enable, arm state or
  current ``ENGINE_ID``.
* A taken descriptor that is not accepted is dropped. An illegal one sets
  ``DESC_ERROR``; one that finds a job loading or no free bank sets
  ``OVERFLOW``.
* While no job is loading, base words and reserved words are taken under
  the descriptor rule and dropped, and set ``OVERFLOW``. After a reset or an
  enable, base words are therefore dropped until a descriptor arrives.
* During a load, a reserved word with the intake ID is taken and dropped. It
  does not count towards ``n`` and does not set ``OVERFLOW``.
* An illegal descriptor that also finds no room sets both flags. The bits
  marked 0 in a descriptor are not checked.

Every dropped word adds one to ``WORDS_DROPPED``.

Result ring
-----------

``result_in_*`` is registered at the west edge and leaves on ``result_out_*``
two cycles later. The engine inserts its next result word into a slot that
arrives empty at the output register, with ``result_out_engine`` set to
``ENGINE_ID`` of the job (the intake ID). Full slots always pass, so upstream
traffic stalls the engine's result FIFO (16 words) and, when that is full, the
walker. Result words of one engine leave in the order below, and a job's words
are never interleaved with another job's.

======  ==========  ======================================================
63:62   kind        other fields
======  ==========  ======================================================
01      CIGAR runs  61:54 tag; first run: 53:52 operation (0 M, 1 I,
                    2 D), 51:42 length (1 to 512), 41 branch; second
                    run: 40:39 operation, 38:29 length, 28 branch, all 0
                    when the word holds one run; other bits 0
10      status      61:54 tag, 53:51 reason, 50:38 end query position,
                    37:25 end reference position, 24 last, 23:0 score
11      maximum     61:54 tag, 50:38 query position, 37:25 reference
                    position, 23:0 score of the job's running maximum;
                    other bits 0
======  ==========  ======================================================

Positions are in job coordinates (0 is the anchor, ``Lq`` and ``Lr`` the
target). ``last`` is 1 when the reason is not "cut".

======  ======  ===========================================================
reason  name    meaning
======  ======  ===========================================================
0       cut     512 anti-diagonals done; the job continues from the end cell
1       target  the job reached ``(Lq, Lr)``
2       zdrop   the job ended by Z-drop; a maximum word follows
3       reset   a ``clk`` reset aborted whatever the engine held
======  ======  ===========================================================

A chunk sends its CIGAR runs, two to a word, then its status word. Only the
chunk's last CIGAR word can hold one run, and the first run of a word
precedes its second. Main runs (branch bit 0) give the path from the end
cell back to the start. A cut chunk that raised the running maximum can also
send branch runs (branch bit 1), which give the path from the maximum's cell
back to the cell where the branch stopped. The two paths
interleave in a free order, each end to start (specification, Traceback
walk). A Z-drop status word is followed by the
maximum word. The reset word has tag 0, positions 0 and score 0, and returns
both credits. Its engine field is the ``ENGINE_ID`` that has reached the
``clk`` domain when it is sent.

Register port
-------------

A four-phase handshake on ``cfg_clk``. The requester raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it
sees ``reg_ack``. The engine performs the access, then raises ``reg_ack``,
with ``reg_rdata`` valid for a read (0 for a write). The requester lowers
``reg_req``, and the engine lowers ``reg_ack``. ``reg_ack`` rises at most 3
cycles after ``reg_req`` and falls at most 3 cycles after ``reg_req`` falls.
During a ``cfg_clk`` reset ``reg_ack`` is low (it falls with the asynchronous
assertion) and no access is performed. A request raised during the reset is
served when the reset ends, with ``reg_ack`` at most 3 cycles after
``cfg_rst_n`` rises. A request that was already high when the reset began is
served only after it has been seen low. ``reg_rdata`` returns to 0 when
``reg_ack`` falls, or at the first ``cfg_clk`` edge of a ``cfg_clk`` reset.
``STATUS`` and the counters read 0 after a ``cfg_clk`` reset until the first
status transfer, about 60 ns later.

=======  =================  ====  ==========  ================================
address  register           acc.  reset       fields
=======  =================  ====  ==========  ================================
0x000    ``CONTROL``        RW    0           0 ``ENABLE``; 1 ``ARM`` (write 1
                                              to arm; reads 0)
0x004    ``ENGINE_ID``      RW    0           4:0
0x008    ``SCORE``          RW    0x02040402  4:0 ``MATCH``, 12:8
                                              ``MISMATCH``, 20:16 ``GAP_OPEN``,
                                              28:24 ``GAP_EXTEND``
0x00C    ``AMBIGUOUS``      RW    1           4:0, penalty of a pair with N
0x010    ``ZDROP``          RW    400         15:0
0x014    ``STATUS``         mix   0           see below
0x018    ``JOBS_DONE``      RO    0           jobs ended, modulo 2^32
0x01C    ``WORDS_DROPPED``  RO    0           feed words dropped, modulo 2^32
=======  =================  ====  ==========  ================================

Other addresses and bits without a field read 0 and ignore writes. A write
of ``SCORE`` with ``MATCH + GAP_OPEN + GAP_EXTEND > 31`` is refused: the
register keeps its value and ``REFUSED`` is set.

``STATUS`` fields:

====  ===================  ====  =============================================
bit   name                 acc.  meaning
====  ===================  ====  =============================================
0     ``OVERFLOW``         W1C   a feed word found no room (sticky)
1     ``DESC_ERROR``       W1C   an illegal descriptor was dropped (sticky)
2     ``REFUSED``          W1C   a ``SCORE`` write was refused (sticky)
3     ``PENDING``          RO    a write is not yet in the ``clk`` domain
4     ``ARMED``            RO    intake is armed
5     ``BUSY``             RO    the engine holds a job
6     ``COMPUTE_RESET``    W1C   the ``clk`` domain has been reset (sticky)
9:8   ``JOBS_HELD``        RO    jobs held, 0 to 2
====  ===================  ====  =============================================

``PENDING`` is set by every write (refused writes, unmapped addresses and
``STATUS`` writes included) and cleared when a configuration transfer that
started after the write completes. Addresses are decoded on all 12 bits. A
sticky flag that is set and cleared in the same cycle stays set. A job that depends on a write must be
sent only once ``PENDING`` reads 0. The status fields read the last completed
status transfer, and the counters and sticky flags follow the ``clk`` domain
within 30 ``cfg_clk`` cycles.

Arming
~~~~~~

After a ``clk`` reset the engine is disarmed: it takes nothing off the feed
ring. A write of ``CONTROL`` with ``ARM`` set arms it once that write has
reached the ``clk`` domain. The register file sees the reset in the first
status transfer after it, sets ``COMPUTE_RESET`` in that cycle and cancels
every ``ARM`` written before. Such an ``ARM`` never counts, even when it
reaches the ``clk`` domain after the reset has ended. An ``ARM`` written
before or during the reset therefore has no effect, and when
``COMPUTE_RESET`` was clear before the reset, neither has one written before
a ``STATUS`` read that still shows it clear.

The engine sends its reset word only once the ``clk`` domain accepts ``ARM``
again, which waits for that status transfer and a configuration transfer
back. ``COMPUTE_RESET`` is therefore set when the reset word arrives, unless a
clear was written after the reset began, and an ``ARM`` written after the
reset word always counts. Software arms the engine after every reset word
(integration notes, Resets and configuration). Only a ``clk`` reset disarms
the engine. Clearing ``ENABLE`` does not, and neither does a ``cfg_clk``
reset. Power-up also sets ``COMPUTE_RESET``.

Where requests meet
-------------------

=======================================  ======================================
case                                     outcome
=======================================  ======================================
descriptor while both banks hold jobs    dropped, ``OVERFLOW``
descriptor while a job is loading        dropped, ``OVERFLOW``; the load goes on
base word with no job loading            dropped, ``OVERFLOW``
register write during a job              the job keeps its latched values; the
                                         next job takes the new ones
``ENABLE`` cleared or ``cfg_rst_n``      no new descriptor is taken; a loading
during a load                            job goes on loading, runs and ends
``ENGINE_ID`` written during a load      the load goes on under the old ID
result word against a full slot          the slot passes; the word waits
status read during a status transfer     reads the last completed transfer;
                                         the order is free
write and read of one register, one      the port serves one access at a time,
after the other                          in order
feed write and streamer read             cannot meet: the running job's bank is
                                         never written
=======================================  ======================================

Resets
~~~~~~

At power-up both resets must be asserted together, ``cfg_rst_n`` must see at
least two rising edges of ``cfg_clk`` while it is low, and ``rst_n`` must be
released after ``cfg_rst_n``. Otherwise the ``clk`` domain can take a
configuration transfer that the register file never loaded.

=========================  =====================================================
event                      seen at the ports
=========================  =====================================================
``rst_n`` alone            Both rings keep passing every word with two cycles of
                           latency, and whatever the time of the assertion a
                           slot passes whole or carries a whole inserted word.
                           A word can still be taken or inserted at the first
                           ``clk`` edge after the assertion. From the next edge
                           nothing is taken. Held jobs are dropped without
                           status. ``JOBS_DONE`` and ``WORDS_DROPPED`` return to
                           0. ``OVERFLOW`` and ``DESC_ERROR`` events not yet in
                           ``STATUS`` may be lost. The first result word after
                           the reset is the reset word (Arming), and the engine
                           stays disarmed until armed.
``cfg_rst_n`` alone        ``reg_ack`` low, registers to reset values; the
                           ``clk`` domain becomes disabled once the defaults
                           have crossed; held jobs finish
first cycle after a reset  a register access or a feed word is served as in any
                           other cycle, under the state that the reset left
=========================  =====================================================

Tile ports
----------

``P`` is ``PES_PER_TILE`` (32). All outputs except the chain outputs come from
registers.

=======================  ===  =====  ===============================================
port                     dir  bits   use
=======================  ===  =====  ===============================================
``clk``                  in   1
``west_v_in``            in   6      ``v`` of the upper neighbour of the first PE
``west_x_in``            in   6      ``x`` of the same
``west_ref_in``          in   3      reference code entering on a right move
``west_u_out``           out  6      ``u`` of the first PE
``west_y_out``           out  6      ``y`` of the first PE
``west_query_out``       out  3      query code of the first PE
``east_v_out``           out  6      ``v`` of the last PE
``east_x_out``           out  6      ``x`` of the last PE
``east_ref_out``         out  3      reference code of the last PE
``east_u_in``            in   6      ``u`` of the left neighbour of the last PE
``east_y_in``            in   6      ``y`` of the same
``east_query_in``        in   3      query code entering on a down move or a preload
``band_enable``          in   1      PE array clock enable, 1 in every step of a
                                     chunk (``band_mode`` 1 or 2), which come in
                                     consecutive cycles, and in the cycle after
                                     the last one; free otherwise
``band_mode``            in   2      0 idle, 1 preload, 2 sweep
``band_move``            in   1      0 right, 1 down
``band_first``           in   1      the tile's first PE is PE 0 (static)
``band_last``            in   1      the tile's last PE is PE W-1 (static)
``band_boundary_score``  in   24     boundary score of the anti-diagonal, in its
                                     compute cycle (T+1)
``score_match``          in   5      job configuration, stable from the first
                                     preload cycle of a chunk to its last sweep
                                     cycle
``score_mismatch``       in   5
``score_ambiguous``      in   5
``score_gap_open``       in   5
``score_gap_extend``     in   5
``tb_data``              out  128    traceback word, PE ``p`` in bits ``4p+3:4p``
``edge_first_score``     out  24     score of the first PE
``edge_first_valid``     out  1
``edge_last_score``      out  24     score of the last PE
``edge_last_valid``      out  1
``best_score``           out  24     best valid score of the anti-diagonal
``best_index``           out  5      its PE within the tile, lowest on a tie
``best_valid``           out  1      the tile holds a valid cell
``scan_en``              in   1
``scan_in``              in   4
``scan_out``             out  4
=======================  ===  =====  ===============================================

During a preload, every PE takes the query code of its east-side neighbour
(the last PE from ``east_query_in``), sets its reference code to 7 (6 for PE
0 of the band), its differences to the anchor's outputs, and its score to
``band_boundary_score``. ``band_move`` is 0 in every cycle that is not a
sweep.

Chain outputs of invalid cells are free, and so are ``u`` of a cell in row 0
or of band PE 0 after a right move, and ``v`` of a cell in column 0 or of band
PE ``W-1`` after a down move.
