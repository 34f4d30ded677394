.. ===========================================================================
.. r18_tile_bist_stage.rst : the tile rebuilt with the BIST command stages
.. ===========================================================================

===================================================
R18 Tile with BIST command stages, ECO in the chain
===================================================

R18 builds the tile again from synthesis, after the last RTL change that
so-t6's report called for, with the engine of R16 (so-e5) unchanged. Stages
ran at 8 threads, the detailed routes at 14.

1 Why: so-t6's setup misses
===========================

so-t6 (R17) missed setup by 124.3 ps at SS on 415 endpoints. A listing of
every endpoint under 0 ps on so-t6's parasitics (an OpenSTA session on
sign-off's database and SPEF, func mode, 417 endpoints with the two output
ports) grouped them by start:

==================================================================  =========
Start                                                               Endpoints
==================================================================  =========
``u_bist.collar_select`` (KV macros and slices, output buffer)      192
``u_bist.command_data`` (KV macros' write data)                     169
``u_bist.command_addr``, ``command_valid``, ``command_write``       6
``u_bist.datapath_release``                                         5
``scan_in`` ports (engines' scan inputs)                            14
other registers (query gate, engine ready, KV fill, norm)           29
engine 1's ``scan_out`` (output ports)                              2
==================================================================  =========

The BIST controller stands in the south of the tile; its collar select and
command reached the landing buffer in the north, across the upper engine, in
one cycle (-124.3 ps on ``slice_data[115]`` of KV slice 3: 0.73 ns from the
select's flop to the slice register through 13 buffers and gates), and its
command reached engine 1's ``mbist_valid`` 92.4 ps late.

2 Changes
=========

* RTL (commit ``e13ac5f``): a register stage, ``dat_tile_collar_stage``,
  stands beside each group of collars (the landing buffer, the output
  buffer, each engine) and takes the controller's whole command, so that the
  long wire ends on one register. Every command bit takes the same cycle.
  An engine's fail bits are still copied within the drain's 12 cycles
  (interface, section 6). The tile bench passed on the RTL before the build
  (``signoff run --only lock,design,bench``: 12 of 12 runs).
* SDC (commit ``a7ce8e8``): the scan inputs' setup is cut in func and bist,
  where ``scan_en`` is held at 0; hold stays timed. The scan shift run now
  proves that structure on the final netlists (every load of a scan input
  through repeaters is an SI pin or a scan output, every scan flop's SE comes
  from ``scan_en`` uninverted, every scan cell ignores SI with SE low). On
  R17's netlists it passed (28 SI pins); the fault case that takes a flop's D
  from ``scan_in[0]`` fails it (``make scan-shift-faults``: 4 of 4 caught).
* Flow: the ECO's incremental global route takes the stage's flags
  (``-resistance_aware -critical_nets_percentage 20``). The router parses
  its flags at every call, and R17's ECO ran both incremental calls without
  them. The tile's ECO is in the chain to GDS again.

3 Tried and left out
====================

* ``clock_tree_synthesis -balance_levels`` (tile tree stage on R17's
  placement, outside the build folder): the database came out the same size
  and the stage read the same slack (-162.4 ps setup, -27.0 ps hold at SS);
  the tree check on the placement estimate read the same registers (526.5 to
  634.4 ps at SS, skew 108.0 ps). The flag changes nothing with the trunk's
  ``-clk_nets`` list, and is not used.

4 Tree, global route, detailed route
====================================

Synthesis and placement ran again for the RTL change (placement 1,011 s,
utilization 70.9%). The first tree stage hung the landing buffer's clock
pins on leaves whose drivers stood 139.8 and 94.9 um away, since no leaf of
the north region lay near the macros' east edges in this placement: the
stage read 721.7 ps at landing buffer 0's clock pin with 319 ps of slew,
against about 570 ps at the registers, and -154.0 ps setup at SS from its
read data into KV slice 2 (``u_kv/gen_slice[2].slice_data[15]``). Its
global route was stopped. ``flow/clock_balance.tcl`` now gives an SRAM clock
pin more than 50 um from its leaf driver a BUFx12 of its own, beside the pin
and fed from the leaf driver's input net: landing buffer 0 then read
541.1 ps before the regions were balanced (628.9 ps on the leaf), landing
buffer 1 516.9 ps (574.4 ps), and the region balancing adds the north
region's two delay buffers to both.

The tree stage again (789.6 s): regions 585.4 ps (south, 10 delay buffers),
573.1 ps (middle, 7) and 566.5 ps (north, 2) against 568.8 ps; the engine
rows' pins 351.7 ps (lower, 4) and 361.9 ps (upper, 1) against 346.9 ps.
Setup repair inserted 212 buffers and resized 1,010 cells, and hold repair
stopped at its buffer cap after 4,088 hold buffers (RSZ-0060, as in R17).
The stage read -107.7 ps setup and -12.4 ps hold at SS, +31.1 and -24.4 ps
at FF (R17: -162.4, -27.0, -7.0, -30.0), in the flow's own mode, which times
the scan inputs at the core period; its worst endpoint was engine 1's
``scan_in[3]``.

The global route (635.4 s, no repair) had no overflow (724,316 um) and read
-17.3 ps setup and -36.3 ps hold at SS, +130.5 and -24.3 ps at FF (R17:
-57.6, -44.3, +113.4, -41.8); its worst setup path starts at the landing
buffer's command stage (``u_kv_collar_stage.command_data``) and the next at
the output path's registers. The detailed route (14 threads) ended with 55
violations after the bound of 11 iterations (R17: 66): at the engines' east
edges against the edge-strip blockage (x 130 to 140 um: M2 to M6 and V6)
and M3 supply shorts in the south band by the output path (y 0 to 40 um).

5 The ECO's route started again, trial on R17's routes
======================================================

The ECO with both changes of section 2 ran once on a copy of R17's routed
tile, outside the build folder, at 7 threads. It picked the same hold
buffers as R17's second ECO (1,373 and 26), and its first route stopped
again on ``u_kv/port_data[501]/D`` without an access point, in its second
iteration (614 violations after the first, R17: 731). The second session
read the database written ahead of the route, cleared the five nets of that
flop, and routed: 2,399 violations after its first iteration, 1 after the
bound of 11. Extracted afterwards: hold +9.1 ps at SS and +2.8 ps at FF,
setup -129.4 ps at SS (R17's BIST paths, which this trial's netlist still
has) and +86.6 ps at FF.

6 The tile's ECO on R18's routes
================================

The ECO stage (3,299.3 s) read -115.6 ps setup and -34.4 ps hold at SS,
+94.1 and -22.1 ps at FF on the extraction session's SPEF, in the flow's own
mode (the scan inputs timed at the core period), and the same in the routing
session. Its edits: no clock buffer resized (worst load slew 51.7 ps at SS on
the nets it may touch), the 976 port registers at 500.2 to 601.7 ps (mean
532.4 ps), 2 buffers ahead of the early port registers of 3 leaf nets (a
third leaf, 143.4 um long, left alone), setup by sizing to -92.3 ps with the
6,172 cells on long nets kept out, then 687 and 23 hold buffers. 1,928 nets
were rerouted. The first route stopped on
``u_out/gen_word[4].part_data[9]/SE`` without an access point; the second
session read the database written ahead of the route, cleared that flop's
five nets, and routed from 10,999 violations after its first iteration to 1
after the bound of 11. Extracted afterwards: -97.8 ps setup and +0.1 ps hold
at SS, +93.8 and -0.9 ps at FF.

7 Sign-off
==========

``so-t7`` (``signoff run signoff/dat_tile.toml -j 8 --record``, excerpt in
``so_t7_tile.txt``) ended ``SIGNOFF FAIL`` with 22 checks passing; failed:
crossings, drc, slack; open: routing, lvs, clocks, electrical.

==========================  ==============================  ==============================
Item                        so-t6 (R17)                     so-t7 (R18)
==========================  ==============================  ==============================
Setup at SS                 -124.3 ps, 415 endpoints        -97.8 ps, 40 endpoints
Setup at TT                 met                             met
Hold SS / TT / FF           -34.0 / -25.1 / -22.8 ps        met / met / -0.9 ps (1 endpoint)
Output setup at SS          -22.6 ps                        met
Port skew at SS / TT        69.4 ps (153 over) / met        69.3 ps (606 over) / 44.8 ps
Clock slew at TT            67.1 ps on 21 pins              83.1 ps on 13 pins
Data slew over 320 ps, SS   117 pins                        299 pins (u_kv/_3627_/B1 470 ps)
Router violations           66                              1 (M3 supply short)
Wires above M7              none                            14 nets on M8 (the ECO's route)
LVS shorts                  2                               1
DRC markers judged          2 (M6.AUX.3)                    0 on the 306 windows run
VSS / VDD drop              1.897% / 1.352%                 1.289% / 1.460%
Tile power at the virus     143.9 mW                        143.87 mW
==========================  ==============================  ==============================

* The setup misses left are tile control paths across the die:
  ``u_out/engine_out_ready[1]`` into engine 1's ``out_ready`` (-97.8 ps),
  and ``u_kv/engine_kv_valid[2]`` into the BIST controller's state through
  the landing buffer's empty flag (-50.5 ps); none starts at the BIST
  command registers.
* crossings failed on the scan inputs: with their setup cut in func and
  bist, the check takes them as asynchronous inputs into the engines' scan
  pins (24 crossings without an entry). ``signoff/dat_tile.toml`` now lists
  them as ``static`` in func and bist, with the reason that the scan shift
  run proves; ``so-t7c`` (``--only crossings`` on the same layout) passed,
  11 of 11 items.
* drc and slack failed only on stale pending rows besides the misses above
  (drc: no marker on the windows run; slack: output setup now met); the rows
  are removed with this record.
* routing: the 14 nets on M8 run along the engines' east edges at x 140.24
  um, where the edge strips block M6 and V6. The ECO's incremental global
  routes have M8 as the headroom layer above the top, and the ECO's detailed
  route was not bounded at the level's top layer, as the stage's own route
  is by its global routes. ``flow/eco.tcl`` now sets the level's layers
  ahead of its detailed route (section 8); R18's layout was made without
  that.
* The drop maps are ``dat_tile_ir_VDD_so_t7.png`` and
  ``dat_tile_ir_VSS_so_t7.png`` (``scripts/ir_map.py`` on so-t7's voltages).

Own checks on R18's netlists and so-t7's parasitics: the tile's scan shift
passes (28 chains, 36,833 flops, longest 1,460) and its scan-input proof
holds; xprop passes (0 of 101 control outputs unknown); the target checks
pass (17 items, channels 9.92 um; the signal layers' flow item is not yet
judged); the clock tree fails at SS (registers 462.8 to 612.6 ps, skew
149.8 ps) and passes at FF (289.5 to 361.9 ps, skew 72.4 ps), engines within
8.3 ps; flat timing fails (-220.41 ps setup at SS in func and bist, through
engine 1's pins; SS hold +15.72 ps; FF hold -13.52 ps in func and bist,
-4.96 ps in shift); the power ratio is 1.170 at the engine and 1.179 at the
tile (SLVT 0.24% and 5.16% of cells).

The engine's whole run ``so-e6`` (excerpt in ``so_e6_engine.txt``), with the
new tile RTL in its bench, ended ``SIGNOFF PASS`` with 27 checks; its ECO
stage ran again for the changed ``flow/eco.tcl`` and wrote byte-identical
outputs.

8 After so-t7
=============

``flow/eco.tcl`` sets the level's layers (``set_routing_layers`` to the top
layer, as ``flow/drt.tcl`` does) ahead of the ECO's detailed route. A first
try also passed ``-top_routing_layer`` to ``detailed_route``, which the
router refused (``[ERROR DRT-0510] -top_routing_layer is deprecated. Use
set_routing_layers command instead.``), in a trial on a copy of R18's
routes outside the build folder. The trial of the committed form was
started on the same copy and had not ended when this record was written, so
the bound is not yet seen to work. The build folder's tile ECO and
everything after it are from the flow of commit ``901f765``; ``make`` runs
the tile's ECO stage (and the engine's, whose outputs have stayed
byte-identical through every change of this script) again from the new
script.

What was not checked
====================

The tile's layout with the bounded ECO route was not signed off, and its
scan shift, xprop, flat timing and power ratio were not run. The engine's
scan shift and xprop on the engine alone were not run again: the engine
did not change. The mutant proofs were not run again; so-t7's mutants check
passed with the same named survivors (20, 21 and 99). The DRC deck ran on
306 of the die's 1,530 windows.
