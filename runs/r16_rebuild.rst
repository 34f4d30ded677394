.. ===========================================================================
.. r16_rebuild.rst : both levels with the trunk, the engine's hold ECO
.. ===========================================================================

=========================================
R16 Engine hold ECO and the tile's trunk
=========================================

R16 builds both levels with the flow as landed after R15: the tile's own
clock trunk, the engines' edge strips blocked on M6 and V6, the split M9
straps and the V6 cut pitch of the grid. It adds the fixes below, found on
the way, and a hold ECO on the routed engine. Stages ran at 8 threads, the
tile's detailed route at 14. ``signoff run`` on the engine is ``so-e5`` and
on the tile ``so-t5``, both with ``--record``.

1 Changes
=========

* The rows under the tile's SRAMs and their halo are removed. pdngen draws
  the followpins along the rows, and rows kept under the landing and
  output-buffer SRAMs (blocked for placement only) gave R14's 1,592 M1 and
  M2 rail shapes across them and its 8 supply shorts. The grid stage now
  leaves no rail shape over an SRAM, and both nets connect (PSM-0040).
* With the V6 cut pitch, the grid's stacks have no M3 pad, so
  ``flow/pdn_edge.tcl`` found nothing to bridge at the engines' pin edges
  and stopped the tile's global route. It now bridges from the remaining
  M2-to-M3 via (104 bridges, 624 stack shapes removed).
* The tile's trunk balances the engines by their insertion on the engine's
  extracted wires (231.6 ps at SS), not on the placement estimate
  (248.3 ps).
* The tile's hold repair on the placement estimate ahead of its second
  route takes a 40 ps margin, since R15 lost 33 to 37 ps from the estimate
  to the routes.
* The engine gets a hold ECO on its routed database (section 2).

2 Engine
========

Wider hold margins in the engine's stages were tried first, each on the
routed R14 flow and each stopped:

==============================================  ==========================================
Trial                                           Outcome
==============================================  ==========================================
20 ps from the tree stage on                    11,838 hold buffers at the tree (5,278 at
                                                10 ps), first global route overflowing
14 ps, incremental repair on the global routes  2,555 endpoints, not finished in 12 minutes
14 ps on the placement estimate, route again    2,979 more buffers, 11% more wire after
                                                legalization, second route not finished
                                                after 18 minutes
==============================================  ==========================================

With R14's margins the engine came out as R14's: its global-route database
had the same content, so the route stage was not run again, and its final
stage read +11.9 ps setup at SS and +3.5 ps hold at FF, as before.

The last picoseconds are taken by an ECO on the routed database
(``flow/eco.tcl``, ``engine_ECO``). Its first trial inserted 61 hold
buffers, but the detailed route afterwards met 497,079 violations at 30% of
its first pass. The same route on the unchanged database, without the ECO's
extraction or edits, had none at 60%. Extraction drops the router's patches
from the wires that it reads, as the final stage's comment already says, so
every net it had read looked broken to the router. The ECO now picks its
hold buffers in a session of its own on the extracted wires
(``ECO_HOLD = separate``), lists their load pins, and inserts them in a
session that never extracts. Unchanged cells are locked while the new ones
are legalized.

========================================  ==============  ==============
Engine, flow's final stage                Before ECO      After ECO
========================================  ==============  ==============
setup WNS at SS                           +11.9 ps        +11.9 ps
hold WNS at SS / FF                       +9.4 / +3.5 ps  +18.7 / +8.1 ps
hold buffers added                        n/a             61 on 59 endpoints
router violations                         0               0 (5 passes)
ECO stage time                            n/a             24 minutes
========================================  ==============  ==============

The engine's timing views changed only in their last digits (for example
-42.95547 to -42.95548 ps) and in the area (14,400.554 to 14,405.021 um2);
the LEF and the insertion delay are unchanged. The tile of this record was
placed against the views before the ECO, so a rebuild from the committed
flow, whose stamps read the views' content, places the tile again.

3 Tile to route
===============

The trunk balanced the three bands and the engine rows as in R15:

=================================  ========================================
clock_balance (placement, SS)      Result
=================================  ========================================
target                             572.5 ps (upper engine row: pins at
                                   337.1 ps plus 231.6 ps insertion)
south band                         305.4 ps, 10 delay buffers, 564.0 ps
middle band                        392.1 ps, 7 delay buffers, 572.0 ps
north band                         523.1 ps, 2 delay buffers, 574.1 ps
lower engine row                   4 delay buffers, pins at 350.1 ps
=================================  ========================================

The upper engines set the latency. The engine's clock pin stands on its
north edge at x = 46.7 um, so the upper row's pins are reached over the
whole trunk (six stages to y = 408 um, 273 ps) and a further 97 um across
(64 ps), and every band of the tile is delayed to match them. A clock pin on
the engine's south edge, next to the trunk, would be reached some 170 um
lower and about 100 um nearer; this needs the engine rebuilt and is left
for the next pass.

=============================================  ===============  ===============
Tile, flow's figures                           R15 (trial)      R16
=============================================  ===============  ===============
tree stage: setup SS / hold SS / hold FF       -184.9 / -33.5   -180.9 / -25.6
                                               / -46.1 ps       / -44.1 ps
first route: setup SS, hold SS / FF            -58.1, -50.1     -53.2, -25.5
                                               / -42.5 ps       / -28.5 ps
hold buffers ahead of the second route         2,444            4,689 (cap)
second route: setup SS                         -40.4 ps         -27.5 ps
second route: hold SS / FF                     -22.1 / -27.0    -20.9 / -21.3
overflow                                       0                0
=============================================  ===============  ===============

The 40 ps margin stopped at the repair's buffer cap (RSZ-0060, 15% of the
instances) with FF hold at -11.0 ps on the estimate, and the second route
gained 6 ps at FF over R15.

4 Tile route
============

The detailed route, bounded at 11 iterations, ended in 56 minutes with 212
violations (R14: 26). They cluster in the north band:

==========================================  ===========
Router violations (8_route_drc.rpt)         Count
==========================================  ===========
x 60 to 120 um, y 480 to 500 um             150
at the engines' edge strips                 59
elsewhere                                   3
==========================================  ===========

The repair ahead of the second route put 7,941 hold buffers in the tile,
5,299 of them at y >= 460 um, beside the north-edge KV and query pins, where
the input ports' hold paths end. That band is where the router failed. The
25 V6 cut shorts are clock nets' vias at the V6 blockage of the engines'
strips. No supply short at an SRAM was reported.

5 Sign-off
==========

``so-e5`` ended ``SIGNOFF PASS`` with 27 checks (excerpt
``runs/so_e5_engine.txt``): setup +11.9 ps, hold +3.27 ps, IR 0.274%,
32.14 mW. A first attempt of it read every slack item passing and failed
only on the stale pending row of so-e4's hold miss; it was stopped, the row
was removed, and the run was repeated whole.

``so-t5`` ended ``SIGNOFF FAIL`` with 21 checks passing (excerpt
``runs/so_t5_tile.txt``, figures in ``runs/signoff.csv``):

====================================  ===================  ===================
Tile check (sign-off)                 so-t4 (R14)          so-t5 (R16)
====================================  ===================  ===================
setup WNS at SS                       -104.4 ps (242)      -202.3 ps (492)
setup WNS at TT                       pass                 -55.6 ps (2)
hold WNS at SS / TT / FF              -13.1 / -6.6 /       -28.0 / -21.1 /
                                      -11.4 ps             -20.1 ps
output setup at SS                    -27.3 ps             -4.0 ps
port skew at SS                       49.6 ps              54.5 ps
clock slew at TT                      120.6 ps (26 pins)   72.0 ps (27 pins)
data slews over 320 ps at SS          23                   28
LVS shorts                            2                    12
DRC (306 of 1,530 windows)            V6.S.1-2-3 42,579,   M4.S.2 10,
                                      M9.W.5 6             M6.AUX.3 2,
                                                           V4.S.1-2-3 3
routing check                         fail                 fail
static IR, worst rail                 1.300% (VSS)        2.065% (VSS), so-t5ir
levels                                fail                 pass (so-t5l)
====================================  ===================  ===================

The grid's two DRC rules are gone: the V6 cut pitch and the split M9
straps left no V6.S or M9.W marker. The remaining DRC markers lie at the
north-band router violations and at engine 2's edge. The worst setup path
at SS is the scan input ``scan_in[2]`` into engine 0, through a BUFx3 that
drives 61.8 fF with a 206 ps slew across the north band; the worst
functional path is ``u_bist.collar_select`` to KV slice 2 (-165.7 ps). Hold
misses at engine 1's output data into the output intake registers. so-t5's
drop check stopped with an error, since its feed points 6 um off each pad's
centre fell between the three M9 straps; ``flow/bumps.py`` now sets them on
the outer straps, and the check ran again alone (``so-t5ir``): VSS drops
2.065% (14.5 mV, limit 2%) at the trunk's middle-band root buffer in the
channel between the engine columns, and VDD 1.352% (maps in
``runs/dat_tile_ir_*_so_t5.png``). Both read worse than so-t4 (1.300% and
0.712%), whose feed points lay on one 16 um strap a pad; three 1.8 um
straps carry a third of that metal. The
``levels`` check of so-t5 read the engine's run before so-e5 had ended;
run alone afterwards (``so-t5l``) it passes.

6 Own checks
============

Run on R16's final netlists and so-t5's and so-e5's parasitics:

====================================  ==============================================
Check                                 Result
====================================  ==============================================
four-state run (xprop.py)             pass, 0 of 101 signals unknown
scan shift (scan_shift.py)            pass, engine 6 chains (8,072 flops), tile 28
                                      chains (36,755), longest 1,434
clock tree, engine (SS, FF)           pass: 246.8 to 299.9 ps, skew 53.1 ps;
                                      FF skew 41.0 ps
clock tree, tile, SS                  fail: 464.3 to 576.5 ps (skew 112.2 ps),
                                      engines 6.2 to 25.7 ps late
clock tree, tile, FF                  pass: 285.1 to 350.0 ps, skew 64.9 ps
flat timing, SS                       fail: setup -295.40 ps, hold +1.02 ps
flat timing, FF                       fail: setup -51.04 ps, hold -4.78 ps
power ratio (power_ratio.py)          fail: engine 1.170, tile's own cells 1.212
                                      (1.3 wanted); SLVT 0.24% and 3.41%
mutant proofs                         pass (two proofs, two twins failing)
====================================  ==============================================

The worst flat path is the same scan input into engine 0 as sign-off's, with
the engine's three ECO hold buffers on that scan input (148 ps) on top of
the tile's slow wire; the engine alone meets it. The flat hold at FF
improved from -53.92 ps (R14) to -4.78 ps with the trunk.

What was not checked
====================

The tile's hold ECO (``ECO_HOLD = separate``) was not run on the tile, so
its effect there is unknown. Whether the input ports' hold buffers in the
north band are needed at all, or come from the 40 ps margin on the
placement estimate, was not traced. The DRC deck ran on 306 of the 1,530
windows. The tile of this record was placed against the engine's views
before its ECO (which differ only in their last digits), so the flow's
stamps will rebuild the tile from its tree stage.

The CI rehearsal of ``.ci/run`` on a clean clone of commit ``3fce3df``
ended with exit 0 in 45 minutes. The tile configuration changed after it
(the IR feed points); ``signoff run signoff/dat_tile.toml --early`` on the
changed configuration passed its four checks (exit 0), and the whole CI was
not repeated on the final commit.
