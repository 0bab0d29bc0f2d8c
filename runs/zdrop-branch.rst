Run zdrop-branch
================

Both levels rebuilt from an empty build folder for the RTL of commit
``ff37ff9`` (the branch walk, the reset word after the unlock, the third
``clk`` reset register). The tile's RTL is unchanged.

Tile
----

``make tile tile-views NUM_CORES=8`` took 52 minutes. ``signoff run
signoff/tile.toml -j 4 --record`` gave SIGNOFF PASS, 27 checks, with the
figures of ``closure-rebuild`` (setup +7.3 ps at SS, hold +9.5 ps at FF, die
7,938.8 um2); only the power estimate moved (4.0808 to 4.0751 mW).

Engine
------

Synthesis gave 35,165 cells in the top against 29,320 before; the branch
head's window select, column stages and window register are most of the
difference. ``make engine NUM_CORES=11`` (beside the tile's sign-off) reached
the first ECO round in 2 hours 35 minutes; the global-route stage alone took
81 minutes.

.. code-block:: text

   worst slack max -191.74          (global route, estimated wires)
   eco: routed: setup -68.0 ps at SS, hold -16.4 ps at FF, 1 slew and 0 capacitance violations
   eco: repaired, before legalization: setup 5.0 ps at SS, hold -1.4 ps at FF, 0 slew and 0 capacitance violations
   eco: 917 cells added, resized or moved, 12 taken out, 932 nets rerouted
   [ERROR DRT-1231] Pin result_station/fifo/storage\[6\]\[16\]$_DFFE_PP_/SI does not have access point

The ECO's detailed route ripped up a kept net beside a rerouted one, the
tile's failure of run ``clean-rebuild``, and stopped. Both engine ECO rounds
now route every net again on its guides (``eco_reroute_all``, as the tile
does), and the run continues from the routed database with 14 threads.

The ECO round then routed without error. Its second round (``eco_retime``)
started from -10.3 ps setup at SS and -15.0 ps hold at FF on extracted
wires. The final stage report:

.. code-block:: text

   setup WNS at SS        6.6 ps
   setup TNS at SS        0.0 ps
   hold WNS at FF        -0.4 ps
   hold TNS at FF        -0.4 ps
   cells                48900 (taps and fill aside)

Not run: the engine's views, ``signoff run signoff/engine.toml``, the own
checks on the routed engine and the hand-off. The hold miss of 0.4 ps at FF
stays open for an ECO on the routed database.

The routed engine is in ``doc/images/engine_routed_zdrop_branch.png``; the
DRC count of its final route was not read this session.
