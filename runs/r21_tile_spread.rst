.. ===========================================================================
.. r21_tile_spread.rst : tile rebuilt from its floorplan, output path spread
.. ===========================================================================

==============================================================================
R21 Tile from its floorplan on the sized engine: density 0.50, fan-out 24
==============================================================================

R21 builds the tile again from its floorplan on the engine that so-e9t
signed off (R20's engine with the ECO's data slew sizing; its GDS is the
one so-e9t read, SHA-256 ``7154ca80...``), with three tile settings of
commit ``c1eeb5b``. The engine was not rebuilt: its stage commands are
unchanged by that commit, and every engine stamp read up to date. Stages
ran at 8 threads, the detailed routes at 14.

1 Why
=====

R20's tile (so-t9) missed setup by 135.4 ps at SS in the output path's
arithmetic, which the flow's stages had read as met. A session on R20's
placement-estimate wires (``6_cts`` to ``7_grt``'s database) read the worst
path before the ECO, ``u_out/add_eps`` to ``u_out/sum[16]``, at +10.2 ps;
the extracted routes read it at -137.5 ps. The clock arrivals were nearly
the same (launch 588.0 against 587.2 ps); the data took 754 ps on the
estimate and 892 ps extracted, each stage's load 1 to 2.5 fF larger.

Comparing each net's wire capacitance on R20's routed database (estimate
against the extraction ``8_eco_before.spef``, 26,289 nets at SS):

=====================  ======  ================  =================  =====
Nets                   Count   Estimate (fF)     Extracted (fF)     Ratio
=====================  ======  ================  =================  =====
All                    26,289  114,886           115,621            1.01
``u_out``              10,706  35,608            42,513             1.19
``u_out/u_norm``       1,295   3,895             4,931              1.27
``u_out/u_square``     1,735   5,610             7,354              1.31
``u_kv``               3,596   22,215            17,935             0.81
=====================  ======  ================  =================  =====

The wire model is right on the whole; the output path's routes came out
longer than their estimate where its cells gathered. The tile's cells fill
6.7% of its free area, so the placer's target density (0.65) bound only in
such clusters: the output path sat at it in the south band beside the
middle channel, where the router also left its violations.

The tree stage's repair left slew misses on long nets (the BIST command
address, 571 ps at SS on the placement estimate) and a 73-load select net
(``place9734``, BUFx10) in the output path, as the tile set no fan-out
limit.

2 Changes (commit ``c1eeb5b``)
==============================

* ``tile_PLACE_DENSITY`` 0.50 (the engine keeps 0.65).
* ``MAX_FANOUT=24`` in the tile's stages from the tree on, as the engine
  has it, so that the tree stage's repair splits wide nets.
* ``tile_CTS_SETUP_MARGIN`` 30 ps for the tree stage's setup repair (the
  other stages keep ``SETUP_MARGIN``, 5 ps).

3 Stages
========

=====================  ==============================  ==============================
Stage                  R20                             R21
=====================  ==============================  ==============================
Placement, SS          -7.7 ps, 26,677 cells           -31.0 ps (rst_n to kv_ready,
                                                       max delay), 26,385 cells
Tree stage, SS         -122.8 setup, -7.0 hold         -109.5 setup, -10.1 hold
Tree stage, FF         +28.2 setup, -9.4 hold          +55.2 setup, -34.3 hold
Global route           0 overflow, 733,146 um,         0 overflow, 528,025 um,
                       -27.5 ps SS, 128 slew pins      -11.6 ps SS, 13 slew pins
Detailed route         293 violations, 4,848 s         76 violations, 2,806 s
Extracted, before ECO  -137.5 setup, -24.3 hold (SS)   -29.4 setup, -41.5 hold (SS)
ECO                    2,015 hold buffers,             1,319 hold buffers,
                       4,092 nets rerouted,            2,115 nets rerouted,
                       253 violations                  42 violations
Final stage (flow)     -135.4 / +0.4 SS, +3.3 FF hold  -29.8 / -9.6 SS, -11.2 FF hold
=====================  ==============================  ==============================

* The tree stage's setup repair (30 ps margin) resized 1,219 cells and
  added 84 buffers; the 13 endpoints it left are the scan inputs into the
  engines, which the flow's own mode times at the core period and sign-off
  cuts in func and bist. Its hold repair stopped at the buffer cap
  (RSZ-0060, 4,109 buffers), as in R20.
* At global route the worst setup paths end on the landing buffer's macro
  (``u_kv/phase[1]``, ``u_kv_collar_stage.command_data``) and the output
  buffer's macro (``u_out_collar_stage.collar_select``), -11.6 to -6.0 ps.
  The worst hold paths at SS are engine 1's output data into
  ``u_out/gen_intake[1].intake_data`` (-37.2 ps).
* On the extracted routes, before the ECO, the only setup misses are 10
  scan inputs into engine 1 (-29.4 ps worst); the output path, R20's worst
  at -137.5 ps, is no longer among them. The ECO's setup repair by sizing
  found nothing else to do (2 cells resized).
* After the ECO's route, hold misses come back: -9.6 ps at SS
  (``u_out/gen_intake[0].intake_data[0]``) and -11.2 ps at FF
  (``u_query.port_data[97]``, then nine more query port registers from
  -7.1 to -2.6 ps), against a 10 ps margin before the route.
* The final stage reads 20 load pins over 320 ps at SS, worst
  ``place8380/Y`` at 464.9 ps.
* Port registers (the ECO's reading): 489.8 to 553.5 ps against a mean of
  523.3 ps over 4,398 registers (R20: 513.1 to 632.2 about 576.5 ps).

4 Sign-off
==========

so-t10p (``signoff run signoff/dat_tile.toml -j 12 --only
parasitics,corners,slack,clocks,electrical,routing``, its own ``--out``;
excerpt in ``so_t10p_tile.txt``) ended ``SIGNOFF FAIL``: parasitics and
corners pass; slack and clocks fail; routing and electrical are open. The
other checks (drc, lvs, ir, levels and the function checks among them) were
not run on R21.

==========================  ==============================  ==============================
Item                        so-t9 (R20)                     so-t10p (R21)
==========================  ==============================  ==============================
Setup, SS                   -135.4 ps on 154 endpoints      +3.3 ps, met
Hold                        met at SS, TT and FF            -9.6 ps SS (1), -2.2 TT (3),
                                                            -8.9 FF (13)
Port skew, SS               52.2 ps, 8 of 973 over          met
Clock slew, TT              60.8 ps on 9 pins               79.0 ps on 24 pins
Data slew over 320 ps, SS   355 pins                        20 pins (place8380/Y 464.9 ps)
Router violations           253                             42 (7 shorts)
==========================  ==============================  ==============================

* Hold: ``u_engine0/out_data[0]`` to ``u_out/gen_intake[0].intake_data[0]``
  at SS and the query's port registers from ``q_data`` at FF, the
  endpoints that the ECO had taken to its 10 ps margin before its route.
* Clock slew: ``u_kv/port_scale[48]`` at TT, 79.0 ps; the 24 pins were not
  read one by one.
* Routing: M6 shorts to VDD and VSS and M4/M5 spacing of
  ``engine_out_data[12]``, ``[15]`` and ``net13062`` where they enter the
  engines' east edges at the centre of the die (x 131 to 140 um, y 219 to
  243 um), and V6 cut shorts to the engines' obstructions in the middle
  channel; the south band, R20's place of violations, has none.

5 Decision and what is open
===========================

Spreading the output path and splitting its wide nets took the extracted
setup miss of the tile's own logic from -137.5 ps to none outside the scan
inputs, halved the global routes' wire, cut the detailed route's time by
42% and its violations from 293 to 76, and the ECO's from 253 to 42. Sign-off's
partial run so-t10p reads setup and port skew met. What is left: hold after
the ECO's route (-9.6 ps at SS, -8.9 ps at FF), clock slew at TT (79.0 ps
on 24 pins), data slew on 20 pins, 42 router violations with 7 shorts at the
engines' east edges by the die's centre; drc, lvs, ir, levels and the
function checks were not run on R21, nor were the own checks (flat timing,
clock trees, power ratio, scan shift, xprop). Next: a hold margin that
survives the ECO's route, or a second hold round on the routed database;
the centre junction's routes at the engines' edges; the clock leaves of
``u_kv``'s port registers.
