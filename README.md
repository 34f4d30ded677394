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
![placed tile of R11, which R12 to R14 keep: engines light grey, KV registers blue along the engines' north edges, output path orange](runs/dat_tile.png)

## Status

The engine was **signed off** on two builds: `signoff run` on its second
routed pass (R10) ended `SIGNOFF PASS` (run `so-e2`), and again on the same
flow rebuilt from an empty build folder (run `so-e3`, R13, summary in
`runs/so_e3_engine.txt`), with so-e2's figures. Rebuilt once more on a
replaced machine (R14), the same flow gave a different engine layout (flow:
+11.9 ps setup and +3.5 ps hold at FF, R13: +19.2 and +2.1), and its whole
run `so-e4` misses hold at FF by 0.36 ps on one of 17,023 endpoints, so the
engine as the build now holds it is **not signed off**. The tile is **not
signed off**. Its fourth pass (R14, record `runs/r14_tile_fourth_pass.rst`) was
built from an empty build folder by the flow of commit `18d67cc`, which
blocks the engines' uncovered edge strips on M6, and finished without the
ECO stage (`make tile-final tile_ECO=`). Its whole sign-off run `so-t4`
(`signoff run signoff/dat_tile.toml -j 12 --record`, excerpt in
`runs/so_t4_tile.txt`, figures in `runs/signoff.csv`) ended `SIGNOFF FAIL`:
22 checks pass, setup misses by 104.4 ps and hold by 13.1 ps at SS, 26
router violations are left (R12: 116), and DRC fails two grid rules. The
flow as landed goes further than R14 and is not yet routed: the tile's own
clock trunk (R15, record `runs/r15_tile_clock_trunk.rst`, judged to global
route on R14's placement), V6 blocked in the engines' strips, split M9
straps and V6 cut pitch in the grid, and the tile's ECO stage off by
default. Each figure names its run: R-numbers are the records in `runs/`;
`so-e2` is the whole sign-off run of the R10 engine with `--record`;
`so-t3` the parts run on R12's routed tile; `so-t4` the whole run on R14;
`so-e4p` the engine's parasitics part (`--only parasitics`) on R14's
engine, read by the flat-timing and tree checks; `so-e4` the engine's whole
run on R14's engine; and `ci` the rehearsal of `.ci/run` on a clean clone
(see Test command).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks (so-e2); PASS, 28 checks on the rebuild (so-e3); FAIL on the rebuild of R14 (slack: FF hold), 27 checks pass (so-e4) | so-e2, so-e3, so-e4 |
| Engine setup at SS | WNS >= 0 at 833 ps | +19.2 ps (func, bist); shift +5.5 ns; R14's rebuild +11.9 ps | so-e2, so-e4 |
| Engine hold | >= 0 at SS, TT, FF | +8.3 ps (SS), +6.0 ps (TT), +0.5 ps (FF); R14's rebuild -0.36 ps at FF on 1 of 17,023 endpoints | so-e2, so-e4 |
| Engine clock slew at TT | <= 60 ps | 38.5 ps | so-e2 |
| Engine skew at port registers | 5% of the period | 19.1 ps port skew, 35.4 ps over all flops | so-e2 |
| Engine static IR at virus power | <= 0.4% | 0.272% (1.90 mV), maps in `runs/dat_engine_ir_*_so_e2.png` (R07's in `runs/dat_engine_ir_*.png`) | so-e2 |
| Engine power at virus | n/a | 32.1 mW, of which macros 11.1 mW and clock 7.0 mW | so-e2 |
| Engine DRC, LVS, routing, equivalence, RTL match | clean | pass, no router violation | so-e2 |
| BIST on the final netlist | passes | engine's final netlist: all gate-level runs pass | so-e2 |
| Mutants at the engine | 85% and 70% | 29 of 30 (96.7%) and 15 of 20 (75%) | so-e2 |
| Coverage | 90% lines and branches | 100% and 100% at the engine; 99.8% and 99.6% at the tile | so-e2, so-t2 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e2 |
| Tile function checks | pass | design, bench (12 of 12 runs), coverage 99.8% lines and 99.6% branches, mutants 93.3% and 95% (two survivors, listed below), size (15,709 cells), equivalence, crossings: pass | so-t4 |
| Tile global route | no overflow | 0 overflowing edges on the first route, R14 and R15 | R14, R15 |
| Tile detailed route | no violation | 26 router violations after the bound of 11 iterations: 23 on M6 at the engines' edge-strip blockage (via pads to M7), 3 on M2 and M3 near (111, 498) um; 8 supply shorts where M1/M2 rails cross the SRAMs, which pdngen leaves uncut at every SRAM (R12: 116) | R14, so-t4 |
| Tile setup | WNS >= 0 at 833 ps | -104.4 ps at SS on 242 of 10,679 endpoints (u_bist.collar_select to KV slice 2), TT passes; output ports -27.3 ps at SS on 4 of 340 (R12: -131.05); the trunk tree reads -40.4 ps at global route (R15) | so-t4, R15 |
| Tile hold | >= 0 | -13.1 ps at SS (3 endpoints), -6.6 ps at TT (4), -11.4 ps at FF (6); output hold passes | so-t4 |
| Tile skew at port registers | 41.7 ps | 49.6 ps at SS (25 of 976 registers over); TT and FF pass | so-t4 |
| Static IR, top, at virus power | <= 2.0% | 1.300% VSS (9.10 mV), 0.712% VDD, maps in `runs/dat_tile_ir_*_so_t4.png` (so-t3's in `runs/dat_tile_ir_*_so_t3.png`, first pass's in `runs/dat_tile_ir_*.png`) | so-t4 |
| Tile LVS, DRC, gate-level bench, RTL match | clean | gate-level bench with BIST (16 of 16) and RTL match pass; LVS: 2 shorts, the router's (R12: 13); DRC on 306 of 1,530 windows: V6.S.1-2-3 42,579 markers in the grid's M2-to-M7 via arrays, M9.W.5 6 on the 16 um bump straps (both changed in the flow as landed, not yet run) | so-t4 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.597 against 18.461 mW, R10), tile's own cells 1.192 (7.436 against 6.237 mW, R11) | `scripts/power_ratio.py` on R10/R11 |
| SLVT share | <= 32% of cells | 0.1% engine (R10, placed), 0.01% tile (R08) | `scripts/check_targets.py`, `scripts/power_ratio.py` |
| Macro power | 10.0 mW engine, 45.0 mW tile | 10.00 and 45.00 mW from the configuration | `scripts/power_ratio.py` on R07/R08 |
| Scan chains | <= 1,500 flops, no clock mixing | engine R10: 6 chains of 1,345 or 1,346 shift correctly in the final netlist; tile: 28 chains (36,755 scan flops with the engines') shift correctly on R11, R12 and R14 (longest 1,434) | `scripts/scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 101 signals on R11, R12 and R14 | `scripts/xprop.py` |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS: 246.8 to 297.0 ps, skew 50.1 ps; FF skew 43.2 ps: pass | `scripts/clock_tree.tcl` (so-e2 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | fails on R14 (so-t4 parasitics): SS registers 498.8 to 754.3 ps (skew 255.5 ps), engines 67.3 to 129.0 ps late; FF skew 193.2 ps. The trunk (R15, placement estimate): SS 551 to 641 ps (skew 89.5 ps), engines within 7.4 ps; every FF limit met | `scripts/clock_tree.tcl` |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails on R14: -172.36 ps setup and -24.16 ps hold at SS, +2.23 ps setup and -53.92 ps hold at FF (func, bist); shift misses hold by 15.53 ps at FF; the paths through engine 0's pins are the worst (R12: -204.05 and -57.3 ps) | `scripts/flat_timing.py` on so-t4 and so-e4p parasitics |
| Engine starting utilization | 56% | 56.0% | so-e2 |
| Top channels | <= 10 um | 9.92 um widest | R11 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing and fill; the
engine, signed off, with its GDS, LEF and timing views for each corner; the
own checks listed under Test command, each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3. At the tile, on R14 (so-t4): setup (-104.4 ps
at SS), hold (-13.1 ps), output setup (-27.3 ps), port skew at SS
(49.6 ps), clock slew at TT (120.6 ps), 23 data slews, 26 router
violations with 2 LVS shorts and 8 supply shorts at the SRAMs' lowest rows,
two DRC rules of the grid (V6 spacing, M9 width), and the levels check,
which ran before the engine's own run on this build. The tile's clock tree
(I-4) is the main cause of its timing misses: on R14 the engines' registers
stand 67 to 129 ps after the tile's. The trunk of R15 answers it at FF and
for the engines, but not yet for latency and skew at SS, and is not routed.
The ECO stage's detailed route takes the whole tile and is off. Two
mutants survive the tile's bench in so-t4 and still need a test that
catches them: `u_engine0.u_qk.last_parity` stuck at 0 (the engine's query
release select) and `u_out.u_norm.rest[16]` stuck at 1. The
virus-to-workload power ratio (I-2, 1.170 and 1.192) and the minimum length
of a core reset (I-9) are open.

## RTL freeze

The RTL was frozen at the first pass to GDS, after the direct `rst_n` gate
of the ready and valid pins (design review I-1) and the port logic's count
of transfers with the ready gated by the synchronizer alone (I-5). One change
since then had a failing test as its reason: the engine's `weight_latency`
assertion is armed by the first reset (I-6), because every gate-level run of
the tile failed on it before any reset. Its registers stand outside
synthesis, so the engine's netlist is unchanged. Later RTL changes need a
reason from a report, a review or a failing test. The outlines that follow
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

The last rehearsal of `.ci/run` on a clean clone (commit `efb29ac`, with an
empty HOME, `JOBS=2` and `FLOW_THREADS=3`) ended with exit 0 in 37 minutes;
the commits after it change only records, this file and `signoff/pending`.

`make signoff` builds both levels to GDS (engine views one corner a session)
and runs `signoff run` on both, then the project's own checks:

| Target | Check |
|---|---|
| `xprop` | four-state Icarus run of the gate-level tile: no control output unknown after reset |
| `scan-shift` | shifts data through every chain of the final netlists (Verilator) |
| `clock-tree` | latency and skew at both levels against the specification's tree targets |
| `flat-timing` | the assembled tile from both levels' final netlists and parasitics, every mode, SS and FF |
| `power-ratio` | virus over workload standard-cell power, SLVT share, macro power |

Each has a fault run (`xprop-faults`, `scan-shift-faults`, `flat-timing-faults`,
`power-ratio-faults`, `check-faults`) that must see it fail, and
`gds-faults` streams the tile without the engine's LEF, which must stop the
stream. `extract-faults` strips the wires of one routed net of the engine,
which must stop the flow's extraction (`flow/extract.tcl`). `ir_map.py` draws the IR maps from a sign-off run's voltages, and
`flow/picture.py --congestion` draws a global-route congestion report over
the placed layout.
