.. ===========================================================================
.. r27_clean_rebuild.rst : both levels rebuilt from an empty build folder
.. ===========================================================================

===================================================
R27 Both levels rebuilt from an empty build folder
===================================================

R27 is the build that ``make signoff`` starts, run as ``make -j2
engine-views tile-views FLOW_THREADS=8`` from an empty build folder at
commit ``936f728``. The engine is built to GDS and views and through the
sign-off command; the tile's stages are listed in Section 3 as far as they
had run when this record was written.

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
ECO round 4         running  started at 05:46 on the session's clock; the
                             record ends here
==================  =======  ==================================================

4 Open
======

* The tile's chain from the fourth ECO round on (the fourth round, which
  lays anew the nets of the third round's 108 router violations, the fifth
  round with the change of
  Section 2, the step in func mode, the sixth and seventh rounds, the step
  on flat timing, the final stage and the views) had not run when this
  record was written. The fifth round's new branch has run only on the
  made-up violations of ``runs/probes/eco5_cases_probe.tcl``, not on a
  fourth round's report; whether R27's fourth round leaves the violation
  that stopped ``55773e7`` is not known yet.
* R27's third round left 108 router violations where R25's left 25; the
  fourth and fifth rounds route their nets again, and whether they clear
  them is not known yet.
* No sign-off run and none of the own checks (``make signoff``'s list) has
  run on R27's tile. The README's tile figures stay R26b's, named as such.
* Stage times against R25's: the detailed route 2.0 times (it ran beside
  so-e11), the first ECO round 2.7 times (its route ran twice), the second
  0.77 times.
