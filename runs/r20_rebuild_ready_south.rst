.. ===========================================================================
.. r20_rebuild_ready_south.rst : both levels rebuilt, out_ready south
.. ===========================================================================

=====================================================================
R20 Both levels rebuilt: out_ready south, accumulator straps, BIST flag
=====================================================================

R20 builds both levels from synthesis on a new machine, whose build folder
started empty, with three changes over R18: the engine's ``out_ready`` on
its south edge (trial R19t taken in), extra M6 straps over the engine's
accumulator row, and a register on the top's empty flag in the BIST
controller. Stages ran at 8 threads, the tile's detailed routes at 14.

1 Why
=====

* so-t7 (R18) missed setup at SS by 97.8 ps on 40 endpoints. The worst
  ended on ``u_engine1/out_ready``, which the engine's floorplan put on its
  north edge (every input went north), 400 um from the output path for the
  upper engines, while the specification places the output port on the
  engine's south edge; flat timing's worst (-220.41 ps) ran the same way.
  The next group (-50.5 ps) ran from ``u_kv/engine_kv_valid[2]`` through the
  landing buffer's empty flag into the BIST controller's state, across the
  tile.
* Trial R19t moved ``out_ready`` south. Its engine run so-e7t missed only
  the drop limit, 0.405% against 0.4%, at ``clkbuf_leaf_603_clk_regs``
  (78.6, 38.1) um, a leaf clock buffer between two accumulators.

2 Changes
=========

* Commit ``0eafa10``: ``flow/floorplan_engine.py`` puts the inputs named
  ``out_*`` on the south edge with the outputs; ``scripts/check_targets.py``
  wants them there, and the fault case ``ready_on_north`` must fail it (it
  did: ``pin_sides`` 0/382 to 1/382). ``flow/pdn_engine.tcl`` runs the
  extra M6 pairs from the core's bottom, over the accumulator row, not only
  over the PV lanes (38 pairs, 1,748 vias to M5, a via only where an M5
  strap runs under the pair).
* Commit ``321bb2a`` (RTL, with its reason from so-t7): the BIST controller
  registers the top's empty flag, as it already registered the engines'
  idle flags; CHECK reads both from the last cycle of HOLD, with the ports
  held since HOLD's first cycle. The tile's design, bench (12 of 12),
  coverage and mutants (2 of 2, survivors 20, 21 and 99 as before) passed
  on it (``signoff run signoff/dat_tile.toml --only
  design,bench,coverage,mutants``).

3 Engine
========

=====================  ==========================  ==========================
Stage                  R19t                        R20
=====================  ==========================  ==========================
Placement, SS          n/a                         +6.7 ps, 59.9% of the core
Global route, SS       -1.6 ps setup, +20.1 hold   -19.8 ps setup, +19.6 hold
Global route, FF       +219.2 setup, +3.2 hold     +226.7 setup, +6.4 hold
Detailed route         0 violations                0 violations
After the ECO          +13.2 SS, +6.7 FF (flow)    +10.7 SS, +7.5 FF (flow), 55 hold buffers
=====================  ==========================  ==========================

so-e8 (``signoff run signoff/dat_engine.toml -j 6 --record``, excerpt in
``so_e8_engine.txt``) ended ``SIGNOFF FAIL`` with 26 checks passing:
setup +15.7 ps at SS, hold +2.5 ps at FF, DRC and LVS clean, no router
violation, and the drop passes: 2.79 mV on VDD, 0.399% against 0.4%, still
at ``clkbuf_leaf_603_clk_regs`` (so-e7t: 2.83 mV), 1.62 mV (0.23%) on VSS.
The straps gained 0.04 mV there; the buffer stands in the 4.3 um gap
between accumulators 0 and 1, whose rows the straps do not reach, so the
margin is thin.

Its one miss is data slew: two loads of ``_1890_`` (AND2x2 at (71.4,
121.2) um), a net of about 140 um down to four buffers in the south, read
321.7 and 321.5 ps at SS against 320 ps. The engine's ECO picks hold
buffers in a session of its own and had no slew
section. Commit ``f8fedbd`` adds one to that session (``ECO_DATA_SLEW_PS``,
300 ps for the engine): it sized the one driver over 300 ps in the flow's
reading (321.6 ps) to AND2x4, and the ECO then read +16.0 ps setup at SS
and +7.5 ps hold at FF. so-e9t, the whole run on that engine in a separate
work tree (R20's engine copied up to its detailed route, the change applied
there before the commit, its ECO, final stage and views run again at 8
threads; ``-j 2``, excerpt in ``so_e9t_engine.txt``), ended ``SIGNOFF
PASS`` with 27 checks: setup +16.0 ps, hold +2.48 ps, drop 0.399%, data
slew within its limit. Its timing views differed from this build's only in
the area line (14,390.686 against 14,390.627 um2), but the tile's stages
take the views' content as input, so taking it in would have restarted the
tile from its floorplan. R20's tile was built and judged on so-e8's engine;
the next build takes the sized one.

4 Tile
======

The tile ran from synthesis on the engine of section 3.

=====================  ==============================  ==============================
Stage                  R18                             R20
=====================  ==============================  ==============================
Placement, SS          -109.5 ps                       -7.7 ps, 70.9%
Tree stage, SS         -107.7 setup, -12.4 hold        -122.8 setup, -7.0 hold
Tree stage, FF         +31.1 setup, -24.4 hold         +28.2 setup, -9.4 hold
Global route           0 overflow, -17.3 ps SS         0 overflow, -27.5 ps SS, -23.0 hold SS, -17.4 hold FF
=====================  ==============================  ==============================

The tree stage's worst paths are the scan inputs into the engines (-65 to
-123 ps), which the flow's own mode times at the core period and sign-off
cuts in func and bist. At global route (M2 25.4% used, M7 4.9%, no
overflowing edge) the worst paths ran into the output buffer's macro
``u_out/u_buffer.u_macro`` from ``u_out/queue_read[1]`` (-27.5 ps) and from
``u_out_collar_stage.collar_select`` (-18.6 to -22.1 ps); none ended on an
engine's ``out_ready``. R19t's overflow did not come back, and no
``kv_scale`` pin is among the stage's slew misses. The stage leaves data
slew unrepaired (repair on the global routes is off at the tile): 128 load
pins read over 320 ps at SS, worst the BIST command address into the
collar stages (``command_addr[6]``, 610.9 ps) and 25 loads of one output
path net at about 400 to 420 ps. The detailed route was started.

The detailed route (4,848 s at 14 threads, bounded at 11 iterations) went
from 18,053 violations after its first pass to 293 after the eleventh, with
nothing on M8 or M9. The ECO's route starts from those.

The ECO (``flow/eco_tile.tcl`` and the hold batch, 4,657 s) read the
extracted routes at -137.5 ps setup and -24.3 ps hold at SS, +75.1 and
-24.3 ps at FF. Its port section read the 976 port registers at 513.1 to
632.2 ps against a mean of 576.5 ps over 4,398 registers and put two BUFx4
ahead of each of the landing buffer's and the query's port clock gates
(then 530.5 to 632.2 ps about 583.7 ps); no clock buffer was resized (worst
load slew 56.7 ps). Setup repair by sizing, with 6,299 cells on long nets
kept out, reached -98.0 ps; the hold batch put in 2,015 buffers in two
rounds. 4,092 nets were rerouted, and the route, bounded at 11 iterations
and not stopped by DRT-1231 this time, ended with 253 violations (15,184
after its first pass). The final stage then read -135.4 ps setup and
+0.4 ps hold at SS, +65.8 and +3.3 ps at FF.

The worst setup path before the ECO, from ``u_out/add_eps`` to
``u_out/sum[16]`` (-137.5 ps), is the output path's sum of squares: the
select drives 73 loads through one BUFx10 (94.9 fF), then eight logic
levels with x1 cells, 892 ps of data against the 833 ps period, and a
launch clock 26 ps later than the capture clock after pessimism removal
(branches ``clkbuf_2_3__f`` and ``clkbuf_2_0__f`` of the south region).
Of the 400 worst endpoints before the ECO, 86 are in ``u_out/u_norm``, 70
are the output buffer's write data, 59 in ``u_out/u_square`` and 69 in
``u_out/sum`` and ``sum_carry``; the engines' ``out_ready`` has one
endpoint at -5.3 ps, and the scan inputs (cut by sign-off in func and
bist) nine.

5 Sign-off of the tile
======================

so-t9 (``signoff run signoff/dat_tile.toml -j 14 --record``, excerpt in
``so_t9_tile.txt``) ended ``SIGNOFF FAIL`` with 22 checks passing; failed
drc, slack and levels, open routing, lvs, clocks and electrical.

==========================  ==============================  ==============================
Item                        so-t7 (R18)                     so-t9 (R20)
==========================  ==============================  ==============================
Setup, SS                   -97.8 ps on 40 endpoints        -135.4 ps on 154 (worst in u_norm)
Hold                        -0.9 ps at FF on 1              met at SS, TT and FF
Port skew, SS               69.3 ps, 606 of 973 over        52.2 ps, 8 over
Clock slew, TT              83.1 ps on 13 pins              60.8 ps on 9 pins
Data slew over 320 ps, SS   299 pins                        355 pins (command_addr[6], 545 ps)
Router violations           1                               253
LVS shorts                  1                               7 (one joins VDD and VSS)
DRC markers                 0 on the windows run            2 M5.S.1, 4 M6.AUX.3
VDD / VSS drop              1.460% / 1.289%                 1.35% / 1.32%
==========================  ==============================  ==============================

* The worst setup endpoint is ``u_out/u_norm/rest[20]`` from
  ``u_out/u_norm/minuend_kept[20]``; so-t7's two groups (the engines'
  ``out_ready``, the BIST controller's empty flag) no longer lead; the whole
  list of 154 endpoints was not read.
* levels fails because the engine run in the build folder is so-e8, which
  failed on data slew; the sized engine (so-e9t) passes, and the tile is not
  yet built on it.
* The router's violations and the LVS shorts lie in the south band by the
  middle channel (x 140 to 144 um, y 7 to 30 um), among the output path's
  cells that the ECO sized and buffered, and on the engines' east edges.
* The drop maps are ``dat_tile_ir_VDD_so_t9.png`` and
  ``dat_tile_ir_VSS_so_t9.png`` (``scripts/ir_map.py`` on so-t9's voltages).

Own checks on R20's netlists (tile) and so-t9's and so-e8's parasitics:
the target checks pass at both levels (the fault case ``ready_on_north`` is
caught); xprop passes (0 of 101 control outputs unknown); the scan shift
passes at the engine (6 chains, 8,072 flops, longest 1,346) and the tile
(28 chains, 36,834 flops, longest 1,461); the engine's clock tree passes
(SS 246.1 to 298.1 ps, skew 52.0 ps; FF skew 40.6 ps); the tile's fails at
SS (registers 523.3 to 639.9 ps, skew 116.7 ps, engines within 13.3 ps) and
passes at FF (308.6 to 382.7 ps, skew 74.1 ps); flat timing fails
(-145.22 ps setup at SS in func and bist, from engine 1's last scan flop to
``scan_out[6]``, then the output path at -135.37 ps; FF hold -7.81 ps in
func, bist and shift); the power ratio fails (1.170 engine, 1.180 tile,
under 1.3); SLVT 0.25% and 4.02% of cells; macro power 10.00 and
45.00 mW.

6 Decision and what is open
===========================

The pin move and the BIST flag register did what they were for: the two
path groups of so-t7 no longer lead (in the flow's reading before the ECO,
one ``out_ready`` endpoint at -5.3 ps was left), the global route has no
overflow, hold is met and port skew nearly so. The tile still misses, now in the output path's
arithmetic, which the ECO's reroute of 4,092 nets took from -98.0 to
-135.4 ps and where it left its router violations and shorts. Next: the
output path's sum of squares and norm (its 73-load select and x1 cells
ahead of the route, or a stage in the RTL with a report as its reason), a
data slew repair of the BIST command address that keeps long nets' routes,
and an ECO that reroutes fewer nets; the tile is built again on the sized
engine.
