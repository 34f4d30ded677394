# Gybe-DAT

Gybe-DAT is a differential-attention decode tile for the ASAP7 kit with a
1.2 GHz core clock. Four hardened head engines (`dat_engine`) each run the
single-pass attention update of one differential head over INT8 key and value
tiles, with two online-softmax states, a shared PV array and a finalize unit
that forms `Y1/Z1 - lambda * Y2/Z2`. The top (`dat_tile`) lands the KV stream
of one HBM3E pseudo-channel in a ping-pong landing buffer, distributes queries,
normalizes each head's result by its RMS with a gain, and returns it in BF16.
It also holds the register-ring node on its own 100 MHz clock and the memory
BIST for all 35 SRAM macros. The specification is in `doc/spec.rst`, the
ports and registers in `doc/interface.rst`, and the review findings in
`doc/design_review.rst`.

![placed engine of R20: K and V banks dark at the west edge with a gap between the rows, accumulators dark at the south, units coloured](runs/dat_engine.png)
![placed tile of R20: engines light grey, KV logic blue in the north band and along the lower engines' north edges, output path orange in the south band, the middle channel and along the upper engines' south edges](runs/dat_tile.png)

## Status

The engine is **signed off** on the build that the flow now makes: its
whole run `so-e6` (`signoff run signoff/dat_engine.toml -j 6 --record`,
excerpt in `runs/so_e6_engine.txt`, figures in `runs/signoff.csv`) ended
`SIGNOFF PASS` with 27 checks, on R16's engine with the tile RTL of commit
`e13ac5f` in its bench (flow of commit `901f765`, whose engine outputs are
byte-identical to R16's). That engine is R14's layout with a hold ECO on the
routed database (61 hold buffers, record `runs/r16_rebuild.rst`). Earlier
builds passed as so-e2 (R10), so-e3 (R13) and so-e5 (R16).
The tile is **not signed off**. Its seventh pass (R18: BIST command stages
in the RTL, placed again, SRAM clock branches, the tile's ECO in the chain;
flow of commit `901f765`, record `runs/r18_tile_bist_stage.rst`) was judged
by the whole run `so-t7` (`signoff run signoff/dat_tile.toml -j 8 --record`,
excerpt in `runs/so_t7_tile.txt`), which ended `SIGNOFF FAIL` with 22 checks
passing: setup misses by 97.8 ps at SS on 40 endpoints (so-t6: 124.3 ps on
415), hold by 0.9 ps at FF on one endpoint (so-t6: 34.0 ps at SS), one router
violation and one LVS short are left, the ECO's route put 14 nets on M8,
and port skew, clock slew and data slew miss. The static drop at virus
power, 1.460% VDD and 1.289% VSS, meets its 2% limit. crossings failed on
the scan inputs, whose setup the SDC now cuts in func and bist; with their
entry in `signoff/dat_tile.toml`, `so-t7c` (`--only crossings`) passed.
R18d ran the tile's ECO again on R18's routes with buffers ahead of the port
clock gates and slew resizing on long nets (commit `39fd20b`, record
`runs/r18d_tile_eco_ports.rst`). The partial run `so-t8p` (`--only
clocks,routing,slack,electrical`, excerpt in `runs/so_t8p_tile.txt`) passed
port skew at every corner and found no net above M7, but read -150.1 ps
setup on 171 endpoints, -16.6 ps hold at FF and 40 router violations, so
R18d is not the tile's result. The flow now keeps its port clock change and
layer setting and drops its long-net slew resizing (commit `b989687`), built
since but not yet judged by sign-off. The trial R19t (record `runs/r19t_engine_ready_south.rst`,
not on main) put the engine's `out_ready` on its south edge, where the
specification has the output port: its engine ran whole (`so-e7t`, excerpt in
`runs/so_e7t_engine.txt`) and missed only the drop limit (0.405% against
0.4%), and its tile reached global route with 6 overflowing edges and
-262.9 ps, so no detailed route was started.
Each figure names its run: R-numbers are the records in `runs/`; `so-e2` to
`so-e6` are the engine's whole sign-off runs on R10, R13, R14, R16 and R16
again; `so-e7t` the engine's whole run of trial R19t; `so-t3` the parts run
on R12's routed tile; `so-t4` to `so-t7` the whole runs on R14, R16, R17 and
R18; `so-t5ir` and `so-t5l` the drop and levels checks of R16's tile run
again alone; `so-t7c` the crossings check of R18 run again alone; `so-t8p`
the partial run on R18d; and `ci` the rehearsal of `.ci/run` on a clean
clone (see Test command).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks, on the engine as the flow now builds it (so-e6); earlier PASS on R10 (so-e2), R13 (so-e3) and R16 (so-e5); FAIL on R14 before the ECO (so-e4, FF hold -0.36 ps) | so-e6 |
| Engine setup at SS | WNS >= 0 at 833 ps | +11.9 ps (func, bist) | so-e6 |
| Engine hold | >= 0 at SS, TT, FF | +3.27 ps worst (FF) | so-e6 |
| Engine clock slew at TT | <= 60 ps | 38.5 ps | so-e6 |
| Engine skew at port registers | 5% of the period | 24.7 ps port skew, 37.8 ps over all flops | so-e6 |
| Engine static IR at virus power | <= 0.4% | 0.274% (1.92 mV); maps of so-e2 in `runs/dat_engine_ir_*_so_e2.png` | so-e6 |
| Engine power at virus | n/a | 32.14 mW, of which macros 11.07 mW and clock 7.04 mW | so-e6 |
| Engine DRC, LVS, routing, equivalence, RTL match, gate-level bench with BIST | clean | pass, no router violation | so-e6 |
| Mutants at the engine | 85% and 70% | 29 of 30 and 18 of 20 (survivors 12, 90 and 93 named in the run's notes) | so-e6 |
| Coverage | 90% lines and branches | pass at both levels | so-e6, so-t7 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e6 |
| Tile function checks | pass | design, bench (12 of 12 runs), gate-level bench with BIST (16 of 16), coverage, mutants (survivors 20 and 21 proved to change no output by `make mutant-proofs`; survivor 99 changes `out_last` only while `out_valid` is low, where the interface leaves it undefined), size, equivalence, RTL match, levels: pass; crossings failed in so-t7 on the scan inputs and passed with their entry (so-t7c) | so-t7, so-t7c |
| Tile global route | no overflow | 0 overflowing edges, no repair on the global routes | R18 |
| Tile detailed route | no violation | 1 router violation after the ECO's route (a VDD short on M3 by the output path; R17: 66), and 14 nets with wires on M8 along the engines' east edges from the ECO's route; with the top layer set ahead of that route (`flow/eco.tcl`), R18d's route left none above M7 but 40 violations | R18, so-t7; R18d, so-t8p |
| Tile setup | WNS >= 0 at 833 ps | -97.8 ps at SS on 40 of 10,807 endpoints (u_out/engine_out_ready[1] into engine 1, the landing buffer's strobes into the BIST controller), met at TT; output setup met; the BIST command paths of so-t6 are gone | so-t7 |
| Tile hold | >= 0 | met at SS and TT; -0.9 ps at FF on 1 endpoint (engine 0's out_data[16] into the output intake), after the tile's ECO (710 hold buffers) | so-t7 |
| Tile skew at port registers | 41.7 ps | 69.3 ps at SS (606 of 973 registers over, the landing buffer's port registers early), 44.8 ps at TT; R18d, with buffers ahead of the port clock gates: 20.2 ps at SS, 29.5 ps at TT, 35.5 ps at FF, pass | so-t7; so-t8p |
| Tile clock slew at TT | <= 60 ps | 83.1 ps on 13 of 4,561 clock pins (output intake registers; R17: 67.1 ps) | so-t7 |
| Tile data slew | <= 320 ps | 299 pins over at SS (u_kv/_3627_/B1 470 ps), 193 at TT, 197 at FF (R17: 117 at SS) | so-t7 |
| Static IR, top, at virus power | <= 2.0% | 1.460% VDD (10.2 mV), 1.289% VSS (9.0 mV), with the feed points on the three M9 straps under each pad; maps in `runs/dat_tile_ir_*_so_t7.png` (before: so-t6's 1.897% VSS in `runs/dat_tile_ir_*_so_t6.png`, so-t5ir's 2.065% in `runs/dat_tile_ir_*_so_t5.png`) | so-t7 |
| Tile LVS, DRC | clean | LVS: 1 short, VDD to an output-path clock leaf at the router's M3 short (R17: 2); DRC: no marker on the 306 of 1,530 windows that the deck ran (R17: 2 M6.AUX.3) | so-t7 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.637 against 18.493 mW), tile's own cells 1.179 (6.867 against 5.825 mW) | `scripts/power_ratio.py` on R18 |
| SLVT share | <= 32% of cells | 0.24% engine, 5.16% tile | `scripts/power_ratio.py` on R18 |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072) shift correctly; tile: 28 chains (36,833 scan flops with the engines') shift correctly, longest 1,460; scan inputs reach only SI pins and scan outputs, every SE from `scan_en` | `scripts/scan_shift.py` on R16 (engine) and R18 (tile) |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R18 |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.8 to 299.9 ps, skew 53.1 ps; FF latest 183.6 ps, skew 41.0 ps: pass | `scripts/clock_tree.tcl` (so-e6 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | SS: registers 462.8 to 612.6 ps (skew 149.8 ps), engines within 8.3 ps: fails latency and skew; FF: 289.5 to 361.9 ps, skew 72.4 ps: pass (R17: SS 483.8 to 609.9 ps) | `scripts/clock_tree.tcl` (so-t7 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails: -220.41 ps setup at SS (func and bist, through engine 1's pins), SS hold met; FF hold -13.52 ps (func and bist), -4.96 ps (shift) (R17: -181.65 ps setup, -28.17 ps SS hold) | `scripts/flat_timing.py` on so-t7 and so-e6 parasitics |
| Engine starting utilization | 56% | 56.0% | so-e6 |
| Top channels | <= 10 um | 9.92 um widest | R18 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing, fill and a
hold ECO on the routed database; the engine, signed off, with its GDS, LEF
and timing views for each corner; the own checks listed under Test command,
each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3. At the tile, on R18 (so-t7): setup (-97.8 ps at
SS on 40 endpoints, control paths across the die from the output path and
the landing buffer's strobes), hold (-0.9 ps at FF on one endpoint), port
skew (69.3 ps at SS, 44.8 ps at TT), clock slew at TT (83.1 ps), 299 data
slews at SS, one router violation with one LVS short, 14 nets on M8 from the
ECO's route, and the clock tree's latency and skew at SS. The ECO of commit
`b989687` (port clock gate buffers, the top layer set ahead of its route,
no slew resizing on long nets) is not signed off: the build folder holds
the tile's ECO of commit `b989687`, built after these records under its
stamp (2,592 hold buffers, 4,529 nets rerouted, a clean retry after DRT-1231
twice, 53 router violations; the flow's own reading -98.4 ps setup at SS and
-1.0 ps hold at FF), which no sign-off run has judged yet. The worst setup path and flat timing's worst end on
the engines' `out_ready`, which stands on the engine's north edge against
the specification's pin plan; trial R19t moves it south and leaves the
engine's drop (0.405%) and the tile's global route to mend. The SS latency follows
from the engine's clock pin on its north edge, which the trunk reaches only
at its top (record R16), and the output path's gated groups trail the plain
registers. The virus-to-workload power ratio (I-2) is open. The figures of
the tile come from the flow of commit `901f765` (R18), and R18d's from
commit `39fd20b`.

## RTL freeze

The RTL was frozen at the first pass to GDS, after the direct `rst_n` gate
of the ready and valid pins (design review I-1) and the port logic's count
of transfers with the ready gated by the synchronizer alone (I-5). One change
since then had a failing test as its reason: the engine's `weight_latency`
assertion is armed by the first reset (I-6), because every gate-level run of
the tile failed on it before any reset. Its registers stand outside
synthesis, so the engine's netlist is unchanged. One change since then had
a report as its reason: so-t6 missed setup by 124.3 ps on 415 endpoints,
nearly all the BIST controller's collar select and command reaching the
landing buffer across the upper engine, so a register stage
(`dat_tile_collar_stage`) now stands beside each group of collars (commit
`e13ac5f`, record R18). It is a tile change; the engine's RTL and netlist
are unchanged. A second change had a report as its reason: so-t7 missed
setup by 50.5 ps from the landing buffer's valid registers through the
top's empty flag into the BIST controller's state, so the controller now
registers that flag as it registers the engines' idle flags (commit
`321bb2a`, record R20); the tile's bench, coverage and mutants passed on
it. Later RTL changes need a reason from a report, a review or a
failing test. The outlines that follow
from the frozen netlists are derived in the specification (Section 6.3).

| Level | Outline | Die area | Starting utilization |
|---|---|---|---|
| `dat_engine` | 139.536 x 169.290 um | 23,622 um2 | 56.0% |
| `dat_tile` | 290.088 x 500.580 um | 145,212 um2 | 70.1% (56% would need about 182,200 um2 of core, see Section 6.3) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `engine/`, `tile/` |
| `tb/` | the tile testbench and the behavioural models of the three macros |
| `model/` | bit-accurate Python model, float reference, vector generator and model tests |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level, with the modes func, shift and bist |
| `flow/`, `flow.mk` | synthesis, floorplan, power grid, taps, placement with scan, clock tree, routing, fill, GDS and views (OpenROAD Tcl and Python on OpenDB) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | the project's own checks (targets, scan shift, four-state, flat timing, clock trees, power ratio, IR maps) |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), and Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Python 3.11 with NumPy
and pytest runs the model.

## Test command

```
make ci
```

It runs the model tests, `signoff run --only lock,design,bench` on both
levels with coverage and mutants at the tile, the engine flow through
placement with scan, the target checks, and `signoff run --early` on both
levels.

The last rehearsal of `.ci/run` on a clean clone (commit `b989687`, with an
empty HOME, `JOBS=2` and `FLOW_THREADS=3`) ended with exit 0 in 43 minutes,
while other runs shared the machine. The commits after it change records,
documents and comments only.

`make signoff` builds both levels to GDS (engine views one corner a session)
and runs `signoff run` on both, then the project's own checks:

| Target | Check |
|---|---|
| `xprop` | four-state Icarus run of the gate-level tile: no control output unknown after reset |
| `scan-shift` | shifts data through every chain of the final netlists (Verilator), and proves that the scan inputs reach only SI pins and scan outputs and that every scan flop's SE comes from `scan_en`, which the func and bist modes' cut of the scan inputs' setup rests on |
| `clock-tree` | latency and skew at both levels against the specification's tree targets |
| `flat-timing` | the assembled tile from both levels' final netlists and parasitics, every mode, SS and FF |
| `power-ratio` | virus over workload standard-cell power, SLVT share, macro power |
| `mutant-proofs` | SymbiYosys proofs that two of the tile's surviving mutants change no output, each with a twin that must fail |

Each has a fault run (`xprop-faults`, `scan-shift-faults`, `flat-timing-faults`,
`power-ratio-faults`, `check-faults`) that must see it fail, and
`gds-faults` streams the tile without the engine's LEF, which must stop the
stream. `extract-faults` strips the wires of one routed net of the engine,
which must stop the flow's extraction (`flow/extract.tcl`). `ir_map.py` draws the IR maps from a sign-off run's voltages, and
`flow/picture.py --congestion` draws a global-route congestion report over
the placed layout.
