.. ===========================================================================
.. r27_clean_rebuild.rst : both levels rebuilt from an empty build folder
.. ===========================================================================

===================================================
R27 Both levels rebuilt from an empty build folder
===================================================

R27 is the build that ``make signoff`` starts, run as ``make -j2
engine-views tile-views FLOW_THREADS=8`` from an empty build folder at
commit ``936f728``. The engine is built to GDS and views and through the
sign-off command; the tile is built to GDS and views, its stages after the
first threshold-voltage step at commit ``990a625``, whose flow is
``936f728``'s (the commits between change only the README and this
record), and through the sign-off command (so-t25).

1 Why
=====

A clean checkout of commit ``55773e7`` stopped ``make signoff`` on two
machines in the tile's fifth ECO round::

    Error: eco.tcl, 421 eco5_tile: no pin of u_out/net8621 within 1 um of the violation at (139.1250, 197.5040)
    stamp: 8_eco5 failed with exit 1 after 216.5 s, see build/dat_tile/logs/8_eco5.log

The fifth round handled a router violation between a signal net and a
supply only where a pin of the net lay at the violation (R25e: two cells
whose pins the router reached under a supply stack). The fourth round of
that build left one on a net's own wire. Two more steps named cells of an
earlier layout: the threshold-voltage step in func mode took
``eco2_clk_split_0`` to SL and the step on flat timing
``clkbuf_1_1__f_u_kv/port_clk`` and ``clkbuf_leaf_11_u_kv/port_clk``, and
each stops where its cell is missing.

R25e and R26b, on which the README's tile figures stood, were built in a
build folder whose earlier tile stages had been made by earlier flows
(records R25 and R26); the layout of a clean build is not theirs
(Section 3).

2 Changes (commit ``936f728``)
==============================

* ``flow/eco5_tile.tcl``: where the nearest pin of the violating net lies
  over 1 um from a violation at a supply, the net is laid anew: a load pin
  is disconnected and connected again, so that the incremental global route
  gives it new guides, as the fourth round does for its nets. An empty
  router report (the router writes an empty file when it leaves no
  violation) is taken as no violation; a report whose violation lines are
  not all read stops the round. ``runs/probes/eco5_cases_probe.tcl`` runs
  the round's edits on made-up violations of the engine's routed database:
  a violation at a pin moved that pin's cell 1 um, one midway between a
  net's pins (14.28 um from the nearer) laid the net anew, an empty report
  gave no edit, and an unreadable one stopped the round.
* ``flow/port_clock_vt.tcl``, sourced by both threshold-voltage steps on
  the routed rounds (``tile-vt2`` ahead of its data swaps, ``tile-vt3``
  after them): the port registers (``flow/port_registers.tcl``, the cone
  walk of the first ECO round, moved out of ``flow/eco_tile.tcl``) whose
  clock arrives more than ``tile_VT_PORT_SKEW`` (38 ps) after the
  registers' mean at any loaded corner, as the SDC's clock-arrival helper
  measures them, have the L or R buffers on their clock path taken to SL,
  nearest first and at most ``tile_VT_PORT_LEVELS`` (2) up; a swap stays
  where hold from the cell's registers stays at the step's hold margin (or
  no worse), setup into them at its setup margin (or no worse), and the
  port registers' summed excess over the target, early and late, falls.
  ``runs/probes/port_clock_probe.tcl`` ran it on the engine's routed
  database: with a target of 3 ps it kept 6 of 9 cells and took the excess
  from 139.5 to 68.8 ps with the corners' worst slacks unchanged; with the
  flow's 38 ps it found no register to move.

3 Stages
========

Engine (all stages run, 8 threads):

==================  =======  ==================================================
Stage               Time     Result
==================  =======  ==================================================
Placement           230 s    +6.7 ps at SS, 59.9% of the core (R23: the same)
Detailed route      1,353 s  0 violations (R23: 0 in 978 s)
ECO                 1,087 s  74 hold buffers; +3.9 ps at SS, hold +7.3 ps at
                             FF (R23: the same)
Sign-off            so-e11   ``SIGNOFF PASS``, 27 checks, every figure in
                             ``runs/signoff.csv`` as so-e10's (setup +8.9 ps,
                             hold +2.29 ps, drop 0.3996%, 32.12 mW)
==================  =======  ==================================================

so-e11 ran beside the tile's clock tree, global and detailed routes, which
took 385, 825 and 3,847 s (R25: 179, 415 and 1,881 s).

Tile:

==================  =======  ==================================================
Stage               Time     Result
==================  =======  ==================================================
Placement           649 s    -91.1 ps at SS, 71.0% of the core (R25: the same)
Clock tree          385 s    after its repair -122.0 ps at SS, hold -46.9 ps
                             at FF on the estimate
Global route        825 s    0 overflowing edges, 536,270 um; setup -27.0 ps
                             at SS, hold -25.1 ps at FF (R25: -21.7 and
                             -25.5 ps)
Detailed route      3,847 s  51 violations (R25: 57)
ECO round 1         4,683 s  1,475 hold buffers; the route stopped on a pin
                             without an access point (DRT-1231,
                             ``u_out/u_square/first_staged[6][50]/SE``) and
                             ran again with that cell's nets cleared: 49
                             violations; after its route setup -90.1 ps at
                             SS in the flow's mode, hold +4.5 ps at FF (R25:
                             1,381 buffers, 57 violations, -65.8 and
                             -1.2 ps)
ECO round 2         2,846 s  2 clock leaves split (``eco2_clk_split_0`` on
                             ``clkbuf_leaf_23_u_kv/port_clk``, as in R25,
                             and ``_1``), 60 repeaters, 2,238 hold buffers; the route
                             stopped once on a pin without an access point
                             (``u_out/sample_now/SE``) and ran again: 92
                             violations; setup -435.5 ps at SS, -320.4 ps at
                             TT, -250.3 ps at FF, hold +1.8 ps at FF (R25:
                             26 violations, -422.6 ps at SS)
ECO round 3         1,677 s  1 clock leaf split, 29 repeaters, 19 hold
                             buffers, 162 nets routed again: 108 violations;
                             setup -74.0 ps at SS in the flow's mode, TT
                             +36.7 ps, FF +82.5 ps, hold +10.1 ps at FF (R25:
                             25 violations, -77.1 ps at SS)
Threshold voltage   190 s    69 cells to SL; register paths under 25 ps: 29
                             before, 10 after (R25: 64 cells on 30 paths)
ECO round 4         2,191 s  7 scan output chains laid again (25 buffers out,
                             27 repeaters in), 558 stack shapes back at the
                             channel junction, 40 nets of the third round's
                             108 violations laid anew beside 32 guards: 156
                             violations with the guards in place; setup
                             -67.6 ps at SS in the flow's mode, TT +49.8 ps,
                             FF +118.7 ps, hold +10.1 ps at FF (R25: 5
                             violations, -82.3 ps at SS)
ECO round 5         1,499 s  8 nets laid anew, their violations 3.47 to
                             58.07 um from their nearest pins, among them
                             ``u_out/net8621`` (the net that stopped
                             ``55773e7``), 0 cells moved, 48 nets routed
                             again: 104 violations; setup -67.8 ps at SS
                             (R25: 0 violations)
Threshold voltage   175 s    func mode: +9.5 ps at SS, no path under 5 ps;
                             1,105 port registers, none over 38 ps from the
                             mean at any corner: no cell swapped
ECO round 6         2,269 s  23 nets over 280 ps at engine pins, 23
                             repeaters: 130 violations with the guards in
                             place; setup -63.9 ps at SS
ECO round 7         1,981 s  5 nets, 5 repeaters: 105 violations with the
                             guards in place; setup -62.1 ps at SS, TT
                             +54.6 ps, FF +122.9 ps, hold +10.1 ps at FF
Threshold voltage   1,165 s  flat timing: setup +8.93 ps at SS in func and
                             bist, hold +8.84 ps at SS and +2.29 ps at FF;
                             3 cells to SL (``place7934``, ``place7935``,
                             ``place7943``); no port register over 38 ps
Final               119 s    setup -62.1 ps at SS in the flow's mode, hold
                             +10.1 ps at FF; GDS 15 s; views 201, 209 and
                             217 s (SS, TT, FF)
Sign-off            so-t25   ``SIGNOFF FAIL``: routing, DRC, LVS and clocks
                             fail, 25 checks pass (Section 4)
==================  =======  ==================================================

The violation counts of the fourth, sixth and seventh rounds are the
router's with the guard blockages beside the engines' edge strips in
place, which ``flow/eco4_unguard.tcl`` removes after the route; the fifth
round routes without guards.

4 Sign-off of the tile (so-t25)
===============================

``signoff run signoff/dat_tile.toml -j 8 --record`` on R27 (48 minutes,
excerpt in ``so_t25_tile.txt``) ended ``SIGNOFF FAIL``: 25 checks passed;
routing, DRC, LVS and clocks failed.

* Routing: 69 rule markers on 27 nets (33 M6 shorts and 2 M6 spacings
  against the engines' edge-strip blockages and the supplies, 21 V6 cut
  shorts and 1 V6 cut spacing against those blockages, 4 each of M4 and M5
  spacing and M4 end-of-line against engines 0 and 2) and 4 shorts (VDD to
  ``net8313`` and ``net_eco2_repeater_68``, VSS to ``u_out/net8621`` and
  ``u_out/net8696``). Every marker lies at x 139.4 to 140.2 um (the west
  engines' east edge) or 150.1 to 150.4 um (the east engines' west edge).
  The nets are those that the ECO rounds laid anew: repeaters of the second
  round and placement buffers in the middle channel driving the engines'
  ``q_data``, ``kv_scale`` and ``scan_in`` pins, and data nets from the
  middle channel west along the channel between the engine rows. The fifth
  round's database holds the global routes of two of them
  (``net_eco2_repeater_19``, ``u_out/net8621``): both run on M4 to M6
  inside engine 2's blocked layers (the guide of ``net_eco2_repeater_19``
  on M4 from x 130.5 to 140.2 um at y 202.4 um, inside the engine), and
  the detailed route of ``net_eco2_repeater_19`` has an M6 wire inside the
  engine from x 135.7 to 139.6 um at y 193.2 um. The rounds' global routes
  are incremental and allow congestion (``flow/eco.tcl``).
* LVS: the same 2 supply shorts; 0 of 32,942 nets open.
* DRC: 4 markers 'M6 may not bend' at (139.57, 179.71 to 184.41) um, where
  ``u_out/net8696`` and ``net_eco2_repeater_68`` bend on M6 at the engine's
  edge; the deck ran 306 of 1,530 windows.
* Clocks: port skew 43.3 ps at FF (41.7 allowed) in func and bist,
  ``u_kv/port_data[155]`` at 375.0 ps against a mean of 331.8 ps, 1 of 974
  port registers (SS 35.4 ps, TT 39.6 ps); clock slew 51.5 ps at TT.
  The threshold-voltage steps, which time SS, TT and FF in one session on
  the flow's extraction, found no port register over 38 ps.
  ``probes/port_skew_probe.tcl``, at FF alone on the final stage's
  extraction, reads that register at 375.0 ps against a mean of 331.8 ps,
  sign-off's figures; ``probes/port_clock_probe.tcl``, with the three
  corners in one session on that extraction, reads no port register over
  38 ps.
* Passed: setup +13.0 ps at SS in func and bist (TT +91.45 ps, FF +131.25
  ps, shift +614.2 ps), hold +7.2 ps at FF (+32.5 ps at SS, +19.6 ps at TT),
  data slew (312.1 ps worst at SS), static drop 1.35% VDD and 1.29% VSS,
  the grid, benches on RTL and both netlists, coverage (lines 99.8%,
  branches 99.6%), mutants (96.7% and 100%), equivalence, RTL match,
  crossings, power (143.9 mW in the virus at TT). Its figures are in
  ``signoff.csv``.

5 Own checks on R27
===================

The project's own checks ran on R27's final files and so-t25's
parasitics, with R27e's final files as the engine (``make -k -j4 -o
engine-final -o tile-final -o engine-views -o tile-views FLOW_THREADS=8
xprop scan-shift power-ratio mutant-proofs view-check``, and ``make
flat-timing clock-tree engine-pin-slew FLOW_THREADS=8``):

================  ======  ====================================================
Check             Result  Figures
================  ======  ====================================================
flat-timing       pass    setup +8.93 ps at SS in func and bist (engine 0's
                          scan flops to ``scan_out[5]``), hold +8.84 ps at
                          SS and +2.29 ps at FF, FF setup +136.16 ps
engine-pin-slew   pass    282.1 ps at SS (``u_engine2/q_data[47]``), 250.6
                          ps at FF, 0 of 1,188 pins over 320 ps
clock-tree        fail    tile at SS: 529.8 to 651.5 ps, skew 121.8 ps; at
                          FF: 311.1 to 391.5 ps, skew 80.3 ps; the engines'
                          clock pins at 345.9 to 362.2 ps at SS; engine:
                          pass (SS skew 52.6 ps, FF 41.4 ps)
power-ratio       fail    engine 1.170 (21.618 against 18.476 mW), tile's
                          own cells 1.179 (7.374 against 6.255 mW); SLVT
                          0.26% and 2.55%; macros 10.00 and 45.00 mW
scan-shift        pass    engine 6 chains, tile 29 chains, up to 1,346 flops
xprop             pass    0 of 101 signals unknown after reset
mutant-proofs     pass    both proofs pass, both twins fail
view-check        pass    594 engine and 1,588 tile checks at SS, TT and FF,
                          0.00 ps apart
================  ======  ====================================================

6 Open
======

* Routing, DRC and LVS at the engines' edge strips (Section 4). R27's ECO
  rounds did not converge there: the fifth round left 104 router
  violations, where R25's left 0. Laying the nets anew from the same
  incremental global route, as the fourth and fifth rounds do, gave them
  routes through the engines again. The first three rounds added 3,732
  hold buffers and 89 repeaters; how much of the channels' room their
  routes took was not measured.
* Port skew at FF on ``u_kv/port_data[155]`` (Section 4): the flow's
  threshold-voltage steps measure the port registers' clock with three
  corners loaded in one session and read it under 38 ps; a session of one
  corner on the same extraction reads sign-off's 43.3 ps.
* The tile's clock tree at SS and FF and the virus-to-workload power ratio
  (``signoff/pending``).
* The engine's stages from the floorplan to the global route were built
  twice more in this build folder after so-t25: once at 4 threads, by an
  own check started with ``FLOW_THREADS=4`` (its stamps then differ) and
  stopped in the detailed route, and once at 8 threads by ``make
  engine-views FLOW_THREADS=8``, which also built the engine's later stages
  again. That build is not R27e: its placement is the same (the placement
  picture's stamp held), but its ECO round inserted 55 hold buffers where
  R27e's inserted 74, and read +16.0 ps at SS and hold +7.5 ps at FF after
  it where R27e read +3.9 and +7.3 ps; its netlist, database and views
  differ. The machine had been restarted between the two builds. Why they
  differ is not known. The own checks of Section 5 ran on R27e's final
  files, put back in the build folder, whose engine stamps therefore no
  longer match: the next ``make`` builds the engine again, and the tile
  after it.
* Stage times against R25's: the detailed route 2.0 times (it ran beside
  so-e11), the first ECO round 2.7 times (its route ran twice), the second
  0.77 times.
