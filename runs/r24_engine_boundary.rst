.. ===========================================================================
.. r24_engine_boundary.rst : tile rebuilt with slew limits at the engines
.. ===========================================================================

=====================================================================
R24 Tile rebuilt: engine pin slew, engine hold, clock groups
=====================================================================

R24 builds the tile again from placement with the flow of commits
``0bba525`` to ``fdd78c6``, by ``make tile-final FLOW_THREADS=8`` in the
default build folder, which held R23jG (its final database, netlist, GDS
and SPEF stay in a copy outside the repository). The engine, its views and
the tile's synthesis were up to date and were not run again; the tile's
synthesis netlist is R23's. Stages ran at 8 threads, the detailed routes at
14.

1 Why
=====

Three of the project's own checks failed on R23jG:

* Flat timing at SS: setup -151.47 ps on ``kv_scale`` into engine 3 and
  -23.00 ps on ``q_data`` into engine 2, hold -8.97 ps from engines 0 and 1
  into the output path's intake registers. The nets into the engines'
  input pins reached up to 1,384 ps of slew (111 pins over 320 ps on
  sign-off's parasitics, ``make engine-pin-slew`` on R23jG), which neither
  the flow's repair nor sign-off judges at an engine pin, and the engine's
  view holds one clock-to-output arc for early and late, which read the
  intake hold 19.3 ps better than flat timing (+10.28 against -8.97 ps on
  ``u_out/gen_intake[0].intake_data[35]``, an arc of 368.7 ps at SS).
* The tile's clock tree at SS: registers 497.0 to 648.4 ps, skew 151.3 ps.
  On R23jG's extraction the gated groups spread from 511 to 658 ps
  (``u_out/u_stored_gate``, 256 registers, 95.7 ps after the south
  region's plain registers), each group within a few ps of its own mean,
  and the delay chains that the tree stage set on the placement estimate
  left the middle region 72 ps and the south region 49 ps after the upper
  engines' registers.
* Virus over workload power 1.175 in the tile's own cells.

2 Changes
=========

* ``flow/engine_limits.py`` (stage ``tile-engine-limits``): the tile's
  stages read a copy of the engine's views with ``max_transition`` 250 ps on
  its 297 data and test inputs. On R23jG's final database with placement
  parasitics (a session of its own), 216 input pins named ``u_engine*/*``
  (the engines' and their collar stages' registers') read over 250 ps, and
  ``repair_design`` left none (317 buffers on 175 nets).
* ``flow/eco2_tile.tcl`` with ``ECO2_BLOCK_SLEW``: the second and third ECO
  rounds count the engines' input pins in their data slew sizing and
  repeaters (300 ps on the extraction).
* ``flow/engine_hold_derate.tcl``: every tile ECO round's hold batch times
  the engines' arcs at an early derate of 0.89 in place of 0.95.
* ``flow/clock_trunk.tcl``: each engine's clock pin has a BUFx16f of its own
  at the pin, behind its row's buffer.
* ``flow/clock_gates_eco.tcl`` (first and third ECO rounds): a gated group
  more than 15 ps after its region's plain registers moves its gate up its
  clock path, within 150 um and its setup room, charged 0.3 ps a um of new
  wire; a group as far before takes delay buffers.
* ``flow/clock_rebalance.tcl`` (first ECO round): the trunk's delay chains
  lose or gain buffers on the extraction, to the latest group's mean with
  its whole chain taken out.
* The threshold-voltage step swaps the cells of register paths under 25 ps
  (10 ps before).
* ``scripts/engine_pin_slew.tcl`` (``make engine-pin-slew``, one of the
  own checks): slew at every engine input pin but ``clk`` against the
  kit's 320 ps. On R23jG it fails: 111 of 1,188 pins on 64 nets at SS
  (worst ``u_engine3/kv_scale[11]``, 1,384.1 ps behind ``place8281``, a
  BUFx3) and 93 at FF. Its fault run fails without the SPEF and with the
  parasitics of that pin's net removed.

3 Tile stages
=============

==================  =======  ==================================================
Stage               Time     Result
==================  =======  ==================================================
Placement           310 s    71.1% of the core; 3 engine data pins over 250 ps
                             on the placement estimate (``scan_in`` into
                             engines 1 and 3), none over 320 ps
Clock tree          194 s    the tree stage's balancing put the upper engines'
                             registers at 600.0 ps on the estimate (R23jD:
                             610.4) and gave their row a delay buffer
Global route        498 s    136 overflowing edges (M4 90, M6 46), all in the
                             middle channel between y 186 and 280 um and in
                             the west engines' outline beside it
                             (``r24_congestion_grt.png``, red); setup -237.7 ps
                             at SS in the flow's mode (R23jD: 0 edges,
                             -48.7 ps)
Detailed route      948 s    163 violations
ECO round 1         2,605 s  20 gates moved up, chains 2 buffers out and 3
                             in; 4,269 hold buffers; 153 violations; hold
                             -63.3 ps at SS and -80.0 ps at FF after its
                             route
ECO round 2         2,435 s  4 clock leaves split or resized, 90 data drivers
                             sized, 40 repeaters, 1,498 hold buffers; 168
                             violations; hold +14.9 ps at SS, +5.4 ps at FF;
                             no engine input pin over 320 ps (worst 288.9 ps,
                             ``scan_en`` into engine 1, on this round's
                             extraction)
ECO round 3         1,693 s  4 gates moved up and 3 delayed, 42 hold
                             buffers; 148 violations
Threshold voltage   115 s    248 cells to SL on 78 register paths under 25 ps
ECO round 4         1,517 s  5 scan output chains laid again (31 buffers out,
                             23 repeaters in), 558 stack shapes back at the
                             junction, 32 guards, 31 hold buffers; 186
                             violations
ECO round 5         164 s    stopped: a violation at (139.125, 290.240) um
                             with no pin of ``net10832`` within 1 um
Final               66 s     from round 4's database
==================  =======  ==================================================

The overflow at global route is new with R24: R23jD, whose flow differed
in the engine views' slew limits, the engines' own clock buffers and the
SDC of commit ``fc9410f``, routed with none there. Which of the three
crowded the middle channel was not isolated; each would need its own run
from placement (about 4 hours to GDS). The router's violations stay where
the overflow was: 84 of round 3's 148 on M6 and 21 on V6, mostly shorts
with the engines' edge strips at x 130 to 159 um, y 180 to 330 um.

In func mode at SS on round 4's extraction (a session of its own), setup
reads -24.50 ps on ``scan_out[6]``, -22.49 on ``scan_out[28]``, -14.72 on
``scan_out[1]`` and -10.47 ps on ``u_kv/port_data[428]``; the tile chains
24 and 25, which started at -65.8 and -201.2 ps, read -2.60 and -1.04 ps.

4 Clock groups
==============

The first round's gate moves were meant to bring the gated groups to their
region's plain registers. On R24's routes they did the opposite for the
output path's groups: before the round the south region's plain registers
sat at 567.9 ps and ``u_out/u_stored_gate``'s at 98.9 ps after them; on the
second round's extraction the plain registers sat at 586.2 ps and that
group 138.7 ps after them, and the eight ``gen_word`` groups, moved from
about 35 to 53 ps late onto ``clknet_0_clk_region_south_net``, came out 88
to 95 ps late. The script charges a new connection 0.3 ps a um; the routed
wires from the region's first tree net to gates up to 150 um away cost more,
and the added gate loads slowed that net for every group below it. The
trunk's chains, set from the upper engines' registers at 568.3 ps with
their buffer taken out, gained buffers in the middle and north regions.

5 Sign-off
==========

so-t20 (``signoff run signoff/dat_tile.toml -j 8 --record``, excerpt in
``so_t20_tile.txt``) ended ``SIGNOFF FAIL``: 23 checks passed, and
routing, DRC, LVS, slack, clocks and electrical failed.

* Routing: 146 rule violations and 19 shorts, at the middle channel and the
  engines' edges beside it (x 128 to 160 um, y 180 to 350 um), as the
  global route's overflow foretold; LVS finds 2 of those shorts joining a
  supply to signal nets, and the deck 8 M6.AUX.3 markers at the west
  engines' east edge.
* Setup -57.8 ps at SS in func and bist, ``kv_data[428]`` to
  ``u_kv/port_data[428]``, 99 of 11,482 endpoints; TT +70.2 ps, FF
  +101.2 ps, shift +621.4 ps. Hold +29.4 ps at SS, +19.8 ps at TT, +8.4 ps at
  FF.
* Clock slew at TT 103.4 ps on ``u_kv/engine_kv_valid[2]``'s clock pin, 39
  of 4,900 clock pins over 60 ps; port skew 44.7 ps at SS on 2 of 973 port
  registers; data slew 333.1 ps at one pin.
* Static drop 1.35% on VDD (9.45 mV, inside engine 0) and 1.54% on VSS
  (10.8 mV at ``clk_region_middle``), under 2.0%.
* Bench, gate-level bench with BIST (18 items), coverage, mutants,
  equivalence, crossings and the grid pass.

The engine was not run again: its build, views and SDC are those of so-e10.

6 Own checks
============

===================  ==================================  ==================================
Check                R23jG                               R24
===================  ==================================  ==================================
Engine pin slew      fails: 111 pins over 320 ps at SS,  passes: none over, worst 288.9 ps
                     worst 1,384.1 ps                    (``scan_en`` into engine 1), SS
                                                         and FF
Flat timing, SS      setup -151.47 ps, hold -8.97 ps     setup -19.01 ps, hold -6.56 ps
Flat timing, FF      met, hold +2.29 ps                  met, hold +1.49 ps
Clock tree, SS       497.0 to 648.4 ps, skew 151.3 ps    560.4 to 705.5 ps, skew 145.0 ps,
                                                         engines 43.1 to 52.8 ps from the
                                                         tile's mean
Clock tree, FF       307.7 to 387.7 ps, skew 80.0 ps     323.7 to 432.1 ps, skew 108.4 ps
Power ratio, tile    1.175 (7.217 against 6.143 mW)      1.182 (7.499 against 6.347 mW)
Power ratio, engine  1.170                               1.170
Scan shift           29 chains, pass                     29 chains of up to 1,346, pass
Four-state           0 of 101                            0 of 101
Tile view check      1,588 checks, 0.00 ps               1,588 checks a corner, 0.00 ps,
                                                         SS, TT and FF
===================  ==================================  ==================================

Flat timing's worst setup paths on R24 run from engine 0's scan flops to
``scan_out[1]``, ``[4]`` and ``[0]`` across the die; the worst path through
an engine's pins reads -5.41 ps (engine 2) and the worst hold through them
-6.56 ps (engine 1). The early derate of the hold batches took the intake
hold from -8.97 to no worse than -6.56 ps, not to the margin: the batches
timed the engines' arcs at 0.89, and flat timing reads the engines' own
paths, which the view does not hold.

In the power reports the tile's registers and clock network draw 4.34 mW in
the workload and 4.59 mW in the virus, its other cells 2.01 and 2.91 mW
(1.45 times). The tile reaches 1.3 only where the clock-driven part falls
to about 1.2 mW, which needs the registers that idle in the workload gated
in the RTL. R24's figure rose from 1.175 to 1.182 through its extra hold
buffers, which toggle with the data, and stays under R22b's 1.183.

``make mutant-proofs`` was not run again: it reads only the RTL, which did
not change.

7 Trials at global route
=======================

Two trials, each from R24's synthesis in a build folder of its own at 8
threads, judged at global route, tell the cause of the overflow:

======  ===============================================  ========  =========  ========
Trial   Change from R24                                  Overflow  SS setup   FF hold
======  ===============================================  ========  =========  ========
R24     none                                             136       -237.7 ps  -23.3 ps
R24t1   engine pin limit 100,000 ps, which no net        0         -21.7 ps   -25.5 ps
        reaches (``ENGINE_PIN_SLEW=100000``)
R24t2   no clock buffer of the engines' own              141       -252.0 ps  -24.6 ps
        (``tile_TRUNK_ENGINE_BUFFER=``)
======  ===============================================  ========  =========  ========

With the limit, placement's repair found 661, 163 and 275 slew violations
in its three passes and inserted 4,732 buffers; without it 636, 144 and 203,
and 4,554 buffers. The buffers that the limit adds on the nets into the
engines' pins gather in the middle channel, where the overflow was. The
engines' own clock buffers do not cause it: R24t2 shares R24's placement
and differs only from the tree stage on, and R24t1 keeps those buffers.

The flow's default now leaves the limit out (``tile_ENGINE_PIN_SLEW``
empty); the second and third ECO rounds
still hold the engines' input pins to 300 ps on the extracted routes.
R24t1's detailed route (14 threads, 11 iterations, 1,771 s) ended with 57
violations, against R24's 163 and R23jD's 58; its ECO rounds were not run.
That default has not been built past detailed route: R24t1 ran it with the
limit at 100,000 ps rather than with the engine's views themselves, which
time the same. ``make tile-final tile_ENGINE_PIN_SLEW=250`` builds R24.

8 Open
======

* R24 fails sign-off on routing, DRC, LVS, setup, clock slew, port skew
  and one data slew, all at or downstream of the global route's overflow.
  The next layout is the flow's default without the placement limit
  (R24t1 to detailed route), built to GDS and signed off.
* The gate moves of ``flow/clock_gates_eco.tcl`` charge a new clock wire
  0.3 ps a um and ignore the load it adds to its net; on R24 they made the
  output path's groups later. The script stays in the first and third
  rounds, as R24 was built with it.
* The tile's clock tree fails at SS and FF; flat timing fails at SS by
  19.01 ps setup and 6.56 ps hold; the power ratio fails at 1.182.
