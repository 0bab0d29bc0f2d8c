Runs
====

One row for each run that decided something. Timing is at SS for setup and
at FF for hold, in ps, with scan flops, clock gates, 5% OCV and the setup
uncertainty in. Placed runs use ideal clocks and placement parasitics.
Overflow and DRC are blank where the run stopped before global or detailed
routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - core (um)
     - record
   * - tile-32pe-place
     - tile (32 PEs)
     - placement, repair
     - -21.9
     - -174.5
     - +0.4
     -
     -
     - 43,956
     - 100.44 x 100.44
     - `tile-32pe-place <tile-32pe-place.rst>`__
   * - tile-24pe-place
     - tile (24 PEs)
     - placement, repair
     - +0.7
     - 0.0
     - +0.5
     -
     -
     - 34,618
     - 88.56 x 88.56
     - `tile-24pe-place <tile-24pe-place.rst>`__
   * - engine-24pe-place
     - engine
     - placement, repair (early tile views)
     - -5.5
     - -14.8
     - -66.9
     -
     -
     - 31,743
     - 658.26 x 292.95
     - `engine-24pe-place <engine-24pe-place.rst>`__
   * - tile-24pe-groute
     - tile (24 PEs)
     - clock tree, global route
     - +1.2
     - 0.0
     - +9.7
     - 0
     -
     - 35,554
     - 88.56 x 88.56
     - `tile-24pe-groute <tile-24pe-groute.rst>`__
   * - tile-24pe-route
     - tile (24 PEs)
     - GDS, sign-off
     - +6.6
     - 0.0
     - +8.5
     - 0
     - 0
     - 35,543
     - 88.56 x 88.56
     - `tile-24pe-route <tile-24pe-route.rst>`__
   * - engine-24pe-route
     - engine
     - clock tree, global route (overflow, not detail-routed)
     - -247.0
     - -10,247.6
     - -78.1
     - 44,026
     -
     - 41,039
     - 658.26 x 292.95
     - `engine-24pe-route <engine-24pe-route.rst>`__
   * - engine-24pe-cts2
     - engine
     - clock tree and its repair (balance at SS and FF)
     - +9.5
     - 0.0
     - -39.0
     -
     -
     -
     - 658.26 x 292.95
     - `engine-24pe-cts2 <engine-24pe-cts2.rst>`__
   * - engine-24pe-col
     - engine (read mux by column)
     - detailed route, final, GDS, views; flat timing on extracted wires
     - -22.3
     - -368.7
     - -21.6
     - 0
     - 2
     - 38,692
     - 658.26 x 292.95
     - `engine-24pe-col <engine-24pe-col.rst>`__
   * - engine-24pe-west
     - engine
     - clock tree (branch to the base buffers), not routed
     - +10.9
     - 0.0
     - +9.7
     -
     -
     -
     - 658.26 x 292.95
     - `engine-24pe-col <engine-24pe-col.rst>`__
   * - engine-24pe-ports
     - engine (fixes of engine-24pe-col)
     - detailed route, final, GDS, views; sign-off run; flat timing on extracted wires
     - -23.8
     - -63.1
     - -13.9
     - 0
     - 0
     - 38,279
     - 658.26 x 292.95
     - `engine-24pe-ports <engine-24pe-ports.rst>`__
   * - engine-24pe-eco
     - engine (ECO stage on the routed engine of engine-24pe-ports)
     - ECO on extracted wires, detailed route, final, GDS, views; sign-off run; flat timing
     - +17.7
     - 0.0
     - +0.9
     - 0
     - 0
     - 38,411
     - 658.26 x 292.95
     - `engine-24pe-eco <engine-24pe-eco.rst>`__
   * - clean-rebuild (tile)
     - tile at the 58% outline, rebuilt from synthesis
     - detailed route, ECO (full reroute), final, GDS, views; sign-off run
     - +8.4
     - 0.0
     - +9.1
     - 0
     - 0
     - 35,584
     - 86.94 x 86.94
     - `clean-rebuild <clean-rebuild.rst>`__
   * - clean-rebuild (engine)
     - engine at the outline limit, rebuilt from synthesis
     - detailed route (extracted, before the ECO); ECO running
     - -10.2
     -
     - -23.1
     - 0
     - 0
     -
     - 648.70 x 289.71
     - `clean-rebuild <clean-rebuild.rst>`__
   * - slvt-rebuild (tile)
     - tile at the 58% outline with an SLVT clock tree, rebuilt from synthesis
     - detailed route, ECO (full reroute), final, GDS, views; sign-off run
     - +8.4
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `slvt-rebuild <slvt-rebuild.rst>`__
   * - slvt-rebuild (engine)
     - engine at the outline limit, SLVT trees at both levels, clock judged again on global-route wires
     - detailed route, two ECO rounds, final, GDS; sign-off run and views started
     - +17.2
     - 0.0
     - +8.6
     - 0
     - 0
     - 38,512
     - 648.70 x 289.71
     - `slvt-rebuild <slvt-rebuild.rst>`__
   * - closure-rebuild (tile)
     - tile at the outline limit, from an empty build folder by the committed flow
     - detailed route, ECO, final, GDS, views; sign-off and release runs
     - +8.4
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `closure-rebuild <closure-rebuild.rst>`__
   * - closure-rebuild (engine)
     - engine at the outline limit, from an empty build folder by the committed flow
     - detailed route, two ECO rounds, final, GDS, views; sign-off run, own checks
     - +9.6
     - 0.0
     - +9.9
     - 0
     - 0
     - 37,863
     - 648.70 x 289.71
     - `closure-rebuild <closure-rebuild.rst>`__
   * - zdrop-branch (tile)
     - tile, RTL unchanged, from an empty build folder by the committed flow
     - detailed route, ECO, final, GDS, views; sign-off run
     - +8.4
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `zdrop-branch <zdrop-branch.rst>`__
   * - zdrop-branch (engine)
     - engine with the branch walk and the reset mends, from an empty build folder
     - detailed route, two ECO rounds, final, GDS; no views, no sign-off run
     - +6.6
     - 0.0
     - -0.4
     - 0
     - not counted
     - 48,900
     - 648.70 x 289.71
     - `zdrop-branch <zdrop-branch.rst>`__
   * - zdrop-rebuild (tile)
     - tile, RTL unchanged, from an empty build folder by the committed flow
     - detailed route, ECO, final, GDS, views; sign-off run (PASS)
     - +8.4
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `zdrop-rebuild <zdrop-rebuild.rst>`__
   * - zdrop-rebuild (engine)
     - engine of the mended RTL, from an empty build folder, with the flavour-swap hold step
     - detailed route, three ECO steps, final, GDS, views; flat timing misses setup and insertion
     - +3.3
     - 0.0
     - +0.5
     - 0
     - 0
     - 48,902
     - 648.70 x 289.71
     - `zdrop-rebuild <zdrop-rebuild.rst>`__
   * - leaf-parents (tile)
     - tile, RTL unchanged, views with the input slew limit, from an empty build folder
     - detailed route, ECO, final, GDS, views; sign-off run (PASS)
     - +8.4
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `leaf-parents <leaf-parents.rst>`__
   * - leaf-parents (engine)
     - engine with reset run counters, late tree leaves re-hung, clock slew mended in both ECO rounds
     - detailed route, three ECO steps, final, GDS, views; flat timing misses setup and insertion
     - +1.6
     - 0.0
     - +4.9
     - 0
     - 0
     - 47,241
     - 648.70 x 289.71
     - `leaf-parents <leaf-parents.rst>`__
   * - walker-pace (engine)
     - engine with the paced run queue; third ECO step swaps for port register clocks, setup and slew
     - detailed route, three ECO steps, final, GDS, views; sign-off run (PASS); flat timing misses setup, insertion, skew
     - +2.4
     - 0.0
     - +6.4
     - 0
     - 0
     - 46,814
     - 648.70 x 289.71
     - `walker-pace <walker-pace.rst>`__
   * - clock-trunks (tile)
     - tile rebuilt from an empty build folder, flow and RTL of leaf-parents
     - detailed route, ECO, final, GDS, views; sign-off run (PASS)
     - +7.3
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `clock-trunks <clock-trunks.rst>`__
   * - clock-trunks (engine)
     - engine from an empty build folder; clock trunks routed after the signals, tile trims on global-route wires, port buffer
     - detailed route, three ECO steps, final, GDS, views; DRC stage; sign-off run (FAIL on one M3 marker, then PASS); flat timing misses setup
     - +8.5
     - 0.0
     - +4.7
     - 0
     - 0
     - 43,901
     - 648.70 x 289.71
     - `clock-trunks <clock-trunks.rst>`__
   * - paired-runs (tile)
     - tile views written anew with an 80 ps input slew limit; layout of clock-trunks
     - views; sign-off run (PASS)
     - +7.3
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `paired-runs <paired-runs.rst>`__
   * - paired-runs (engine)
     - engine of the paired CIGAR runs, tile inputs at 80 ps of slew; clock tree late from the register stage on
     - detailed route, three ECO steps, final, views; sign-off run (FAIL: slack -5.7 ps, IR 2.075% on VSS)
     - -5.7
     - -5.7
     - +0.2
     - 0
     - 0
     - 48,071
     - 648.70 x 289.71
     - `paired-runs <paired-runs.rst>`__
   * - gate-joins (tile)
     - tile of the current RTL from an empty build folder on a new machine
     - detailed route, ECO, final, GDS, views; sign-off run (PASS)
     - +7.3
     - 0.0
     - +9.5
     - 0
     - 0
     - 35,369
     - 86.94 x 86.94
     - `gate-joins <gate-joins.rst>`__
   * - gate-joins (engine)
     - engine of the current RTL (kept reset nets in the walker) from an empty build folder; far clock gates joined to nearby ungated nets through delay buffers
     - global route (report on its database), detailed route, first ECO round (its routes: setup -105.1, hold -18.5, after a data slew buffer in the walker clock tree); second round stopped
     - -22.3
     - -28.3
     - +5.5
     - 0
     - 0
     - 45,131
     - 648.70 x 289.71
     - `gate-joins <gate-joins.rst>`__
