.. ===========================================================================
.. r12_tile_third_pass.rst : the tile from global route on, after R11's causes
.. ===========================================================================

=========================================
R12 The tile's third pass from global route
=========================================

R12 starts from R11's clock-tree database (same synthesis, floorplan,
placement and tree) and changes what comes after it, each change for a
cause found on R11's routed layout. Stages ran at 8 threads, detailed
routing at 14.

1 Causes found on R11
=====================

Long nets on M2 and M3 (design review I-10)
   In R11's routed DEF, 1,034 nets carried more than 100 um on M2 to M4,
   the longest KV data and clock nets 160 um of M2 and 176 to 260 um of M3
   each, running round the engines in the channels, while M5 to M7 were
   3 to 6% used (global route report). One KV net (``net12276``) had
   500 ps of wire delay at SS, and the clock net to KV slice 1's clock gate
   570 ps. These are sign-off's -534.8 ps setup and -398.8 ps hold.

The final stage's extraction never reached the timer (I-11)
   ``extract_parasitics`` alone left all 26,160 drivers unannotated
   (``report_parasitic_annotation``), so the final report timed every net
   without its wire and read +72.6 ps. With the SPEF written and read back
   for each corner, the same stage on R11's routed database reads
   -534.8 ps setup and -398.8 ps hold at SS, as sign-off did.

Router violations at the engines' pin edges (I-12)
   All 93 of R11's violations were a signal against the 0.49 um M5 pad of a
   VSS rail's M2-to-M7 via stack, on the first rail outside an engine pin
   edge (0.09 to 0.18 um from the engine's M5 pins). Those 104 stacks are
   cut above M3 at global route and their M3 pads stretched 0.54 um to the
   same net's stack on the next rail (``flow/pdn_edge.tcl``).

The engine not drawn as in its library (LVS of R11)
   A sign-off part on R11 (lvs, gatesim, rtl, ir, electrical, levels,
   clocks, structure, equiv, crossings) failed LVS's ``gds/cells``: the
   tile's stream and the engine's GDS both hold a cell
   ``VIA_VIA45_1_2_58_58`` with other enclosures, and reading the engine
   into the tile's layout added its shapes to the tile's cell. The tile's
   via cells that a block's GDS also names are now renamed first; a fresh
   stream of the engine is identical to R10's GDS (KLayout LayoutDiff).

One clock buffer over the drop limit (IR of R11)
   The same part read a static drop of 2.79% on VDD and 3.38% on VSS
   (19.5 and 23.7 mV, limit 2%) at ``u_kv/wire12288``, a BUFx12f driving
   the long clock net above, 4 um from the nearest M7 strap pair in the
   channel between the upper engines. No other 10 um bin read over 8.7 mV.

Port registers' clock spread (clocks of R11)
   Port skew was 76.5 ps at SS (41.7 allowed), 196 of 976 port registers
   over, the early ones the output registers under ``u_out``, the late
   ones the query port registers behind two delay buffers ahead of their
   clock gate. The clock-pin slew at TT reached 138.6 ps (60 allowed) on
   the long clock nets.

Passing on R11 in that part: gate-level bench with BIST (16 items),
RTL match, levels, structure, equivalence and crossings.

2 Global route
==============

Trials on R11's tree, global route only, each at 4 threads (the stage's
own reading before any repair):

=========================================  ==========  ==========  ==========
Router flags                               Setup SS    Hold SS     Hold FF
=========================================  ==========  ==========  ==========
as R11                                     -544.4 ps   -510.8 ps   -556.9 ps
``-resistance_aware``                      -119.7 ps   -79.9 ps    -87.3 ps
and ``-critical_nets_percentage 20``       -119.5 ps   -80.6 ps    -88.2 ps
=========================================  ==========  ==========  ==========

The tile takes both flags. Since R11's incremental repair stopped with
GRT-0228, the stage repairs on the first routes, legalizes and routes every
net again (``GRT_REPAIR=reroute``). Setup repair on the global routes took
about 12 minutes. Hold repair there did not: each hold buffer made the
resizer rerun FastRoute on the dirty nets (backtrace through
``est::EstimateParasitics::updateParasitics``), and two attempts stayed on
the first of 1,060 endpoints for about 10 minutes each; the first stage run
of R12 was stopped for it. Hold is now repaired on the placement estimate.

===========================================  ==========  ==========  ==========
R12 global route stage                       Setup SS    Hold SS     Hold FF
===========================================  ==========  ==========  ==========
first route, before repair                   -117.7 ps   -78.7 ps    -86.0 ps
after setup repair (global routes)           -31.8 ps    -78.7 ps    -86.0 ps
after hold repair (placement estimate)       -201.3 ps   +11.0 ps    +10.0 ps
second route                                 -89.8 ps    -2.7 ps     -10.5 ps
===========================================  ==========  ==========  ==========

Hold repair added 4,003 buffers (35,162 instances before fill). The
placement estimate reads setup far worse than the routes do; on the second
routes the worst setup paths run from a KV landing-buffer SRAM to KV slice
2's registers (-89.8 ps) and from ``u_kv/phase`` into the SRAMs (-59 ps),
with nine slew violations, the worst 764 ps at ``wire11565/A``. The second
route runs without ``-verbose``, so its overflow is not in the log; the first
route's was zero. The stage was run from a copy of the script beside the
stopped attempt, at the same 8 threads, and its outputs were copied into the
build and its stamp re-marked; the committed ``flow/grt.tcl`` differs from
that copy in comments only.

3 Detailed route and final stage
================================

The first detailed route of R12 was bounded at 40 iterations, as R11's.
It fell from 11,611 violations after the first iteration to 141 after the
eleventh and 103 after the thirteenth, then took 4 to 8 minutes an
iteration with 27 left (three stray trial sessions of the ECO, one core
each, were found competing with it from its start and stopped). It was stopped, and the stage bounded at 11
iterations (``tile_ROUTE_END_ITER``); the second run repeated the first's
counts iteration for iteration (11,611, 2,739, 2,258, 732 ...) and ended
at 116 violations after 63 minutes at 14 threads:

=====================  ======  ======  ======  ======  ======  ======
Violations             M2      M3      V3      M4      V4      M6
=====================  ======  ======  ======  ======  ======  ======
short                  13      2       0       4       0       43
spacing, end-of-line   24      12      0       11      0       0
cut spacing            0       0       3       0       1       0
recheck                4       3       0       0       0       0
=====================  ======  ======  ======  ======  ======  ======

None is on M5 any more (R11: 93, all at the cut stacks). The 43 M6 shorts
lie at the east edges of the left engines (x 139.3 to 139.6 um), where
signal M6 in the channel reaches the engines' M6 supply pins and
obstruction; they are not fixed in this pass.

The routed tile has 503 mm of wire (M2 106, M3 127, M4 119, M5 39, M6 58,
M7 55 mm); 813 nets still run over 100 um on M2 to M4 (R11: 1,034). The
final stage, now timing the extracted wires, reads:

=========================  ==========  ==========  ==========  ===========
Stage (flow's view)        Setup SS    Hold SS     Hold FF     Violations
=========================  ==========  ==========  ==========  ===========
R11 routed (same stage)    -534.8 ps   -398.8 ps   -449.9 ps   93
R12 routed                 -131.0 ps   -17.9 ps    -15.8 ps    116
=========================  ==========  ==========  ==========  ===========

R12's worst setup paths run from ``u_bist.collar_select`` to KV slice 2's
registers (-131.0 ps), from ``u_kv/phase`` into a landing-buffer SRAM
(-78.4 ps) and from an engine's KV valid register to the BIST wait counter
(-75.6 ps). The layout judged by sign-off below is this routed database
without the ECO stage (``make tile-final tile_ECO=``), 179,356 instances
with fill.

4 Sign-off parts (so-t3)
========================

``signoff run signoff/dat_tile.toml --only parasitics,corners,slack,clocks,
electrical,routing,antenna,lvs,ir,levels,gatesim,rtl,sdc,constrained,
exceptions -j 6`` on R12 as routed (excerpt in
``runs/so_t3_r12_layout_part.txt``); DRC ran apart (``--only drc``).

==============================  =============================  ==========================
Item                            R11 (so-t2 parts)              R12 (so-t3 parts)
==============================  =============================  ==========================
setup, SS                       -534.8 ps, 537 endpoints       -131.05 ps, 129 endpoints
hold, SS / FF                   -398.8 ps / n/a                -17.2 ps / -16.7 ps
output setup, SS                -253.6 ps, 16 of 340           -29.0 ps, 7 of 340
output hold                     -2.7 ps at FF                  passes
port skew, SS / TT / FF         76.5 / 64.3 / 59.7 ps          46.4 ps / passes / passes
clock-pin slew, TT              138.6 ps, 48 pins              109.4 ps, 26 pins
data slew over 320 ps, SS       259 pins, up to 1.84 ns        19 pins, up to 553 ps
static IR, VDD / VSS            2.79% / 3.38%                  1.236% / 1.305%
LVS                             engine not drawn as in its     13 shorts (the router's)
                                library
gate-level bench, RTL match     pass                           pass
==============================  =============================  ==========================

Parasitics, corners, SDC, constrained and exceptions pass. The IR maps are
``runs/dat_tile_ir_VDD_so_t3.png`` and ``runs/dat_tile_ir_VSS_so_t3.png``
(full colour at 2%). The clock-tree check of the project on the same
parasitics fails at SS: the tile's flops arrive between 488.9 and
733.9 ps (245.0 ps of skew against 80), the engines' clock pins between
408.9 and 477.4 ps, 73.2 to 141.7 ps before the flops' mean (41.7 allowed),
and the landing-buffer SRAMs 104 to 108 ps after it (100 allowed). The
four-state run (0 of 101 control signals unknown) and the scan shift
through all 28 chains pass on R12's final netlist. Flat timing of the
assembled tile (R12's sign-off netlist and parasitics with the engine's of
so-e2) fails: -204.05 ps setup and -30.8 ps hold at SS, -25.7 ps setup and
-57.3 ps hold at FF in func and bist, hold -35.8 ps at FF in shift; the
worst setup paths run through the engines' pins (-122.3 to -204.1 ps at
SS), where the abstracted timing of sign-off reads -131.05 ps overall.

5 ECO stage
===========

The ECO stage (``flow/eco.tcl`` with ``flow/eco_tile.tcl`` and
``flow/hold_batch.tcl``) was tried on R11's routed database first: the
resizer's hold repair inside the incremental route made no progress
(FastRoute for every buffer), ``insert_buffer`` stopped with a segmentation
fault in ``odb::dbBlock::makeNewInstName``, and the buffers are now made in
OpenDB; the incremental global route then finished without GRT-0228. On
R12's routed database it read -131.0 ps setup and -17.9 ps hold at SS on
its extraction, moved 17 of 38 strong drivers of long clock nets beside the
strap pairs, found 971 port registers of ``core_clk`` between 535.6 and
604.0 ps (mean 574.2 ps; sign-off's 976 include ``u_out/u_scale/zero_2``,
which this search missed), took out no delay buffer, gave 24 leaf nets'
early port registers a BUFx4 each, repaired setup to -55.1 ps on its own
estimate (192 cells resized, 4 cloned), and added 301 hold buffers in two
rounds (253 and 7 endpoints under 10 ps). Its detailed route of 2,824
rerouted nets had not ended its first iteration when this record was
written, so none of it is judged.

What was not checked
====================

DRC of R12 was not judged: its run (``--only drc -j 4``) had written 57 of
306 windows after 35 minutes and was stopped ahead of this landing. No whole sign-off run of the
tile was made, so nothing is recorded in ``runs/signoff.csv`` for it. The second global route's overflow was not
reported. The 43 M6 shorts at the engines' east edges and the cluster of
violations near (111, 498) um were located but not fixed.
