.. ===========================================================================
.. r26_engine_pin_repeaters.rst : repeaters into the engines, flat-timing step
.. ===========================================================================

==================================================================
R26 Repeaters into the lower engines and a step on flat timing
==================================================================

R26 is R25e's routed database (``8_vt2.odb``) after two more ECO rounds and
a threshold-voltage step on flat timing, then the final stage: the tile
that ``make tile-final FLOW_THREADS=8`` builds at commit ``f588330``. R26b
is the same with two clock buffers at SL in that last step, the tile that
``make tile-final FLOW_THREADS=8`` builds at commit ``b2c4546`` and later.
Both ran in the default build folder, whose engine, engine views, tile
synthesis and tile stages up to ``tile-vt2`` were those of R25e and were
not run again. The engine is R23's, as for R25e.

1 Why
=====

R25e passed the sign-off command (so-t22) but two of the project's own
checks failed on it (record R25, Section 8):

* slew at the engines' input pins: ``u_engine2/kv_scale[3]`` at 366.0 ps at
  SS (320 allowed), behind ``place8317``, a BUFx6f whose net runs from the
  middle channel's top down to the gap between the engine rows;
* flat timing at SS: -6.83 ps on four query bits into engine 3, where the
  tile's timing through the engine's view read +24.86 ps, since the view
  takes each input check at a small input slew.

On R25e's wires, ``place8317`` as a BUFx6f SL reads 357.1 ps at the pin, a
BUFx10 SL 338.9 ps and a BUFx12f SL 334.6 ps (47.4 fF of wire): a larger
driver does not mend the pin, a repeater must. The third ECO round read
304.3 ps there and sized the driver up to the BUFx6f on its old wires, and
its route then laid the net longer. 44 engine pins read over 280 ps at SS on R25e's final
extraction, 8 over 300 ps.

2 Changes
=========

* ``flow/eco6_tile.tcl`` (stages ``tile-eco6`` and ``tile-eco7``): every
  net whose engine input pins see over ``tile_ECO6_PIN_SLEW`` (280 ps, any
  loaded corner, on the round's own extraction) gets a BUFx6f SL repeater
  that takes its far loads. Where those loads are one engine's pins in the
  other row and an engine of the driver's row spans their centre's x, with
  the driver in that engine's far half, the repeater stands at that x just
  outside the engine's far edge, so that its net crosses the engine on M7;
  any other net gets the second round's repeater at the middle. Guards of
  0.3 um stand beside the engines' edge strips on M6 and V6 while the round
  routes and are removed after it (``flow/eco4_unguard.tcl``), as in the
  fourth round. The seventh round runs the same script on the sixth's
  database.
* ``flow/vt_flat_tile.tcl`` with ``flow/vt_flat_hook.tcl`` (stage
  ``tile-vt3``, now ``tile_ECO_LAST``): the round's database is extracted
  and assembled with the engine's netlist and parasitics in OpenSTA through
  ``scripts/flat_timing.tcl``, which sources the hook at its end where
  ``FLAT_HOOK`` is set (the check itself never sets it). Setup paths under
  8 ps at SS in func mode take SL twins of the tile's cells on them, the
  slowest stage first; sessions at FF in func, bist and shift and at SS in
  shift, bist and func undo any swap through whose cell a hold path holds
  under 10 ps; the swaps left are made on the database, each again undone
  where the tile's own timing through the engine's views (SS, TT and FF
  loaded) reads hold through it under 10 ps.

3 Tile stages
=============

=================  =======  ===================================================
Stage              Time     Result
=================  =======  ===================================================
ECO round 6,       1,673 s  31 repeaters, each at the Manhattan middle; 11
first run                   M6 and V6 violations against the engines' edge
                            strips (4 shorts, 4 cut shorts, 3 spacings)
                            (``net7955``, ``net7961``,
                            ``net_eco2_repeater_84``, ``net_eco2_repeater_111``);
                            on its extraction the three nets into engine 2's
                            ``kv_scale[3]``, ``[11]`` and ``[15]`` read 369.5,
                            562.6 and 350.8 ps at SS; its log and database
                            kept outside the repository
ECO round 6        979 s    31 repeaters, three of them beside engine 0's
                            north edge (``kv_scale[3]``, ``[11]``, ``[15]``),
                            0 hold buffers, 62 nets routed: 1 violation (an
                            M6 spacing of ``net7620`` to a guard); 3 pins over
                            280 ps (``u_engine2/kv_scale[13]`` 390.7 ps,
                            ``q_data[22]`` into engines 2 and 3 352.3 and
                            348.6 ps)
ECO round 7        739 s    2 repeaters (``kv_scale[13]`` beside engine 0,
                            ``q_data[22]`` in the channel), 1 hold buffer,
                            6 nets routed: 1 violation (``net7620`` to a
                            guard again); 0 pins over 300 ps, 3 over 280 ps,
                            worst 291.1 ps (``u_engine2/kv_scale[11]``)
Threshold voltage  874 s    flat timing at SS in func -11.01 ps before, +8.48
on flat timing              ps after 5 swaps (``place7943``, ``wire10373``,
                            ``place7975``, ``place7940``, ``place7941``); no
                            swap undone; flat hold +6.79 ps at SS, +2.29 ps at
                            FF (the engine's own paths)
Final              78 s     from that step's database (R26)
Threshold voltage  923 s    ``clkbuf_1_1__f_u_kv/port_clk`` and
on flat timing,             ``clkbuf_leaf_11_u_kv/port_clk`` to SL first (hold
with clock cells            from their 240 and 24 registers 10.2 and 12.8 ps
                            at FF through the views), then the same 5 swaps
                            and ``hold15682`` (``kv_scale`` port into
                            ``u_kv/port_scale[59]``, +7.27 to +21.20 ps flat);
                            flat setup at SS +8.48 ps
Final              72 s     from that step's database (R26b)
=================  =======  ===================================================

Between the first and the last run of the sixth round two runs were
stopped before their routes ended: one with the guards alone, one whose
log showed two of the three ``kv_scale`` repeaters still set in the
channel, since their drivers lie in the channel beside engine 0 and not
above it; the rule now asks only that the driver lie in the engine's far
half.

4 Sign-off
==========

so-t23 (``signoff run signoff/dat_tile.toml -j 8 --record`` on R26,
excerpt in ``so_t23_tile.txt``) ended ``SIGNOFF FAIL`` with 28 checks
passed and one failed, clocks: port skew 43.6 ps at FF and 42.3 ps at TT
in func and bist (41.7 allowed) at ``u_kv/port_data[185]``, 25 and 22 of
974 port registers over, all 24 of ``clkbuf_leaf_11_u_kv/port_clk`` and,
at FF, ``u_kv/port_data[155]`` below ``eco2_clk_split_0`` (SS passed at
40.1 ps). On R25e the same register read 40.3 ps. In OpenSTA sessions
outside the flow, at FF, the net out of ``clk_trunk_3``, which the north
region's registers and the engines hang on, read 30.9 fF on so-t23's
parasitics where R25e's final extraction gave it 26.7 fF, and
``u_kv/port_data[185]`` came 5.0 ps later (397.9 against 393.0 ps); the
south region's port registers, which the mean counts too, do not hang on
it. Everything else passed: setup +10.2 ps at SS (``scan_out[5]``;
``kv_data[427]`` +11.5 ps), TT +89.6 ps, FF +133.1 ps; hold +7.5 ps at FF,
+19.7 ps at TT, +33.7 ps at SS; routing clean (0 violations, 0 shorts, 0
of 32,952 nets open), LVS and DRC clean; data slew 301.5 ps at SS
(``place7981/A``); clock slew 54.0 ps at TT; drop 1.35% on VDD and 1.29% on
VSS; bench, gate-level bench, coverage, mutants, equivalence and crossings
pass. The round's one router violation, an M6 spacing of ``net7620`` to a
guard, went with the guard.

The last step now takes ``clkbuf_1_1__f_u_kv/port_clk``, which drives that
leaf and ``eco2_clk_split_0``, and the leaf itself to SL ahead of its data
swaps (``tile_VT3_CLOCK_CELLS``); the flat sessions time the tile with
them. That is R26b.

so-t24 (the same command on R26b, after ``signoff/pending``'s
``flat_timing`` and ``engine_pin_slew`` rows were taken out, excerpt in
``so_t24_tile.txt``) ended ``SIGNOFF PASS`` with 29 checks passed.

* Setup +9.7 ps at SS in func and bist (``u_engine0/scan_out[5]`` to
  ``scan_out[5]``; inputs +10.7 ps, ``kv_scale[29]`` to
  ``u_kv/port_scale[29]``), TT +90.0 ps, FF +133.1 ps, shift +625.6 ps at
  SS; hold +7.5 ps at FF, +19.7 ps at TT, +33.7 ps at SS.
* Port skew 39.9 ps at FF (``u_kv/port_data[155]``), 34.3 ps at TT and
  28.8 ps at SS (``u_kv/port_data[59]``); clock slew 54.0 ps at TT; data
  slew 301.5 ps at SS (``place7981/A``).
* Routing clean (0 violations, 0 shorts, 0 of 32,952 signal nets open),
  LVS clean (0 of 32,954 nets open), DRC 0 violations; drop 1.35% on VDD
  and 1.29% on VSS.
* Bench, gate-level bench with BIST, coverage (lines 99.8%, branches
  99.6%), mutants (96.7% and 100%), equivalence and crossings pass.

The engine was not run again: its build, views and SDC are those of
so-e10.

5 Own checks
============

Each ran with ``FLOW_THREADS=8`` on R26b, the sign-off reads on so-t24's
parasitics and so-e10's.

===================  ==================================  ==================================
Check                R25e                                R26b
===================  ==================================  ==================================
Engine pin slew      fails: 1 pin over 320 ps,           passes: worst 291.1 ps at SS,
                     ``u_engine2/kv_scale[3]`` 366.0 ps  265.2 ps at FF
                     at SS                               (``u_engine2/kv_scale[11]``)
Flat timing, SS      setup -6.83 ps (TNS -19.51 ps),     setup +8.48 ps, hold +6.79 ps
                     hold +5.45 ps                       (both into engine 3)
Flat timing, FF      met, hold +2.29 ps                  met, setup +133.11 ps, hold
                                                         +2.29 ps (the engine's own paths)
Clock tree, SS       518.9 to 646.8 ps, skew 127.9 ps,   525.2 to 646.8 ps, skew 121.5 ps,
                     engines 2.1 to 6.3 ps from the      engines 5.7 to 12.8 ps from the
                     tile's mean                         tile's mean
Clock tree, FF       309.4 to 387.0 ps, skew 77.6 ps     309.4 to 389.0 ps, skew 79.6 ps
                     (pass)                              (pass)
Power ratio, tile    1.179 (7.373 against 6.254 mW)      1.179 (7.376 against 6.256 mW)
Power ratio, engine  1.170                               1.170
SLVT share, tile     2.47%                               2.60% (813 of 31,311 cells)
Scan shift, tile     29 chains of up to 1,346, pass      29 chains of up to 1,346, pass
Four-state           0 of 101                            0 of 101
Tile view check      1,588 checks a corner, 0.00 ps      1,588 checks a corner, 0.00 ps,
                                                         SS, TT and FF
===================  ==================================  ==================================

The engine's own checks (scan shift, view check, clock tree) and
``make mutant-proofs`` were not run again: the engine and the RTL did not
change. ``make flat-timing-faults`` ran again after ``scripts/flat_timing.tcl``
took its hook and still saw the check fail with one engine's parasitics
left out (58,701 loaded nets of ``u_engine3`` unannotated).

The upper engines' clock pins now read 341.2 to 360.7 ps at SS (R25e:
339.8 to 348.2 ps). The trunk's net out of ``clk_trunk_3``, on their way,
took 4.3 fF more from the new routes (Section 4); the rest of the
difference was not traced.

6 Clock tree probe
==================

``runs/probes/clock_vt_probe.tcl`` swapped all 487 L and R cells that
drive R25e's clock nets to their SL twins, and ``scripts/clock_tree.tcl``
read the result on so-t22's parasitics: at SS the tile's registers stood at
443.8 to 538.4 ps (mean 478.6, skew 94.6 ps), the engines' clock pins at
290.1 to 299.7 ps and their registers 34.7 to 44.4 ps from the tile's
mean (41.7 allowed); FF 283.4 to 354.7 ps, skew 71.3 ps. With every clock
cell at its fastest, the latest registers, the output path's 256
``u_out/stored`` registers behind ``u_out/u_stored_gate``, stay 38 ps over
500 ps, and pulling them in further moves the tile's mean away from the
engines, which trail their pins by 223.3 ps. Threshold-voltage swaps on
the routed tree cannot meet the specification's tree; it needs a faster
trunk to the engines and the gated groups hung earlier, from the clock
tree stage on.

7 Open
======

* The tile's clock tree at SS (design review I-4): Section 6 shows that
  threshold-voltage swaps cannot meet it; it needs a faster trunk to the
  engines and the gated groups hung earlier, from the clock tree stage on.
* The power ratio (design review I-2), which needs clock gating in the RTL.
* FF skew of the tile's tree is 79.6 ps against 80, and port skew at FF
  39.9 ps against 41.7: routes laid beside the trunk in later ECO rounds
  move both, as so-t23 showed.
* The repeaters of the query bus into the lower engines still stand in the
  middle channel, since their far loads are two engines' pins, one on
  either side of it; on the seventh round's own extraction the worst such
  pin read 281.4 ps at SS (``q_data[23]`` into engine 3).
