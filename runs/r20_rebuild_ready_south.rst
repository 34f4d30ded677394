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
buffers in a session of its own and had no slew section. A sizing pick in
that session (branch ``eco-slew``, ``ECO_DATA_SLEW_PS`` = 300) sized the
one driver over 300 ps in the flow's reading (321.6 ps) to AND2x4; the
ECO then read +16.0 ps setup at SS and +7.5 ps hold at FF. Its SS timing
view differed from this build's only in the area line (14,390.686 against
14,390.627 um2), but the tile's stages take the views' content as input,
so taking it in would have restarted the tile from its floorplan; it is
left for the next tile build and not judged by sign-off.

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
