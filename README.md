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

![placed engine of R10: K and V banks dark at the west edge with a gap between the rows, accumulators dark at the south, units coloured](runs/dat_engine.png)
![placed tile: engines light grey, KV registers blue along the engines' north edges, output path orange; drawn on R11, and R16's placement draws the same picture](runs/dat_tile.png)

## Status

The engine is **signed off** on the build that the flow now makes: its
whole run `so-e5` (`signoff run signoff/dat_engine.toml -j 6 --record`,
excerpt in `runs/so_e5_engine.txt`, figures in `runs/signoff.csv`) ended
`SIGNOFF PASS` with 27 checks, on R16's engine (flow of commit `3eab88d`).
That engine is R14's layout with a hold ECO on the routed database (61 hold
buffers, record `runs/r16_rebuild.rst`), which took FF hold from -0.36 ps
(so-e4) to +3.27 ps. Earlier builds passed as so-e2 (R10) and so-e3 (R13).
The tile is **not signed off**. Its sixth pass (R17: R16's placement, the
trunk's delay chains spread, no repair at global route, routed without the
tile's ECO; flow of commit `22e503a` with the tile's ECO taken out of the
chain, as landed) was judged by the whole run `so-t6` (`signoff run
signoff/dat_tile.toml -j 8 --record`, excerpt in `runs/so_t6_tile.txt`),
which ended `SIGNOFF FAIL` with 22 checks passing: setup misses by 124.3 ps
and hold by 34.0 ps at SS, 66 router violations are left (R16: 212), LVS
finds 2 shorts (R16: 12), and the VSS drop, 1.897%, now meets its 2% limit
(the check failed only on its stale pending row, removed with this record).
Each figure names its run: R-numbers are the records in `runs/`; `so-e2` to
`so-e5` are the engine's whole sign-off runs on R10, R13, R14 and R16;
`so-t3` the parts run on R12's routed tile; `so-t4`, `so-t5` and `so-t6`
the whole runs on R14, R16 and R17; `so-t5ir` and `so-t5l` the drop and
levels checks of R16's tile run again alone (`--only ir`, `--only levels`);
and `ci` the rehearsal of `.ci/run` on a clean clone (see Test command).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks, on the engine as the flow now builds it (so-e5); earlier PASS on R10 (so-e2) and R13 (so-e3); FAIL on R14 before the ECO (so-e4, FF hold -0.36 ps) | so-e5 |
| Engine setup at SS | WNS >= 0 at 833 ps | +11.9 ps (func, bist) | so-e5 |
| Engine hold | >= 0 at SS, TT, FF | +3.27 ps worst (FF) | so-e5 |
| Engine clock slew at TT | <= 60 ps | 38.5 ps | so-e5 |
| Engine skew at port registers | 5% of the period | 24.7 ps port skew, 37.8 ps over all flops | so-e5 |
| Engine static IR at virus power | <= 0.4% | 0.274% (1.92 mV); maps of so-e2 in `runs/dat_engine_ir_*_so_e2.png` | so-e5 |
| Engine power at virus | n/a | 32.14 mW, of which macros 11.07 mW and clock 7.04 mW | so-e5 |
| Engine DRC, LVS, routing, equivalence, RTL match, gate-level bench with BIST | clean | pass, no router violation | so-e5 |
| Mutants at the engine | 85% and 70% | 29 of 30 and 18 of 20 (survivors 12, 90 and 93 named in the run's notes) | so-e5 |
| Coverage | 90% lines and branches | pass at both levels | so-e5, so-t6 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e5 |
| Tile function checks | pass | design, bench (12 of 12 runs), gate-level bench with BIST (16 of 16), coverage, mutants (survivors 20 and 21 proved to change no output by `make mutant-proofs`; survivor 99 changes `out_last` only while `out_valid` is low, where the interface leaves it undefined), size, equivalence, crossings, RTL match, levels: pass | so-t6 |
| Tile global route | no overflow | 0 overflowing edges, no repair on the global routes | R17 |
| Tile detailed route | no violation | 66 router violations after the bound of 11 iterations (R16: 212), 61 of them at the engines' east edges against the edge-strip blockage (V6 cut shorts, M6 shorts), 4 in the north band (R16: 150) | R17, so-t6 |
| Tile setup | WNS >= 0 at 833 ps | -124.3 ps at SS on 415 of 10,679 endpoints (u_bist.collar_select to KV slice 3 across the upper engine), met at TT; output -22.6 ps (engine 1's scan_out[3]) | so-t6 |
| Tile hold | >= 0 | -34.0 ps at SS (149 endpoints), -25.1 ps at TT (229), -22.8 ps at FF (527): no hold repair after the tree stage; the tile's ECO reached +14.0 and +3.9 ps on its own extraction but left 654 router violations, so it is not in the chain (R17d) | so-t6 |
| Tile skew at port registers | 41.7 ps | 69.4 ps at SS (153 of 976 registers over, u_query.q_ready_reg early) | so-t6 |
| Tile clock slew at TT | <= 60 ps | 67.1 ps on 21 of 4,483 clock pins (R16: 72.0 ps) | so-t6 |
| Tile data slew | <= 320 ps | 117 pins over at SS (place9979/A 880 ps), 100 at TT, 103 at FF (R16, repaired on the global routes: 28) | so-t6 |
| Static IR, top, at virus power | <= 2.0% | 1.897% VSS (13.3 mV, at the middle region's root, whose delay buffers now stand 2.5 um apart), 1.352% VDD, with the feed points on the three M9 straps under each pad; maps in `runs/dat_tile_ir_*_so_t6.png` (so-t5ir's 2.065% in `runs/dat_tile_ir_*_so_t5.png`) | so-t6 |
| Tile LVS, DRC | clean | LVS: 2 shorts, VDD and VSS each to a signal net at the router's M3 supply shorts (R16: 12); DRC on 306 of 1,530 windows: M6.AUX.3 2 at engine 2's east edge (R16 also M4.S.2 10, V4.S 3 in the north band) | so-t6 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.637 against 18.493 mW), tile's own cells 1.194 (7.230 against 6.054 mW) | `scripts/power_ratio.py` on R17 |
| SLVT share | <= 32% of cells | 0.24% engine, 3.66% tile | `scripts/power_ratio.py` on R17 |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072) shift correctly; tile: 28 chains (36,755 scan flops with the engines') shift correctly, longest 1,434 | `scripts/scan_shift.py` on R16 (engine) and R17 (tile) |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R17 |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.8 to 299.9 ps, skew 53.1 ps; FF latest 183.6 ps, skew 41.0 ps: pass | `scripts/clock_tree.tcl` (so-e5 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | SS: registers 483.8 to 609.9 ps (skew 126.1 ps), engines within 8.8 ps: fails latency and skew; FF: 301.9 to 364.9 ps, skew 63.0 ps, engines within 18.5 ps: pass (R16: SS 464.3 to 576.5 ps) | `scripts/clock_tree.tcl` (so-t6 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails: -181.65 ps setup and -28.17 ps hold at SS, -8.28 ps setup and -17.86 ps hold at FF (func and bist), shift hold -9.54 ps at FF (R16: -295.40 and -4.78 ps) | `scripts/flat_timing.py` on so-t6 and so-e5 parasitics |
| Engine starting utilization | 56% | 56.0% | so-e5 |
| Top channels | <= 10 um | 9.92 um widest | R16, R17 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing, fill and a
hold ECO on the routed database; the engine, signed off, with its GDS, LEF
and timing views for each corner; the own checks listed under Test command,
each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3. At the tile, on R17 (so-t6): setup (-124.3 ps at
SS, the BIST collar select into the KV slices across the upper engine and
the engines' scan inputs, which func mode times at 40% of the period), hold
(-34.0 ps), output setup (-22.6 ps), port skew (69.4 ps), clock slew at TT
(67.1 ps), 117 data slews, 66 router violations at the engines' east edges
with 2 LVS shorts and 2 DRC markers, and the clock tree's latency and skew
at SS. The tile's ECO on the routed database is built and timed on a
separate extraction's SPEF (record R17), but its incremental global route
lays rerouted long nets on M2 and M3 (its first run read -867.7 ps setup)
and its second run, with long nets kept, fixed hold on the flow's own
extraction yet left 654 router violations among its hold buffers, so it is
not in the chain to GDS. The SS latency follows from the engine's clock pin
on its north edge, which the trunk reaches only at its top (record R16);
the upper engines' scan inputs sit on the same edge, 400 um from the tile's
scan ports. The virus-to-workload power ratio (I-2) is open.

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
are unchanged. Later RTL changes need a reason from a report, a review or a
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

The last rehearsal of `.ci/run` on a clean clone (commit `901f765`, with an
empty HOME, `JOBS=2` and `FLOW_THREADS=3`) ended with exit 0 in 46 minutes,
while other runs shared the machine. The commits after it change only the
R18 records, `signoff/pending` and this file.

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
