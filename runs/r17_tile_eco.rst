.. ===========================================================================
.. r17_tile_eco.rst : the tile again from its tree, and its first ECO
.. ===========================================================================

=============================================
R17 Tile from its tree stage, and its ECO
=============================================

R17 builds the tile again from its clock-tree stage on R16's placement, with
the engine of R16 (so-e5) unchanged. Stages ran at 8 threads, the detailed
routes at 14. The tile's stages after the tree were started by their stamp
commands, as ``make -n tile-route`` prints them, while the engine's ECO stage
ran again for the changed ``flow/eco.tcl`` (section 5); ``make tile-final``
then found every earlier stage up to date.

1 Changes
=========

* The trunk's delay buffers stand 2.5 um apart along their chain, towards
  the core's middle row (``TRUNK_DELAY_SPREAD_UM``). R16 stacked the middle
  region's seven delay buffers at its root, where the virus's worst VSS drop
  (2.065%, so-t5ir) sat.
* The tile's repair on the global routes is off (``tile_GRT_REPAIR = 0``).
  Its first try kept the reroute mode with a 20 ps hold margin and stopped in
  ``repair_design`` on the global routes' parasitics::

    [ERROR GRT-0183] Net u_out/net17232: heap underflow during 3D maze routing.

  ``u_out/net17232`` was not in the tree stage's database: the repair had
  just made it. Repair is left to the ECO on the extracted routes.
* The tile's ECO stage is on, timed on the SPEF of a separate extraction
  (``ECO_PARASITICS = child``, section 3).

2 Tree, global route, detailed route
====================================

The tree stage balanced the regions to 585.2 ps (south, 10 delay buffers),
586.0 ps (middle, 7) and 576.5 ps (north, 2) against a target of 572.5 ps;
with the spread, each added buffer also adds its wire, so the last one
overshoots by up to 13.5 ps (R16: 564.0 and 572.0 ps). The engine rows'
pins came to 357.1 ps (lower, 4 delay buffers) and 365.7 ps (upper, 1)
against 351.1 ps. The stage read -162.4 ps setup and -27.0 ps hold at SS
and -7.0 and -30.0 ps at FF on the placement estimate.

The global route took 20.5 minutes with no overflow (539,095 um) and read
-57.6 ps setup and -44.3 ps hold at SS, +113.4 and -41.8 ps at FF, with no
repair. The detailed route took 61.8 minutes: 9,364 violations after its
first pass and 66 after the bound of 11 iterations (R16: 212). Of the 66,
35 are shorts and 23 cut shorts; 61 lie at x 130 to 150 um, at the
engines' east edges against the edge-strip blockage, and 4 in the north
band (R16: 150 there).

3 ECO on the child extraction's SPEF
====================================

Extraction in the routing session drops the router's patches from the wires
that it reads, so a detailed route after it meets hundreds of thousands of
violations (R16). With ``ECO_PARASITICS = child`` a session of its own
extracts the routes and writes their SPEF; the routing session reads it,
checks that its slack equals the extraction session's, and never extracts
until the ECO's route is written.

Trial on R16's routed tile (outside the build folder, 4 threads):

* The slack read on the SPEF in the routing session equalled the extraction
  session's (-203.5 ps setup and -28.0 ps hold at SS, +29.6 and -20.1 ps at
  FF).
* ``repair_design`` and ``repair_timing -setup`` took setup to -126.7 ps on
  the SPEF (578 cells resized, 16 cloned, no buffer: ``RSZ-0075
  makeBufferedNet failed`` on every rebuffering try); the hold batch added
  294 buffers in two rounds.
* Legalization first left 73 overlaps: cells that the repair resized kept
  their place and were locked with their unchanged neighbours. ``eco.tcl``
  now locks only cells with the same place and master.
* The ECO's detailed route went from 6,432 violations after its first pass
  to 46 after 11 iterations (the routes it started from had 212). Extracted
  afterwards: hold +3.1 ps at SS, -0.2 ps at FF, but setup -765.1 ps: a
  ``BUFx2`` that ``repair_design`` had put on a 76.6 fF wire over an engine,
  and a clone on another. Nets made in the routing session have no
  parasitics until they are routed and extracted again, so the repair took
  them for free.

The tile's edits (``flow/eco_tile.tcl``) therefore make no net of their own
for setup: data-slew and setup repair by sizing only. A second trial of the
edits on R16's SPEF resized 16 clock buffers (loads over 62 ps at SS; the pin
that sign-off read at 72.0 ps at TT read 77.4 ps here), delayed 15 leaf nets'
early port registers, resized 166 and 142 slow data buffers and took setup
from -203.5 to -122.1 ps by sizing.

First ECO on R17's routes (flow of commit ``31513e3``): before, -124.3 ps
setup and -34.0 ps hold at SS, +86.3 and -22.2 ps at FF. The edits moved 16
strong clock drivers beside the strap pairs, resized 13 clock buffers and
152 and 128 data buffers, delayed 18 leaf nets' early port registers, and
took setup to -97.5 ps by sizing; the hold batch added 1,640 and 37
buffers. 3,199 nets were rerouted; the detailed route went from 10,134
violations to 1. Extracted afterwards: -867.7 ps setup and -71.1 ps hold at
SS, -608.4 and -93.2 ps at FF. The wire lengths of the two databases show
why: only 14 nets grew by more than 50 um, but six over-engine data nets of
167 to 180 um came back at 482 to 489 um, nearly all on M2 and M3
(``net12467`` from 170.3 to 482.9 um, 2.9 um of it on M2 and M3 before and
all of it after), and the middle region's root net, whose driver had been
moved beside a strap pair, grew from 171 to 522 um; the KV slice registers
under it then took their clock 220 ps late at FF. The ECO's incremental
global route runs without the stage's ``-resistance_aware``, which R11 had
needed to lift long nets off M2 and M3.

Second ECO (flow of commit ``22e503a``): no cell on a net spanning more
than 60 um is resized or moved, the strap moves and the data-slew resizing
are off.

Of the edits, only the port registers' section still acted: no clock buffer
over 62 ps at its loads lay on a short net (the worst short-net load slew
was 50.6 ps), and the 4,743 cells on long nets held the setup repair at
-124.3 ps. 13 buffers delayed the early port registers of 14 leaf nets; the
hold batch added 1,373 and 26 buffers (two endpoints capped by their setup
slack). 2,717 nets were rerouted. The detailed route stopped in its second
iteration (731 violations)::

  [ERROR DRT-1231] Pin u_kv/port_data\[501\]$_DFF_P_/D does not have access point

``flow/eco.tcl`` now keeps the router's output in a file (``tee``), and on
that stop destroys the wires of every net of the named pin's cell and routes
again, at most three times. Here it cleared five nets and routed again,
starting at 3,336 violations and ending at 654 after the bound of 11
iterations, most of them shorts and end-of-line rules among the hold buffers
in the north band (x 80 to 220 um, y 480 to 500 um) and in the middle channel
by the output intake (x 140 to 180 um, y 220 to 240 um). Extracted afterwards:
-124.4 ps setup and +14.0 ps hold at SS, +86.5 and +3.9 ps at FF. With 654
violations the result is not taken into the chain to GDS: ``tile_ECO`` is
off, and the layout signed off below is the route without the ECO.

4 Sign-off
==========

``so-t6`` (``signoff run signoff/dat_tile.toml -j 8 --record`` on the route
without the ECO, excerpt in ``so_t6_tile.txt``) ended ``SIGNOFF FAIL`` with
22 checks passing (so-t5: 21); failed: ir; open: routing, drc, lvs, slack,
clocks, electrical.

==========================  ==============================  ==============================
Item                        so-t5 (R16)                     so-t6 (R17)
==========================  ==============================  ==============================
Setup at SS                 -202.3 ps, 492 endpoints        -124.3 ps, 415 endpoints
Setup at TT                 -55.6 ps                        met
Hold SS / TT / FF           -28.0 / -21.1 / -20.1 ps        -34.0 / -25.1 / -22.8 ps
Output setup at SS          -4.0 ps                         -22.6 ps (engine 1's scan_out[3])
Port skew at SS             54.5 ps (49 registers over)     69.4 ps (153 over)
Clock slew at TT            72.0 ps on 27 pins              67.1 ps on 21 pins
Data slew over 320 ps, SS   28 pins                         117 pins (place9979/A 880 ps)
Router violations           212                             66
LVS shorts                  12                              2
DRC markers judged          15                              2 (M6.AUX.3 at engine 2's edge)
VSS drop                    2.065% (so-t5ir)                1.897%, at clk_region_middle
VDD drop                    1.352%                          1.352%
==========================  ==============================  ==============================

The drop check fails only on its pending row: VSS now reads 1.897% (13.28 mV)
against 2%, still at the middle region's root (146.2, 186.8) um, and
sign-off asks for the row to be removed, which this record's commit does.
The maps are ``dat_tile_ir_VDD_so_t6.png`` and ``dat_tile_ir_VSS_so_t6.png``.
Without repair on the global routes, hold and data slew are worse than
R16's, since nothing repaired them after the tree stage; the router's
violations fell to 66, of which 61 lie at x 130 to 150 um, the engines'
east edges and the channel beside them, against the edge-strip blockage
(V6 cut shorts and M6 shorts, among them nets of the trunk's south delay
chain, whose spread took it up the channel beside engine 2), and 4 in the
north band (R16: 150), whose hold buffers are gone.

Own checks on R17 (so-t6 and so-e5 parasitics where they read them): xprop
passes; the tile's scan shift passes; the clock tree fails at SS (registers
483.8 to 609.9 ps, skew 126.1 ps; engines within 8.8 ps) and passes at FF
(301.9 to 364.9 ps, skew 63.0 ps, engines within 18.5 ps); flat timing
fails (-181.65 ps setup and -28.17 ps hold at SS, -8.28 and -17.86 ps at FF,
shift hold -9.54 ps at FF); the power ratio is 1.170 at the engine and
1.194 at the tile (SLVT 3.66% of the tile's cells).

5 The engine's ECO stage again
==============================

``flow/eco.tcl`` changed, so the engine's ECO stage ran again (1,533.6 s).
Its database, final netlist, DEF, GDS, LEF, the three Liberty views and the
tree summary came out byte-identical to R16's (sha256 compared). The
DRT-1231 retry changed ``flow/eco.tcl`` again; the stage ran once more
(1,185.8 s) and its outputs again compared byte-identical. so-e5 stands for
the engine as the flow now builds it.

What was not checked
====================

The layout of R17d (the ECO's second run) was not signed off, since its
router left 654 violations; its slack figures are the flow's own extraction.
The engine's scan shift, xprop on the engine alone and the mutant proofs
were not run again: the engine and the RTL did not change. The tile's
pictures in the README are R11's and R16's placement, which R17 shares; no
picture of R17's routes was drawn.
