.. ===========================================================================
.. r14_tile_fourth_pass.rst : the tile routed with its engine edges blocked
.. ===========================================================================

=========================================
R14 The tile's fourth pass
=========================================

The build folder was lost with the machine again, so R14 rebuilds both
levels from the committed files at 8 threads (detailed routing at 14): the
engine to GDS and its views, then the tile to GDS. The tile's only change
against R12 and R13 is in its floorplan (commit ``18d67cc``), and the ECO
stage was not used. ``signoff run signoff/dat_tile.toml -j 12 --record`` on
the result is run ``so-t4``, the tile's first whole sign-off run.

1 Cause: the engines' uncovered edges
=====================================

The engine's abstract (``write_abstract_lef -bloat_occupied_layers``)
covers its core, x 0.54 to 138.996 um of its 139.536 um width, on M1 to M6,
and its M6 supply pins end at the same x. The tile's router was free to use
the 0.54 um strips at each engine's east and west edges, and R12's 43 M6
shorts lay there, at the left engines' east edges (x 139.3 to 139.6 um in
the tile). The floorplan now puts an M6 obstruction over each strip, found
from each engine's M6 obstruction by query.

2 Rebuild and route
===================

The engine did not come out as in R13, although its flow and thread count
are the same: its final stage reads +11.9 ps setup and +9.4 ps hold at SS
and +3.5 ps hold at FF (R13: +19.2, +10.6 and +2.1), and its router ended
with no violation. Its whole sign-off run on this build (``so-e4``) misses
hold at FF by 0.36 ps on one endpoint (a PV lane's result register to an
accumulator file's write data), so this engine is not signed off; so-e2
and so-e3 passed on R10's and R13's layouts. so-e4's other 27 checks pass,
its ``record`` check among them (its figures within the bounds of so-e2's
row: +11.9 ps setup, 32.131 mW, 7,974.7 um2 of cells); excerpt in
``runs/so_e4_engine.txt``. Up to the
tree, the tile read as R13 did, to the tenth of a picosecond (-203.1 ps
setup and -121.3 ps hold at SS, 31,117 instances): the obstructions did not
move the placement. Global routing read slightly worse (-100.4 ps setup and
-2.6 ps hold at SS after the second route, R13 -89.8 and -10.5 at FF), with
no overflow.

The detailed route, bounded at 11 iterations as in R12, ended in 52 minutes
with 26 violations (R12: 116):

=================================  ======  ======  ======
Violations (router's report)       M2      M3      M6
=================================  ======  ======  ======
short                              1       1       21
spacing                            0       1       2
=================================  ======  ======  ======

None is against an engine's supply pin any more. The 23 on M6 lie at the
new obstructions (x 139.70 to 140.15 um, one at 150.13 um): each is the M6
pad of an M4-to-M7 via stack that the router set on an M7 track over a
strip, read from the routed wires (``net9958`` at (139.8, 134.4) um:
VIA45, VIA56 and VIA67 stacked at x 139.77 um). The flow of this record's
landing blocks V6 in the strips as well; that is not yet routed. The
cluster near (111, 498) um at the north edge is down from 73 to 3.

3 The ECO stage
===============

The ECO stage ran its repairs on the routed database (setup, three rounds of
hold buffers, 17 clock drivers moved beside the straps, 976 port registers
with 8 delay buffers for early ones) and destroyed the wires of the 1,956
nets it touched. Its detailed route then assigned tracks to 137,842
vertical and 105,828 horizontal wires, the whole tile, and stood at
483,158 violations at 40% of its first iteration after 5 minutes. It was
stopped, and the final stage was run on the routed database without the
ECO (``make tile-final tile_ECO=``), as for R12. Why the router takes the
ECO for a full route is not found yet.

4 Sign-off (so-t4)
==================

The whole run ended ``SIGNOFF FAIL`` with 22 checks passed, ``levels``
and ``record`` failed and six open; its excerpt is
``runs/so_t4_tile.txt`` and its 19 figures are the tile's first rows in
``runs/signoff.csv``. Against R12's parts (so-t3):

=============================  ==========================  ==========================
Item                           R12 (so-t3)                 R14 (so-t4)
=============================  ==========================  ==========================
setup at SS                    -131.05 ps, 129 endpoints   -104.4 ps, 242 endpoints
setup at TT                    -8.8 ps                     passes
hold at SS / TT / FF           -17.2 / -13.0 / -16.7 ps    -13.1 / -6.6 / -11.4 ps
output setup at SS             -29.0 ps on 7               -27.3 ps on 4
port skew at SS                46.4 ps, 2 over             49.6 ps, 25 over
clock slew at TT               109.4 ps on 26 pins         120.6 ps on 26 pins
data slew over 320 ps at SS    19 pins                     23 pins
router violations              116                         26
LVS shorts                     13                          2
supply shorts (routing)        not reported                8
DRC                            not judged                  2 rules fail
static IR, worse rail          1.305% (VSS)                1.300% (VSS), VDD 0.712%
=============================  ==========================  ==========================

The worst setup path is still ``u_bist.collar_select`` to KV slice 2
(``slice_data[49]``), and the worst hold path ``q_data[117]`` to
``u_query.port_data[117]`` at FF. The IR maps are
``runs/dat_tile_ir_*_so_t4.png``.

The DRC deck ran on 306 of the die's 1,530 windows (the run's draw) and
failed two rules that stock blocks do not break:

* V6.S.1-2-3 (V6 spacing 45 nm), 42,579 markers, first at
  (121.5, 495.2) um, where a row's M2 rail meets an M7 strap pair: the
  top grid's M2-to-M7 connection was drawn with pdngen's default arrays,
  which set V6 cuts 34 nm apart. The flow of this record's landing gives
  that connection ``-cut_pitch {0.34 0.08}``, as the engines' and SRAMs'
  M6-to-M7 connections have.
* M9.W.5 (M9 at most 2 um wide), 6 markers, on the bump straps, which are
  as wide as the 16 um bump pads. The flow of this record's landing draws
  each as seven 1.8 um straps over the pad's width, the middle one under
  the pad's centre.

The 8 supply shorts are the M1 and M2 rails of the two lowest rows under
each SRAM (the landing buffers at y 416.07 and 416.34 um, the output buffer
at 0.81 um). In the grid stage's database every M1 and M2 rail that meets
an SRAM runs across it (1,592 rail shapes, read by a script over the
supply wires), while the rails stop at the engines; sign-off reports only
the two rows at each SRAM's lower edge. Why pdngen cuts the rails at the
engines and not at the SRAMs is not found yet, and it is not fixed.

``levels`` failed because the engine's own sign-off run on this machine's
build (so-e4) had not run yet; ``record`` failed on the stale pending row
``dat_tile:record``, which is removed with this landing.

Own checks on R14, with so-t4's parasitics and the engine's parasitics part
run on this machine (so-e4p):

=============================  =============================================
Check                          R14
=============================  =============================================
four-state, control outputs    0 of 101 unknown: pass
scan shift                     28 chains, 36,755 flops, longest 1,434: pass
flat timing, func at SS        -172.36 ps setup, -24.16 ps hold (R12: -204.05, -30.8)
flat timing, func at FF        +2.23 ps setup, -53.92 ps hold (R12: -25.7, -57.3)
flat timing, shift at FF       -15.53 ps hold
clock tree at SS               registers 498.8 to 754.3 ps, skew 255.5 ps,
                               engines 67.3 to 129.0 ps late: fail
clock tree at FF               latest 509.4 ps, skew 193.2 ps, engines
                               39.7 to 106.9 ps: fail
=============================  =============================================

The paths through engine 0's pins are the worst in flat timing (-172.36 ps
at SS), and the engines' registers stand 67 to 129 ps after the tile's on
the extracted wires, so the tile's tree (design review I-4) remains the
main cause of the tile's timing misses. R15 (``r15_tile_clock_trunk.rst``)
is the next step.

What was not checked
====================

The ECO stage was stopped in its detailed route, so its repairs are not
judged. The deck's other 1,224 windows were not run. The V6 and M9
fixes of this landing and the V6 blockage of the engines' strips were not
routed or judged by the deck. The power ratio was not measured again, and
R14's figures for it are R10's and R11's. The engine was not signed off as a
whole on this machine before so-t4 ran.
