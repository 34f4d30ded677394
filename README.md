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
![placed tile of R11, which R12 keeps: engines light grey, KV registers blue along the engines' north edges, output path orange](runs/dat_tile.png)

## Status

The engine is **signed off**: `signoff run` on its second routed pass
(R10) ended `SIGNOFF PASS` (run `so-e2`), and again on the same flow
rebuilt from an empty build folder (run `so-e3`, R13, summary in
`runs/so_e3_engine.txt`), with so-e2's figures. The tile is **not signed off**.
Its third pass (R12) starts from R11's clock tree with the causes of R11's
misses fixed (design review I-10 to I-12): resistance-aware global routing,
extraction that reaches the timer, supply via stacks cut at the engines'
pin edges, and via cells renamed in the stream. Routed, it reads -131.0 ps
setup and -17.2 ps hold at SS in sign-off (R11: -534.8 and -398.8), with
116 router violations left after a route bounded at 11 iterations (run
`so-t3`). The RTL is frozen (below). Each figure names its run: R-numbers
are the records in `runs/`; `so-e2` is the whole sign-off run of the R10
engine with `--record` (layout built by the engine flow of commit
`10a22ab`, summary in `runs/so_e2_engine.txt`); `so-t2` the tile's sign-off
of R11, run in parts with `--only` (function checks, a timing part, and a
layout part in `runs/so_t2_r11_layout_part.txt`); `so-t3` the parts run on
R12's routed tile without its ECO stage, built by the flow of commit
`3604d86` (`make tile-final tile_ECO=`), excerpts in
`runs/so_t3_r12_layout_part.txt`; R13 the rebuild of both levels from an
empty build folder (record `runs/r13_rebuild.rst`): the engine to GDS and
so-e3, the tile to global route, where it reads as R12 did (-89.8 ps setup
at SS, -10.5 ps hold at FF, stage for stage the same); the tile was not
routed again; and `ci` the rehearsal of `.ci/run` on a clean clone of
commit `6d2db98` (36 minutes at 3 threads with `JOBS=2`, exit 0: model
tests, both levels' design and bench, the tile's coverage and mutants, the
engine placed with scan, the target checks and the early runs of both
levels; later commits change only documents, records and
`signoff/pending`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks (so-e2); PASS, 28 checks on the rebuild (so-e3) | so-e2, so-e3 |
| Engine setup at SS | WNS >= 0 at 833 ps | +19.2 ps (func, bist); shift +5.5 ns | so-e2 |
| Engine hold | >= 0 at SS, TT, FF | +8.3 ps (SS), +6.0 ps (TT), +0.5 ps (FF) | so-e2 |
| Engine clock slew at TT | <= 60 ps | 38.5 ps | so-e2 |
| Engine skew at port registers | 5% of the period | 19.1 ps port skew, 35.4 ps over all flops | so-e2 |
| Engine static IR at virus power | <= 0.4% | 0.272% (1.90 mV), maps in `runs/dat_engine_ir_*_so_e2.png` (R07's in `runs/dat_engine_ir_*.png`) | so-e2 |
| Engine power at virus | n/a | 32.1 mW, of which macros 11.1 mW and clock 7.0 mW | so-e2 |
| Engine DRC, LVS, routing, equivalence, RTL match | clean | pass, no router violation | so-e2 |
| BIST on the final netlist | passes | engine's final netlist: all gate-level runs pass | so-e2 |
| Mutants at the engine | 85% and 70% | 29 of 30 (96.7%) and 15 of 20 (75%) | so-e2 |
| Coverage | 90% lines and branches | 100% and 100% at the engine; 99.8% and 99.6% at the tile | so-e2, so-t2 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e2 |
| Tile function checks | pass | design, bench (12 of 12 runs), coverage 99.8% lines and 99.6% branches, mutants 93.3% and 95%, size (15,709 cells): pass | so-t2 (function part) |
| Tile global route | no overflow | 0 overflowing edges on the first route (R08: 22,555); the second route after repair was not reported with its overflow | R12 |
| Tile detailed route | no violation | 116 router violations after the bound of 11 iterations: 43 M6 shorts at the left engines' east edges, the rest on M2 to M4 near (111, 498) um at the north edge; none on M5 (R11: 93, all on M5) | R12, so-t3 |
| Tile setup | WNS >= 0 at 833 ps | -131.05 ps at SS on 129 of 10,679 endpoints (u_bist.collar_select to KV slice 2), -8.8 ps at TT on 1; output ports -29.0 ps at SS on 7 of 340 (R11: -534.8 ps) | so-t3 |
| Tile hold | >= 0 | -17.2 ps at SS (24 endpoints), -13.0 ps at TT (22), -16.7 ps at FF (36); output hold passes (R11: -398.8 ps) | so-t3 |
| Tile skew at port registers | 41.7 ps | 46.4 ps at SS (2 of 976 registers over, u_out/u_scale/zero_2 early); TT and FF pass (R11: 76.5 ps, 196 over) | so-t3 |
| Static IR, top, at virus power | <= 2.0% | 1.236% VDD (8.65 mV), 1.305% VSS (9.14 mV), maps in `runs/dat_tile_ir_*_so_t3.png` (R11: 2.79% and 3.38% at one clock buffer; first pass's maps in `runs/dat_tile_ir_*.png`) | so-t3 |
| Tile LVS, DRC, gate-level bench, RTL match | clean | gate-level bench with BIST and RTL match pass on R11 and R12; LVS: the engine is drawn as in its library since the stream renames the top's via cells (R11 failed it), 13 shorts left, the router's; DRC: see below | so-t2, so-t3 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.597 against 18.461 mW, R10), tile's own cells 1.192 (7.436 against 6.237 mW, R11) | `scripts/power_ratio.py` on R10/R11 |
| SLVT share | <= 32% of cells | 0.1% engine (R10, placed), 0.01% tile (R08) | `scripts/check_targets.py`, `scripts/power_ratio.py` |
| Macro power | 10.0 mW engine, 45.0 mW tile | 10.00 and 45.00 mW from the configuration | `scripts/power_ratio.py` on R07/R08 |
| Scan chains | <= 1,500 flops, no clock mixing | engine R10: 6 chains of 1,345 or 1,346 shift correctly in the final netlist; tile: 28 chains (36,755 scan flops with the engines') shift correctly on R11 and R12 | `scripts/scan_shift.py` |
| No control output unknown after reset | 0 | 0 of 101 signals on R11 and on R12 | `scripts/xprop.py` |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS: 246.8 to 297.0 ps, skew 50.1 ps; FF skew 43.2 ps: pass | `scripts/clock_tree.tcl` (so-e2 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | fails on R12 at SS (so-t3 parasitics): flops 488.9 to 733.9 ps (skew 245.0 ps), engines' pins 408.9 to 477.4 ps, 73.2 to 141.7 ps from the flops' mean; landing-buffer SRAMs 104 to 108 ps off | `scripts/clock_tree.tcl` |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails on R12: -204.05 ps setup and -30.8 ps hold at SS, -25.7 ps setup and -57.3 ps hold at FF (func, bist); shift meets setup, misses hold by 35.8 ps at FF; paths through the engines' pins are the worst (R11: -524.5 ps and -415.9 ps) | `scripts/flat_timing.py` on so-t3 and so-e2 parasitics |
| Engine starting utilization | 56% | 56.0% | so-e2 |
| Top channels | <= 10 um | 9.92 um widest | R11 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing and fill; the
engine, signed off, with its GDS, LEF and timing views for each corner; the
own checks listed under Test command, each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3. At the tile: setup (-131.05 ps at SS), hold
(-17.2 ps), output setup (-29.0 ps), port skew at SS (46.4 ps), clock slew
at TT (109.4 ps) and 19 data slews on R12 as routed; the ECO stage that
repairs them on the routed database (setup, batched hold buffers, port
registers' clock arrival, clock drivers beside the straps) ran after this
judgment and is not judged (its search for port registers now walks the
netlist with the scan ports and finds the 976 that sign-off counts, with
the early `u_out/u_scale/zero_2` that R12's search missed; run only on
R13's placement); 116 router violations and with them 13 LVS
shorts; DRC not judged on R12 (its run was stopped after 57 of 306 windows); no whole recorded run. The
tile's clock tree (I-4): flops spread over 245 ps and the engines sit 73 to
142 ps early. The virus-to-workload power ratio (I-2, 1.170 and 1.192) and
the minimum length of a core reset (I-9) are open.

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
