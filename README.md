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

![routed engine: K and V banks dark at the west edge, accumulators dark at the south, units coloured](runs/dat_engine.png)
![placed tile with scan: engines light grey, KV ingress blue, output path orange, cells in the channels between the engines](runs/dat_tile.png)

## Status

The design is **not signed off**. This landing takes both levels through
scan, clock trees and routing for the first time. The engine reached GDS and
one whole `signoff run` (R07); the tile reached the stages listed in R08.
The RTL is frozen (below). Each figure names its run: R-numbers are the
records in `runs/`, `so-e1` is the whole sign-off run of the routed engine
(commit `3b4e3fa`'s flow, RTL as in `3b4e3fa`), `so-t1` the tile's first
sign-off run on its R08 database (flow of `725e9a5`, RTL as in `3b4e3fa`;
the run had not finished every check when this landing was made, and what
it had not judged is listed in `signoff/pending`), and `ci` the rehearsal of
`.ci/run` on a clean clone of commit `bb4a99c` (27 minutes at 4 threads,
exit 0: model tests, both levels' design and bench, the tile's coverage and
mutants, the engine placed with scan, 16 of 16 target items, and the early
runs of both levels).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine setup at SS | WNS >= 0 at 833 ps | -15.1 ps on 4 endpoints (func, bist); shift +5.5 ns | so-e1 |
| Engine hold | >= 0 at SS, TT, FF | -5.1 ps (SS), -7.1 ps (FF) on `scan_in[3]`; 2 endpoints | so-e1 |
| Engine clock slew at TT | <= 60 ps | 79.8 ps at 36 of 8,072 clock pins | so-e1 |
| Engine skew at port registers | 5% of the period | 32.8 ps port skew, 60.1 ps over all flops | so-e1 |
| Engine static IR at virus power | <= 0.4% | 0.195% (1.36 mV), maps in `runs/dat_engine_ir_*.png` | so-e1 |
| Engine power at virus | n/a | 32.1 mW, of which macros 11.1 mW and clock 7.0 mW | so-e1 |
| Engine DRC, LVS, equivalence, RTL match | clean | pass | so-e1 |
| Engine routing | no violation | 2 M4 spacing at stacked banks, 8 rail shorts at accumulators | so-e1 |
| BIST on the final netlist | passes | engine's final netlist: all 32 gate-level runs pass (8 runs, 4 starts) | so-e1 |
| Tile setup | WNS >= 0 at 833 ps | -172.9 ps at SS on 316 endpoints (register file) | so-t1 |
| Tile hold | >= 0 | -287.7 ps (SS), -277.7 ps (FF), up to 1,220 endpoints | so-t1 |
| Tile skew at port registers | 41.7 ps | 73.2 ps on 706 of 976 port registers | so-t1 |
| Tile routing | no overflow, no violation | 22,555 overflowing edges; route stopped at 6,711 violations | R08 |
| Static IR, top, at virus power | <= 2.0% | 1.31% VDD, 1.59% VSS (engines at their own run's 32.1 mW), maps in `runs/dat_tile_ir_*.png` | so-t1 |
| Tile LVS | clean | not traced: the mirrored engines stand 1.212 um off in the GDS | so-t1 |
| Tile gate-level bench | passes | fails: engine 2's `weight_latency` assertion with the tile as gates, cause not found | so-t1 |
| Tile netlist against RTL | equal | 56 of 4,713 registers differ, all in `u_out.u_square`; final equals synthesized | so-t1 |
| Virus power over workload | >= 1.3 | engine 1.171 (21.64 against 18.48 mW), tile's own cells 1.153 (7.63 against 6.62 mW), both routed | `scripts/power_ratio.py` on R07/R08 |
| SLVT share | <= 32% of cells | 0.1% engine, 0.01% tile | `scripts/power_ratio.py` |
| Macro power | 10.0 mW engine, 45.0 mW tile | 10.00 and 45.00 mW from the configuration | `scripts/power_ratio.py` |
| Scan chains | <= 1,500 flops, no clock mixing | 28 chains shift correctly in the final netlists of both levels: 24 engine chains of 1,345 or 1,346, three of 1,435 and the ring's 165 | `scripts/scan_shift.py` on R07/R08 |
| No control output unknown after reset | 0 | 0 of 101 signals unknown on cycles 1 to 200 (final netlists of both levels, Icarus) | `scripts/xprop.py` on R07/R08 |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS: 250.9 to 325.6 ps, skew 74.7 ps | `scripts/clock_tree.tcl` (so-e1 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | SS: 537.1 to 929.7 ps, skew 392.5 ps, engines 21.9 to 83.5 ps off | `scripts/clock_tree.tcl` (so-t1 parasitics) |
| Engine starting utilization | 56% | 56.0% | ci |
| Top channels | <= 10 um | 9.92 um widest | R06 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.19 - 128 = 0.19 at 2 lanes | so-e1 |
| Bench, mutants at the tile | 85% and 70% | pass | ci |
| Mutants at the engine | 85% and 70% | 25 of 30 and 13 of 20 | so-e1 |
| Coverage | 90% lines and branches | 99.8% and 99.6% at the tile, 100% at the engine | ci, so-e1 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing and fill; the
engine's GDS, LEF and timing views for each corner; the own checks listed
under Test command, each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3: the engine's near misses (setup, hold, clock slew,
nine slews at FF, two spacing violations and eight rail shorts), the
engine's mutant bars, the virus-to-workload ratio, and the tile, whose
channels overflow at global route, whose clock tree leaves hold badly missed,
whose mirrored engines do not match in LVS, whose gate-level bench fails
on an engine assertion and whose synthesized netlist differs from the RTL
in 56 registers of the RMS square unit. The top's static IR at virus power passes (1.59%
against 2.0%). Flat timing of the assembled tile has not been run, because
it reads the tile's finished sign-off run.

## RTL freeze

The RTL is frozen at this landing. Its last changes were the direct
`rst_n` gate of the ready and valid pins (design review I-1) and, called for
by the tile's crossings check, the port logic's count of transfers with the
ready gated by the synchronizer alone (I-5). With I-5 the tile's design,
bench (12 of 12 runs), coverage and mutants pass; the tile's layout of this
landing (R08, so-t1) was built from the RTL before I-5. Later RTL changes need a
reason from a report, a review or a failing test. The outlines that follow
from the frozen netlists are derived in the specification (Section 6.3).

| Level | Outline | Die area | Starting utilization |
|---|---|---|---|
| `dat_engine` | 139.536 x 169.290 um | 23,622 um2 | 56.0% |
| `dat_tile` | 292.464 x 500.580 um | 146,402 um2 | 70.1% (56% would need about 182,200 um2 of core, see Section 6.3) |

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
`power-ratio-faults`, `check-faults`) that must see it fail. `ir_map.py`
draws the IR maps from a sign-off run's voltages.
