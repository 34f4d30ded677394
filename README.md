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
The tile is **not signed off**. Its fifth pass (R16, flow of commit
`3eab88d` with the tile's ECO off) is the first routed with the tile's own
clock trunk. Its whole run `so-t5` (`signoff run signoff/dat_tile.toml -j 8
--record`, excerpt in `runs/so_t5_tile.txt`) ended `SIGNOFF FAIL`; setup
misses by 202.3 ps and hold by 28.0 ps at SS, 212 router violations are
left, and LVS finds 12 shorts, most of them in the crowded north band by
the KV and query pins. Each figure names its run: R-numbers are the records
in `runs/`; `so-e2` to `so-e5` are the engine's whole sign-off runs on R10,
R13, R14 and R16; `so-t3` the parts run on R12's routed tile; `so-t4` and
`so-t5` the whole runs on R14 and R16; `so-t5ir` and `so-t5l` the drop and
levels checks of R16's tile run again alone (`--only ir`, `--only levels`);
and `ci` the rehearsal of `.ci/run`
on a clean clone (see Test command).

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
| Coverage | 90% lines and branches | pass at both levels | so-e5, so-t5 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e5 |
| Tile function checks | pass | design, bench (12 of 12 runs), gate-level bench with BIST (16 of 16), coverage, mutants 28 of 30 and 19 of 20 (survivors 20 and 21 proved to change no output by `make mutant-proofs`; survivor 99 changes `out_last` only while `out_valid` is low, where the interface leaves it undefined), size, equivalence, crossings, RTL match: pass | so-t5 |
| Tile global route | no overflow | 0 overflowing edges | R16 |
| Tile detailed route | no violation | 212 router violations after the bound of 11 iterations, 97 of them at x 60 to 80 um, y 480 to 500 um by the north-edge pins, where 5,299 of the tile's 7,941 hold buffers stand; 25 V6 cut shorts at the engines' edge-strip blockage | R16, so-t5 |
| Tile setup | WNS >= 0 at 833 ps | -202.3 ps at SS on 492 of 10,679 endpoints (scan_in[2] to engine 0's scan input; u_bist.collar_select to KV slice 2 at -165.7 ps), -55.6 ps at TT; output -4.0 ps (rst_n to q_ready) | so-t5 |
| Tile hold | >= 0 | -28.0 ps at SS (39 endpoints), -21.1 ps at TT (47), -20.1 ps at FF (90), all engine 1's out_data to the output intake registers | so-t5 |
| Tile skew at port registers | 41.7 ps | 54.5 ps at SS (49 of 976 registers over, u_query.q_ready_reg early) | so-t5 |
| Tile clock slew at TT | <= 60 ps | 72.0 ps on 27 of 4,483 clock pins (R14: 120.6 ps) | so-t5 |
| Tile data slew | <= 320 ps | 28 pins over at SS (place8371/A 470 ps), 5 at TT and FF | so-t5 |
| Static IR, top, at virus power | <= 2.0% | 2.065% VSS (14.5 mV, at the trunk's middle-band root in the channel between the engine columns), 1.352% VDD, with the feed points on the three M9 straps under each pad; maps in `runs/dat_tile_ir_*_so_t5.png` (so-t4's, 1.300%, in `runs/dat_tile_ir_*_so_t4.png`) | so-t5ir |
| Tile LVS, DRC | clean | LVS: 12 shorts, VDD and VSS among them, at the north-band router violations; DRC on 306 of 1,530 windows: M4.S.2 10, V4.S.1-2-3 3 at the north band, M6.AUX.3 2 at engine 2's edge; the grid's V6.S and M9.W markers of so-t4 are gone; levels passes when run after so-e5 (so-t5l) | so-t5 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.637 against 18.493 mW), tile's own cells 1.212 (7.641 against 6.307 mW) | `scripts/power_ratio.py` on R16 |
| SLVT share | <= 32% of cells | 0.24% engine, 3.41% tile | `scripts/power_ratio.py` on R16 |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072) shift correctly; tile: 28 chains (36,755 scan flops with the engines') shift correctly, longest 1,434 | `scripts/scan_shift.py` on R16 |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R16 |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.8 to 299.9 ps, skew 53.1 ps; FF latest 183.6 ps, skew 41.0 ps: pass | `scripts/clock_tree.tcl` (so-e5 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | SS: registers 464.3 to 576.5 ps (skew 112.2 ps), engines 6.2 to 25.7 ps late: fails latency and skew; FF: 285.1 to 350.0 ps, skew 64.9 ps, engines within 22.0 ps: pass (R14: SS skew 255.5 ps, engines up to 129 ps late) | `scripts/clock_tree.tcl` (so-t5 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails: -295.40 ps setup at SS (scan_in[2] into engine 0, through the tile's slow scan wire and the engine ECO's three hold buffers on that scan input), +1.02 ps hold at SS; -51.04 ps setup and -4.78 ps hold at FF (R14: -172.36 and -53.92 ps) | `scripts/flat_timing.py` on so-t5 and so-e5 parasitics |
| Engine starting utilization | 56% | 56.0% | so-e5 |
| Top channels | <= 10 um | 9.92 um widest | R16 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing, fill and a
hold ECO on the routed database; the engine, signed off, with its GDS, LEF
and timing views for each corner; the own checks listed under Test command,
each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3. At the tile, on R16 (so-t5): setup (-202.3 ps at
SS), hold (-28.0 ps), port skew (54.5 ps), clock slew at TT (72.0 ps), 28
data slews, 212 router violations with 12 LVS shorts and 15 DRC markers,
static IR on VSS (2.065% against 2%), and the clock tree's latency and skew
at SS. The trunk brought the engines within 26 ps of the
tile's registers (R14: up to 129 ps) and met every FF tree limit, but the
upper engines' clock pins, on the engine's north edge, are reached only at
the top of the trunk, so every band of the tile is delayed to 576 ps; a
clock pin on the engine's south edge, beside the trunk, is the next step
(record R16). Most router violations and LVS shorts lie in the north band,
where the repair before the tile's second route put 5,299 hold buffers
beside the KV and query pins. The tile's hold ECO, which now routes clean
on the engine, is set up but not yet run on the tile. The virus-to-workload
power ratio (I-2) is open.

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

The last rehearsal of `.ci/run` on a clean clone (commit `3fce3df`, with an
empty HOME, `JOBS=2` and `FLOW_THREADS=3`) ended with exit 0 in 45 minutes.
The commits after it change records, this file, `signoff/pending`, the
power-ratio script and the tile configuration's IR feed points with their
generator; `signoff run signoff/dat_tile.toml --early` on the changed
configuration was run again and is reported in the R16 record.

`make signoff` builds both levels to GDS (engine views one corner a session)
and runs `signoff run` on both, then the project's own checks:

| Target | Check |
|---|---|
| `xprop` | four-state Icarus run of the gate-level tile: no control output unknown after reset |
| `scan-shift` | shifts data through every chain of the final netlists (Verilator) |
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
