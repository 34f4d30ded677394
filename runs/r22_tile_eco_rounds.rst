.. ===========================================================================
.. r22_tile_eco_rounds.rst : second and third ECO rounds on R21's routed tile
.. ===========================================================================

==============================================================================
R22 Tile: second and third ECO rounds, and a threshold-voltage step
==============================================================================

R22 starts from R21's routed tile after its first ECO round
(``8_eco.odb``; placement, tree, routes and the first ECO as R21 left them,
on so-e9t's engine) and adds ECO steps on the routed database, each a
scripted stage of its own with a database after it: a second round
(commit ``1e12dfb``), a third (commit ``c4d8c9b``) and a setup step by
threshold-voltage swaps (section 6). Stages ran at 8 threads, the detailed
routes at 14.

1 Why
=====

so-t10p on R21 read hold misses that the first ECO round's route had made
(-9.6 ps at SS, -8.9 ps at FF, against its 10 ps margin before the route),
one clock leaf at 79.0 ps at TT, 20 data pins over 320 ps at SS and 42
router violations at the engines' corner by the die's centre. All are
local, so they were repaired on the routed database instead of building the
tile again from its placement.

The clock leaf: ``clkbuf_leaf_23_u_kv/port_clk``, a BUFx8 at x 114.8 um,
drove 14 of ``u_kv``'s port registers at x 40 to 63 um and 10 at x 204 to
210 um (193.4 um of half-perimeter). A trial on R21's final database with
sign-off's TT parasitics read 79.0 ps with the BUFx8, 71.0 with a BUFx12,
66.8 with a BUFx16f and 65.1 with a BUFx24 on the same wires: no size
reaches 60 ps, so the leaf is split.

The data pins: the flow read slews over 1 ns at the engines' input pins of
the ``kv_scale`` nets (``net8382``), which sign-off does not list (the
engines' pins are timed through their views); sign-off's 20 pins are the
outputs and loads of standard cells. A first trial of the second round,
which counted the engines' pins and every clock load, resized 135 cells in
its third data-slew round alone and split the tile's region roots (FF
hold -11.2 to -30.1 ps before its hold batch, which then added 1,837
buffers); it was stopped, and the round reads
the pins that sign-off judges: data slew at standard-cell pins, clock slew
at registers' clock pins at TT. A second trial, a session that made the
round's edits on the same database without routing, counted clock gates'
pins too, and resized two region roots for
``u_kv/gen_slice[0].u_slice_gate`` (78.0 ps at TT in the flow, not listed
by sign-off), which took FF hold from -11.2 to -20.9 ps; clock gates were then left out.

2 Second round (``flow/eco2_tile.tcl``, R22a)
=============================================

Timed at SS, TT and FF on the extraction of R21's final routes (SS -29.8 /
-9.6 ps, TT +69.5 / -2.2, FF +115.7 / -11.2, setup / hold; the setup
figure is the scan inputs, which sign-off cuts in func and bist):

* clock: the ``u_kv`` port leaf split, ``eco2_clk_split_0`` taking the 10
  far loads at (207.2, 476.8) um;
* data slew over 300 ps at SS: 39 drivers sized up in four rounds (27, 4,
  4, 4), among them ``u_kv/port_data[121]`` and
  ``u_out/gen_intake[1].intake_data[35]`` (SDFHx1 to SDFHx2), and 2
  repeaters (BUFx4) on ``net7609`` and ``net8462``, still at 401.8 and
  334.1 ps at their largest useful drive;
* the 13 nets of R21's 42 router violations routed again;
* hold batched at 12 ps: 423 endpoints, 487 buffers; 984 nets rerouted.

The detailed route went from 1,447 violations to 38 in its 20 iterations;
the stage took 4,299 s. The flow read SS -32.4 / +19.8 ps, TT +71.0 /
+7.3, FF +117.1 / -3.3 after it, and its final stage FF hold -2.1 ps.

The hold lost at FF came from a resized register. ``u_kv/port_data[25]``
(from ``kv_data[25]``) read +15.0 ps at FF before the round's route and
-2.1 ps after it; the data arrival hardly moved (343.3 against 339.0 ps),
but its clock leaf's buffer ``clkbuf_leaf_12_u_kv/port_clk`` took 44.0 ps
in place of 35.1. That leaf had been routed again because
``u_kv/port_data[121]``, one of its loads, was resized: the ECO reroutes
every net of a resized cell, its clock net too.

so-t11 (the whole run on this layout, ``-j 8 --record``) was stopped after
21 checks, when the third round's final stage began to write the layout
that its DRC was about to read; it wrote no record. Its finished checks:
setup -1.4 ps at SS on one endpoint (``u_kv/engine_kv_valid[2]`` to
``u_regs.answer_data[4]``), hold -2.0 ps at FF on 4 endpoints
(``u_kv/port_data[227]`` to ``u_kv/port_data[416]``, scan input), clock
slew and data slew met, LVS one short (VDD, VSS, ``engine_out_data[12]``
and ``[15]``), the static drop met; DRC, levels and the remaining checks
were not run.

3 Third round (``flow/eco3_tile.tcl``, R22b)
============================================

The second round's edits on its routed database, with registers never
resized, hold batched at 10 ps. Nothing was over the clock or data slew
limits; the 7 nets of the second round's violations were routed again;
hold: 110 endpoints, 120 buffers; 237 nets rerouted. The detailed route
went from 578 violations to 28 in 20 iterations; the stage took 3,188 s.

=====================  ======================  ======================  ======================
Flow reading           R21 final               After second round      After third round
=====================  ======================  ======================  ======================
SS setup / hold (ps)   -29.8 / -9.6            -32.4 / +19.8           -33.9 / +20.6
TT setup / hold (ps)   +69.5 / -2.2            +71.0 / +7.3            +69.4 / +17.5
FF setup / hold (ps)   +115.7 / -11.2          +117.1 / -3.3           +115.5 / +6.7
Router violations      42                      38                      28
=====================  ======================  ======================  ======================

4 Sign-off of the third round (so-t12)
======================================

so-t12 (``signoff run signoff/dat_tile.toml -j 9 --record``, the whole
run; excerpt in ``so_t12_tile.txt``) ended ``SIGNOFF FAIL`` with 22 checks
passing, among them the function checks (design, bench 12 of 12, gate-level
bench with BIST 16 of 16, coverage, mutants, equivalence, RTL match,
crossings), the static drop (1.35% VDD, 9.45 mV; 1.38% VSS, 9.66 mV, against
2%; maps ``dat_tile_ir_*_so_t12.png``) and placement, power, grid and
macros.

==========================  ==============================  ==============================
Item                        so-t10p (R21)                   so-t12 (R22b)
==========================  ==============================  ==============================
Setup, SS                   +3.3 ps, met                    -6.3 ps on 1 endpoint
Hold                        -9.6 SS, -2.2 TT, -8.9 FF       met, +5.9 ps worst
Port skew                   met                             met
Clock slew, TT              79.0 ps on 24 pins              met
Data slew over 320 ps, SS   20 pins                         met
Routing check               42 router violations, 7 shorts  32 violations, 5 shorts
LVS                         not run                         2 shorts
DRC                         not run                         2 M6.AUX.3 markers
Levels                      not run                         pass (its pending row stale)
==========================  ==============================  ==============================

* Setup: ``u_kv/engine_kv_valid[2]`` to ``u_regs.answer_data[4]``, a
  register path from the middle band to the south band through four
  buffers of BUFx6f to BUFx12f and five L- and R-flavour gates, -6.3 ps in
  func and bist (so-t11 on the second round: -1.4 ps).
* The slack, clocks, electrical and levels checks failed on pending rows
  that no longer had a miss (hold, clock slew, data slew, levels); the rows
  were taken out.
* Routing, LVS and DRC: every marker is at the engines' corner (section 5)
  but one V6 cut short of ``net8401`` at (140.0, 330.0) um in the middle
  channel; the DRC deck ran on 306 of the die's 1,530 windows.

The own checks on R22b (so-t12's and so-e9t's parasitics, the final
netlists; ``scripts/``, run directly with the arguments of their make
targets, flat timing at one job of 4 threads):

* xprop: pass, 0 of 101 control signals unknown after reset.
* scan shift (tile): pass, 36,834 flops on 28 chains, longest 1,461.
* clock tree, tile: fails at SS (registers 448.5 to 563.3 ps, skew
  114.8 ps, against 500 and 80 ps; ``u_engine2``'s registers 45.4 ps from
  the tile's mean, against 41.7 ps); FF passes (282.6 to 349.0 ps, skew
  66.5 ps; read on R22c's database, whose clock nets are R22b's); the
  engine passes at both.
* flat timing: fails; SS setup -95.12 ps in func and bist (engine 0's last
  scan flop ``u_kv_banks/read_word[385]`` to ``scan_out[0]`` across the
  die, and three more engine scan flops to ``scan_out`` down to
  -15.03 ps), SS hold met (+16.62 ps), shift met at SS; FF hold -17.65 ps in
  every mode (TNS -917.88 ps in func) on paths from the tile's registers
  into the engines (``u_out/engine_out_ready[3]`` into
  ``u_engine3/u_finalize``, the collar stages into the engines' BIST
  registers, ``u_kv``'s slices into ``u_engine2``'s ``word_data``), which
  so-t12 reads through the engine's timing view as met.
* power ratio: fails, 1.170 in the engine and 1.183 in the tile's own
  cells, under 1.3; SLVT share 0.25% and 1.97%; macro power 10.00 and
  45.00 mW.


5 The routes at the engines' corner
===================================

Every router violation left after the three rounds lies where the
horizontal channel between the engine rows meets the middle channel, on
``engine_out_data[12]`` (engine 0's ``out_data[12]``, an M5 pin at its
south edge, x 68.0 um), ``net13062`` (between two hold buffers at
x 121.4 and 143.2 um in the channel) and a few nets beside them: the
routes climb to M7 over the engines and drop V6 vias and M6 wires inside
the engines' outlines (x 131 to 140 um, y 218 to 243 um), onto the
engines' M6 supply pins and obstructions. Read on R22b's final database,
the channel between x 115 and 150 um holds 1,279 cells, 933 of them fill,
tap and decap, 179 hold buffers and 71 registers (53 um2 of logic in
347 um2), and the tile's M7 straps at x 122.06, 132.86 and 143.66 um drop
M5 and M6 via pads onto every rail of the channel, every 0.54 um. The
channel's horizontal routes to the centre cross those columns of pads.
This was read, not yet acted on: the next change is to keep the strap
stacks out of the channel's rows near the junction, or the hold buffers of
the engines' outputs out of the junction, judged at global route.

6 Threshold-voltage step (``flow/vt_tile.tcl``, R22c)
=====================================================

On the third round's routed database, timed at SS, TT and FF from a SPEF
of its own extraction: 2 register paths under 10 ps (the one above at
-6.3 ps, and ``u_query.u_engine_gate.u_icg/ENA`` at +4.5 ps); 7 data cells
took their SL twins (``u_kv/_4738_``, ``u_kv/_4739_``, ``_3285_``,
``_3286_``, ``place9066``, ``place9065``, ``_2464_``); none left under
10 ps; hold unchanged (FF +6.7 ps in the flow). Nothing was routed again;
the stage took 307 s.

so-t13p (``--only
parasitics,corners,slack,clocks,electrical,lvs,levels,routing``, its own
``--out``; excerpt in ``so_t13p_tile.txt``) ended ``SIGNOFF PARTIAL``:
slack passes (setup +17.4 ps, hold +5.9 ps), clocks, electrical, corners,
parasitics and levels pass; routing and LVS are open as in so-t12.
so-t14p (``--only ir,power,placement,grid,macros``, its own ``--out``;
excerpt in ``so_t14p_tile.txt``) passes all five on R22c, the drop at
1.35% VDD and 1.38% VSS as in so-t12. DRC, the function checks and the own
checks were not run again on R22c; their figures are R22b's, whose layout
differs only in the 7 cells' flavour.

7 Decision and what is open
===========================

Repairing on the routed database closed hold, clock slew, data slew and
(with the swaps) setup in sign-off's reading, without touching the
placement. Two lessons are now in the flow: the ECO must read the pins that
sign-off judges (standard-cell pins for data slew, registers' clock pins at
TT for clock slew), and it must not resize a register, since every net of a
resized cell is routed again, its clock leaf too. Open: the routes at the
engines' corner (routing, LVS, DRC), flat timing (engine scan flops to
``scan_out`` at SS, boundary hold at FF), the tile's clock tree at SS, and
the power ratio.
