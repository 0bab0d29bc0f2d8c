gananoque-aln engine integration notes
======================================

The chip takes the engine as a hard macro, ``aln_engine``, 650.862 x 291.870 um,
and places 32 of them. Engines stand in rows, and within a row each engine
abuts its neighbours so that the feed and result rings pass from one engine to
the next through touching pins, with no wire of the chip between them. Only
the first and the last engine of a row connect to the chip's logic: the
dispatcher drives the ring inputs of the west engine and the collector takes
the ring outputs of the east engine, over unregistered repeaters. The clock,
the resets, the register port, scan and the supplies are the chip's to bring
to every engine.

These notes give what the chip must meet at the engine's boundary. Ports and
registers are specified in the interface document, and every measured figure
stands in the table under Measured figures with the run that made it.

Placement
---------

* Every engine is placed at R0. The views and the abutment check cover R0
  alone. A row at MX would keep its rings on the west and east edges, but no
  check has placed one.
* Engines of a row stand at one y and 650.862 um apart, the width of the
  die, so that each engine's west edge lies on its neighbour's east edge. Any
  gap, however small, leaves the ring pins open.
* The die is 12,053 sites of 0.054 um wide and 1,081 rows of 0.27 um high, so
  an engine whose origin is on the site grid keeps its neighbours on it.
* No halo is needed on the west and east edges. The engine's rows end 1.08 um
  inside its die, so the standard cells of two engines stand 2.16 um apart.
* The abstract obstructs M1 to M9 over the whole outline, and the chip routes
  nothing across an engine. Every signal pin other than the rings is on the
  south edge (between x = 18.8 and 60.1 um, and ``clk`` and ``rst_n`` at x =
  348.4 and 349.4 um), so each row needs a routing channel along its south
  edge. The north edge has no pins.

Ring connection
---------------

The ring pins stand on the west and east edges at the same offsets and
layers: 134 feed pins on M4 (0.024 um wide) and 70 result pins on M6 (0.032
um wide), in the band between the tile rows (between y = 92.50 and
199.40 um). Every pin is
0.48 um deep, so two abutted pins form one shape across the seam. The pin
order files of the release give every offset.

Between abutted engines the ring is a direct connection from an output
register at the east edge of one engine to an input register at the west edge
of the next. It is timed from the engines' models with both clock pins at the
same arrival, and closes with the margins in the table at every corner. These
margins bound the clock skew that the chip may leave between neighbours: the
east engine's clock may lag the west one's by at most the hold margin at FF,
and run ahead of it by at most the setup margin at SS.

At the ends of a row the engine keeps 389 ps of the 1,111 ps period for its
own side of each ring port, and leaves 722 ps (65%) to the chip. Both budgets
count from the mean clock arrival over the engine's registers, so the chip's
registers at the far end of these paths must be clocked with the engine's
registers (see Clocks). Within that frame, at SS with 5% OCV:

* into ``feed_in_*`` and ``result_in_*``, the clock-to-output of the chip's
  register, its repeaters and the wires must take at most 722 ps to the pin,
  which leaves about 617 ps for repeaters and wire after a scan flop's 105 ps
  of clock-to-output at SS;
* from ``feed_out_*`` and ``result_out_*``, the wires and repeaters and the
  setup time of the chip's register must take at most 722 ps from the pin;
* for hold, the engine needs nothing beyond its own 8 ps of uncertainty: its
  inputs may change at the mean arrival itself, and its outputs change no
  earlier than that, so the chip's repeaters must cover its own register's
  hold time and any lag of its clock behind the mean;
* any skew between the chip's register and the engine's mean arrival comes
  out of the chip's 722 ps;
* the setup and hold uncertainty of these paths (33 and 8 ps) is charged to
  the engine's side and is not part of the 722 ps.

The engine was signed off with a ``BUFx4_ASAP7_75t_R`` driving every input
and 4 fF on every output. The chip must drive each ring input at least as
hard, and place its first repeater close enough that an output pin sees no
more than 4 fF. An abutted neighbour's input is well within that (at most
0.97 fF in the SS model).

The register port is on ``cfg_clk`` with 5 ns each way, counted the same way
from the mean arrival over the ``cfg_clk`` registers.

Clocks
------

===========  =====  =======  =====  ================================================
pin          edge   x (um)   layer  clock
===========  =====  =======  =====  ================================================
``clk``      south  348.396  M5     compute, 1,111 ps (900 MHz), 10 ns in shift
``cfg_clk``  south  31.788   M5     configuration, 10 ns, asynchronous to ``clk``
===========  =====  =======  =====  ================================================

Each clock pin drives the engine's own tree. For ``clk`` that tree reaches the
engine's registers, the twelve tiles' clock pins (each tile carries a tree of
its own behind its pin) and the SRAM clock pins, which are clocked early by
design. The insertion from the pin to the registers at each corner is in the
table. We measured it on the released netlist and extracted wires in OpenSTA,
one corner a session, with the tiles by their views and the engine's
functional constraints, each register's arrival taken midway between its early
and late arrival, as sign-off takes it.

The chip balances its tree on the mean insertion of the corner: the registers
at the far end of the row-end ring paths are clocked at the engine's ``clk``
pin arrival plus that figure, and those at the far end of the register port at
the ``cfg_clk`` pin arrival plus the ``cfg_clk`` figure. The engine's port
registers stand within 55.6 ps of the mean at SS, TT and FF (sign-off
``clocks``; 31.6, 41.4 and 49.5 ps in run ``closure-rebuild``).
The engine's tree is built of SLVT buffers and its mean falls from 460.6 ps
at SS to 326.6 ps at FF (0.71 times, run ``clock-trunks``), so a chip tree of another threshold
voltage must be balanced at both corners, not at SS alone.
Between abutted engines the chip keeps the ``clk`` pins at one arrival, within
the margins of Ring connection.

The models carry the insertion in their arcs, so chip timing with them needs no
figure from the table. Their clock-tree path arcs should not steer the chip's
balance, though: at SS the model gives 332.7 ps for the latest rising path and
374.1 ps for the earliest, which cannot both hold, and neither matches the
register arrivals.

The engine was closed with 33 ps of setup and 8 ps of hold uncertainty on
both clocks in every mode, on top of 5% OCV on cells and wires. The chip's
jitter and its own clock margins at the engine's pins must fit inside these
figures.

Resets and configuration
------------------------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
domain. Both are active low and asserted asynchronously, and each reaches its
domain through a synchronizer that resets the domain synchronously (three
registers for ``clk``, two for ``cfg_clk``), so the clock must run while its
reset is low. Their release is bounded to one
period of their clock inside the engine, and the chip may release them at any
time.

At power-up both resets are asserted together, ``cfg_rst_n`` must see at least
two rising edges of ``cfg_clk`` while it is low, and ``rst_n`` is released after
``cfg_rst_n``. Software writes ``ENGINE_ID``, ``SCORE``, ``AMBIGUOUS`` and
``ZDROP`` as needed.

After every reset word of the engine (reason 3, tag 0), power-up included,
software arms it:

#. write ``CONTROL`` with ``ENABLE`` and ``ARM`` set;
#. wait until ``STATUS.PENDING`` reads 0 and ``STATUS.ARMED`` reads 1;
#. write ``STATUS`` to clear the sticky flags, ``COMPUTE_RESET`` included.

If another reset word arrives during any step, software starts again at
step 1. It then sends jobs against the engine's credits. ``COMPUTE_RESET`` is
not waited for. It records that a reset happened, and the clear in step 3 can
also remove the flag of a later reset whose reset word has not yet arrived.

Every register write sets ``PENDING`` until the configuration has reached the
``clk`` domain, so a job that depends on a write is sent only once
``PENDING`` reads 0.

=========================  ==========================================================
event                      effect
=========================  ==========================================================
``rst_n`` alone            both rings keep passing every word with two cycles of
                           latency, held jobs are dropped without status, the ``clk``
                           copy of the configuration returns to its defaults; the
                           first result word after the reset is the reset word, and
                           the engine stays disarmed until it is armed again
``cfg_rst_n`` alone        ``reg_ack`` is low and the registers return to their
                           reset values; held jobs finish with their latched
                           configuration, and the engine is disabled once the
                           defaults have crossed; the engine stays armed
first cycle after either   a register access or a feed word is served as in any
                           other cycle
=========================  ==========================================================

Scan
----

Every flop is on a chain except the 12 synchronizer flops. The engine has 17
chains, all non-inverting, with their ports on the south edge between x =
19.45 and 31.16 um:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops a chain
     - route
   * - ``scan_in[0:15]`` to ``scan_out[0:15]``
     - ``clk``
     - 1,664
     - through three tile chains and nearby top flops
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``cfg_clk``
     - 222
     - the register file

The shift mode holds ``test_mode`` and ``scan_en`` at 1, which takes each reset
straight from its pin past the synchronizer and opens every clock gate, and
runs both clocks at 10 ns (100 MHz). The scan ports keep the budgets of the
ports on the same clock: 722 ps for chains 0 to 15 and 5 ns for chain 16. In
operation the chip holds ``test_mode`` and ``scan_en`` at 0. No capture mode is
constrained or signed off, so at-speed capture of the chip's test plan is not
covered by these views.

Power
-----

The engine's supply pins are 30 VDD and 30 VSS straps on M9, 1.6 um wide,
running from y = 1.071 to 290.799 um at a pitch of 21.6 um for each net. The
VSS straps are centred at x = 5.08 + 21.6 k um and the VDD straps 3.2 um east
of them (k = 0 to 29). The width of the engine is not a multiple of 21.6 um,
so the straps of two abutted engines do not continue one grid: 19.66 um
separate the west engine's last VDD strap from the east engine's first VSS
strap. The chip's grid must land on every strap of every engine.

The specification holds static IR drop to 3% a rail and divides it between
the levels: 1.0% inside a tile and 2.0% from the engine's M9 pins to the tiles'
pins and the band. The engine's analysis feeds each M9 strap at the full supply
along its whole length, at the typical corner, with the SRAMs at 1.2 mW for
each 256x128 and 0.6 mW for each 256x64 macro. The chip's own drop up to the
M9 straps is therefore not part of the engine's 3%.

Views
-----

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - use
   * - ``engine/aln_engine.gds``
     - layout, with the tiles' layout merged in and the SRAMs as empty cells
   * - ``engine/aln_engine.lef``
     - abstract for placement and routing
   * - ``engine/aln_engine_ss.lib``, ``engine/aln_engine_ss_early.lib``
     - late and early models at SS (0.63 V, 100 C)
   * - ``engine/aln_engine_tt.lib``, ``engine/aln_engine_tt_early.lib``
     - late and early models at TT, for typical timing and power
   * - ``engine/aln_engine_ff.lib``, ``engine/aln_engine_ff_early.lib``
     - late and early models at FF
   * - ``engine/aln_engine.v``
     - routed netlist, with ``aln_tile`` and the SRAMs as cells
   * - ``engine/aln_engine.spef``
     - extracted wires of the engine's own nets
   * - ``engine/aln_engine_func.sdc``, ``engine/aln_engine_shift.sdc``
     - constraints at the engine's boundary, one file a mode
   * - ``engine/aln_engine_pins.txt``
     - every pin with direction, edge, layer, offset and bus order, and the
       supply straps
   * - ``tile/``
     - the same views of ``aln_tile``, without SDC
   * - ``checks/``
     - the logs of the checks that ``make handoff`` ran
   * - ``MANIFEST.txt``
     - run, commit and state of the checkout, and every file's size and
       SHA-256

Each corner's model pair was written in a session with that corner alone, and
the early model lowers every clock-to-output arc by the difference between
late and early arrival at its output. A chip analysis reads, for each corner,
the late model for setup and the early one for hold. The models were written
without case analysis, so one model serves both modes, and the mode's SDC sets
``test_mode`` and ``scan_en``.

The SDC files time the engine at its boundary as the chip sees it. They define
the two clocks at the pins, propagated, with the specification's uncertainty,
the case settings of the mode, the driver and load of sign-off, and the port
budgets against two virtual clocks (``chip_clk`` and ``chip_cfg_clk``) for the
chip's registers. These carry the mean insertion of the corner as source
latency, so a session sets ``integration_corner`` to ``ss``, ``tt`` or ``ff``
before it reads a file, and reads one corner at a time. The resets and the
handshakes between the clocks keep the engine's own exceptions. The engine's
netlist needs, in addition, the 5% OCV derates and the 10% derate on the
SRAMs' typical-only arcs of the engine's own constraints.

No tile SDC is delivered. The chip sees no tile port, and the tile's models
serve only for timing the engine's netlist, under the engine's constraints.

Estimates
---------

The following rest on a model and are estimates:

* The kit's SRAM Liberty is typical-only. Its arcs serve every corner with a
  10% derate, so every figure on a path into or out of an SRAM is an
  estimate. The ring and register ports reach no SRAM, so their figures do not
  depend on it.
* The kit's SRAMs have an abstract and no layout. The engine's GDS holds 28
  empty SRAM cells, which the chip must fill before DRC and LVS of the chip.
* The engine's models and its own sign-off take the tiles by their views,
  with the tiles' early models for hold. The tile views' setup and hold
  constraints are scalars, the same at any input slew. Timed flat on both
  netlists, the engine of run ``clock-trunks`` meets hold (+4.7 ps at FF)
  and the skew limit over every register of both levels (81.8 / 76.3 ps at
  SS / FF) but misses setup by 51.9 ps at SS on two band-controller nets
  that reach the far tile of the lower row at 173 to 286 ps of slew, where
  its sign-off, by the views, gives +8.5 ps.

Measured figures
----------------

Run ``clock-trunks``, both levels. Times in ps. Release 1.0 holds run
``closure-rebuild``, whose figures this table held before. The clock figures
come from OpenSTA on the engine's ``final.v`` and ``final.spef`` as
described under Clocks (``make clock-figures``), the ring-port figures with
the chip at its budget from the engine's models under the integration SDC,
without OCV (``make integration-ports``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``clk`` insertion to the engine's 4,532 registers, earliest / mean /
       latest
     - 430.8 / 460.6 / 512.7
     - 344.9 / 372.0 / 419.9
     - 300.8 / 326.6 / 374.2
     - OpenSTA
   * - ``clk`` at the tiles' clock pins
     - 305.5 to 328.2
     - 242.2 to 264.4
     - 208.7 to 234.8
     - OpenSTA
   * - ``clk`` at the 28 SRAM clock pins
     - 370.5 to 440.4
     - 297.3 to 348.7
     - 253.0 to 299.8
     - OpenSTA
   * - ``clk`` at the ring input registers
     - 435.4 to 470.8
     - 349.6 to 378.0
     - 305.9 to 330.1
     - OpenSTA
   * - ``cfg_clk`` insertion to its 228 registers, earliest / mean / latest
     - 95.0 / 103.1 / 111.0
     - 71.3 / 78.7 / 84.8
     - 59.4 / 66.6 / 73.4
     - OpenSTA
   * - latest register of either level (flat)
     - 512.7
     -
     - 374.2
     - ``make flat-timing``
   * - two abutted engines, ring setup / hold
     - +538.0 / +276.8
     - +708.8 / +184.2
     - +798.0 / +128.2
     - ``make abutment``
   * - ring ports with the chip at its budget, worst setup / hold, without OCV
     - +77.6 / +136.4
     - +167.8 / +89.4
     - +216.4 / +62.1
     - ``make integration-ports``
   * - engine models against the routed engine, largest difference
     - 3.1
     - 2.8
     - 2.5
     - ``make views-agree``
   * - tile models against the routed tile, largest difference
     - 3.5
     - 3.1
     - 2.5
     - ``make tile-views-agree``
   * - static IR drop, tile / engine VDD / engine VSS, against 1.0 / 2.0 /
       2.0%
     - 
     - 0.23 / 1.16 / 1.39%, sum 1.619%
     -
     - sign-off ``ir``

Hand-off
--------

``make handoff HANDOFF_RUN=NAME`` reads the engine from ``HANDOFF_ENGINE``
(``build/engine``) and the tile from ``HANDOFF_TILE`` (``build/tile``), the
tile's Liberty views from ``HANDOFF_TILE_LIBS`` (the tile's folder), and
writes ``HANDOFF_DIR`` (``build/handoff``). Before it copies anything it
requires every view, the early models included, and runs:

* ``make views-agree`` and ``make abutment`` on links to the release files in
  ``build/handoff_checks/engine``, each link marked old so that make never
  rebuilds a view;
* ``make tile-views-agree``, which times the routed tile and its model at SS,
  TT and FF and requires every port's setup and hold slack to agree within
  10 ps;
* ``make abstract-abutment``, which reads each abstract, requires pin shapes,
  obstructions and supply pins, places two instances side by side and
  requires every ring pin (the tile's chain pins) to meet its partner in
  layer and extent, touching no other pin;
* ``make integration-insertion``, which measures the engine's clock
  arrivals at SS, TT and FF (``make clock-figures``) and requires the
  insertion table of both integration SDCs to equal the mean arrivals within
  0.1 ps.

The pin order files are written from the final databases by
``scripts/pin_order.py``. Each check has a target that shows it failing:

.. list-table::
   :header-rows: 1

   * - target
     - bad input, which must be refused
   * - ``make tile-views-agree-bad``
     - the tile's FF model given as its SS one
   * - ``make abstract-abutment-bad``
     - the engine's abstract with ``feed_out_data[5]`` moved by one M4 track,
       without its obstructions, and without its VDD pin
   * - ``make pin-order-bad``
     - the tile's floorplan database, whose pins are not yet placed
   * - ``make integration-insertion-bad``
     - the functional SDC with the TT ``clk`` insertion 1 ps off
   * - ``make views-agree-bad``, ``make abutment-bad``
     - the engine's own (see the README, section Own checks)

Beyond their insertion table, the integration SDCs are read without a
warning on each corner's model pair in the functional mode by ``make
integration-ports`` (run ``clock-trunks``). A comparison of their ring-port
slacks with the engine's own constraints on the routed netlist was made on
run ``engine-24pe-eco`` (within 7.6 ps without OCV, up to 32 ps with OCV,
because the virtual clocks' latency takes no derate while the engine's
reference register does) and has not been repeated on ``closure-rebuild``.

On the databases of run ``closure-rebuild``, ``make handoff
HANDOFF_RUN=closure-rebuild`` ran at commit ``9ecfa7d`` on a clean tree
(release 1.0): views agree within 8.0 / 6.3 / 5.0 ps (engine) and 3.5 / 3.1 /
2.5 ps (tile) at SS / TT / FF, two abutted engines close both rings, both
abstracts abut, and the SDCs' insertion equals the measured means. It
collected 13 engine files, 11 tile files and the 5 check logs, with the
manifest.
