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
![placed tile of R24: engines light grey, KV logic blue in the north band and along the lower engines' north edges, output path orange in the south band and up the middle channel, kept thin where the channels meet](runs/dat_tile.png)

## Status

The figures here come from R24 (record `runs/r24_engine_boundary.rst`):
the tile that `make tile-final FLOW_THREADS=8` builds at commit `cafb113`
(at later commits with `tile_ENGINE_PIN_SLEW=250`), rebuilt from placement
in a build folder whose engine, engine views and tile synthesis were
current, and R23's engine (record `runs/r23_rebuild_views.rst`), whose
build, views and SDC are unchanged. Since commit `c443215` the flow's
default leaves out the slew limit at the engines' pins in placement, which
caused R24's routing failure; that default has been judged at global route
and detailed route only (R24t1, run with a limit that no net reaches: no
overflow, -21.7 ps at SS, 57 router violations against R24's 163) and is
not built to GDS.

The design is **not signed off**. The engine passed the sign-off command
(`so-e10`: `signoff run signoff/dat_engine.toml -j 4 --record`, 27 checks,
excerpt in `runs/so_e10_engine.txt`). The tile R24 fails it: the whole run
`so-t20` (`signoff run signoff/dat_tile.toml -j 8 --record`, excerpt in
`runs/so_t20_tile.txt`) ended `SIGNOFF FAIL` with 23 checks passed and
routing, DRC, LVS, slack, clocks and electrical failed. Every miss stands
in `signoff/pending`:

- Routing: 146 rule violations and 19 shorts in the middle channel and at
  the engines' edges beside it (x 128 to 160 um, y 180 to 350 um), where
  R24's global route overflowed 136 edges; LVS finds 2 of the shorts on the
  supplies, and the DRC deck 8 M6.AUX.3 markers there.
- Setup -57.8 ps at SS in func and bist (`kv_data[428]` to
  `u_kv/port_data[428]`, 99 endpoints); clock slew 103.4 ps at TT on 39
  clock pins; port skew 44.7 ps on 2 port registers; one data pin at
  333.1 ps.
- Of the project's own checks, flat timing (setup -19.01 ps and hold
  -6.56 ps at SS), the tile's clock tree (SS 560.4 to 705.5 ps, skew
  145.0 ps; FF skew 108.4 ps) and the power ratio (tile 1.182, engine
  1.170, against 1.3) fail. The engine pin slew check passes (worst
  288.9 ps against 320 ps), as do scan shift, four-state and the view
  check.

The layout before R24, R23jG, passed the sign-off command (`so-t19`, 29
checks) but failed the engine pin slew check (111 pins over 320 ps, up to
1,384 ps), flat timing (setup -151.47 ps) and the clock tree, and was not
what `make` builds: its stamps predated the SDC of commit `fc9410f`. R24
holds the engines' pins within the limit, which flat timing and the pin
check show; two trials at global route (record R24, Section 7) trace its
overflow to the slew limit in placement, which the flow's default now
leaves to the ECO rounds.

Each figure names its run: R-numbers are the records in `runs/` (R20 for
the outlines, R23 for the engine, R24 for the tile); `so-e10` is the
engine's whole sign-off run on R23; `so-t19` the tile's whole run on
R23jG; `so-t20` the tile's whole run on R24; and `ci` the rehearsal of
`.ci/run` on a clean clone (see Test command). `runs/runs.rst` lists every
earlier run with its record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks, on R23's engine | so-e10 |
| Engine setup at SS | WNS >= 0 at 833 ps | +8.9 ps | so-e10 |
| Engine hold | >= 0 at SS, TT, FF | +2.29 ps worst (FF) | so-e10 |
| Engine static IR at virus power | <= 0.4% | 0.3996% VDD (2.797 mV); earlier maps in `runs/dat_engine_ir_*_so_e8.png` | so-e10 |
| Engine power at virus | n/a | 32.12 mW | so-e10 |
| Engine DRC, LVS, routing, equivalence, RTL match, gate-level bench with BIST, mutants, coverage | clean, 85% and 70% mutants, 90% coverage | pass (mutants 93.3% and 75.0%, lines and branches 100%) | so-e10 |
| Engine timing views against the routed engine | no input check better in the view | 594 checks at SS, TT and FF, 0.00 ps apart; the unpadded model reads hold 11.71 ps better at FF and fails | `make view-check`, `make view-check-faults` on R23 |
| Tile timing views against the routed tile | no input check better in the view | 1,588 checks at SS, TT and FF, 0.00 ps apart | `make view-check-tile-*` on R24 |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e10 |
| Tile function checks, gate-level bench with BIST, equivalence, RTL match, crossings | pass, 85% and 70% mutants, 90% coverage | pass: bench 13 items on RTL, 18 on the synthesized and final netlists; mutants 96.7% (29 of 30; survivor 21, proved to change no output by `make mutant-proofs`) and 100% (20 of 20); lines 99.8%, branches 99.6% | so-t20 |
| Tile global route | no overflow | fails: 136 overflowing edges (M4 90, M6 46) in the middle channel and the west engines' outline beside it, -237.7 ps at SS in the flow's own mode; without the slew limit in placement, the flow's default since `c443215`: 0 edges, -21.7 ps | R24a, R24t1 |
| Tile detailed route | no violation | fails: 146 rule violations and 19 shorts at the middle channel's engine edges (the router: 163 after the route, 153, 168, 148 and 186 after the four ECO rounds) | so-t20, R24 |
| Tile setup | WNS >= 0 at 833 ps | fails: -57.8 ps at SS in func and bist (`kv_data[428]` to `u_kv/port_data[428]`, 99 of 11,482 endpoints); TT +70.2 ps, FF +101.2 ps, shift +621.4 ps at SS | so-t20 |
| Tile hold | >= 0 | +8.4 ps worst (FF), +29.4 ps at SS, +19.8 ps at TT | so-t20 |
| Tile skew at port registers | 41.7 ps | fails: 44.7 ps at SS in func and bist (`u_reset.u_south_port_sync.stage2`, 2 of 973 registers); TT 41.1 ps, FF 38.6 ps | so-t20 |
| Tile clock slew at TT | <= 60 ps | fails: 103.4 ps at `u_kv/engine_kv_valid[2]`, 39 of 4,900 clock pins over | so-t20 |
| Tile data slew | <= 320 ps | standard-cell pins: fails, 333.1 ps at `place7845/A` at SS (one pin); engine input pins: 288.9 ps worst at SS and FF, pass | so-t20, `make engine-pin-slew` on R24 |
| Static IR, top, at virus power | <= 2.0% | 1.35% VDD (9.45 mV, inside engine 0), 1.54% VSS (10.8 mV at `clk_region_middle`); R23jG's maps in `runs/dat_tile_ir_*_so_t19.png`, before the junction's stacks came back `_so_t16.png` | so-t20 |
| Tile LVS, DRC | clean | fails: 2 shorts of the supplies to router violations' nets, 0 of 35,291 nets open; DRC 258 rules, 8 M6.AUX.3 markers at the west engines' east edge | so-t20 |
| Virus power over workload | >= 1.3 | fails: engine 1.170 (21.618 against 18.476 mW), tile's own cells 1.182 (7.499 against 6.347 mW) | `scripts/power_ratio.py` on R24 |
| SLVT share | <= 32% of cells | 0.26% engine, 2.82% tile | `scripts/power_ratio.py` on R24 |
| Macro power | 10.0 mW an engine, 45.0 mW the tile | 10.00 and 45.00 mW | `scripts/power_ratio.py` on R24 |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072); tile: 29 chains of up to 1,346 flops (37,172 with the engines'); all shift correctly | `scripts/scan_shift.py` on R23 and R24 |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R24 |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.4 to 299.0 ps, skew 52.6 ps; FF 139.9 to 181.4 ps, skew 41.4 ps: pass | `scripts/clock_tree.tcl` (so-e10 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | fails: SS registers 560.4 to 705.5 ps (skew 145.0 ps), engines 43.1 to 52.8 ps from the mean; FF 323.7 to 432.1 ps (skew 108.4 ps), engines within 21.5 ps | `scripts/clock_tree.tcl` (so-t20 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails: setup -19.01 ps at SS in func and bist (engine 0's scan flops to `scan_out[1]`), hold -6.56 ps at SS (through engine 1's pins); FF met in every mode (hold +1.49 ps), shift met | `scripts/flat_timing.py` on so-t20 and so-e10 parasitics |
| Engine starting utilization | 56% | 56.0% | R20 |
| Top channels | <= 10 um | 9.92 um widest | R20 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing, fill, four
ECO rounds on the tile and a threshold-voltage step on the routed database;
the engine through the sign-off command (so-e10); GDS, LEF and timing views
for each corner of both levels, each view checked against its routed block;
slew at the engines' input pins within 320 ps; the own checks listed under
Test command, each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3: the tile's sign-off (routing, DRC, LVS, setup,
clock slew, port skew and one data slew on R24), flat timing at SS, the
tile's clock tree and the virus-to-workload power ratio. The flow's
default since `c443215` has not been built past detailed route. The tile's fifth
ECO round (`flow/eco5_tile.tcl`, supply-pin nudges) stays in the tree
outside the chain to GDS; it ran on R23jG with the flow of commit
`3f563c1`, and stopped on R24 (record R24, Section 3).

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
it. A further change had failing tests as its reason: the output path's RMS
factor took the integer part of the root, up to several percent off, so
the squarer now takes all of `X`, the sum is exact and the root keeps 25
bits (commits `eef478b` and `2c79222`, record R23). With it the tile's own
core flops outgrew three chains of 1,500, so the top has a fourth core
chain on scan bit 28 (commit `67352b8`). Both are tile changes; the
engine's RTL is unchanged. Later RTL changes need a reason from a report,
a review or a failing test. The outlines that follow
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

The last rehearsal of `.ci/run` on a clean clone (commit `cafb113`, with an
empty HOME, `JOBS=4` and `FLOW_THREADS=4`) ended with exit 0 in 16 minutes.
The commits after it change the records, the documents, `signoff/pending`,
the own checks' `clock-tree` target and the tile flow's defaults, which the
rehearsal does not run past synthesis.

`make signoff` builds both levels to GDS and their timing views (one corner
a session, from the final databases on extracted wires), runs `signoff run`
on both, then the project's own checks:

| Target | Check |
|---|---|
| `xprop` | four-state Icarus run of the gate-level tile: no control output unknown after reset |
| `scan-shift` | shifts data through every chain of the final netlists (Verilator), and proves that the scan inputs reach only SI pins and scan outputs and that every scan flop's SE comes from `scan_en`, which the func and bist modes' cut of the scan inputs' setup rests on |
| `clock-tree` | latency and skew at both levels against the specification's tree targets |
| `flat-timing` | the assembled tile from both levels' final netlists and parasitics, every mode, SS and FF |
| `engine-pin-slew` | slew at every input pin of the four engines except `clk`, which the clock trees cover, against the 320 ps data slew limit of the kit's cells (their Liberty max_transition), at SS and FF in func mode on the tile's extracted parasitics |
| `power-ratio` | virus over workload standard-cell power, SLVT share, macro power |
| `mutant-proofs` | SymbiYosys proofs that two of the tile's surviving mutants change no output, each with a twin that must fail |
| `view-check` | every data input's setup and hold through each level's timing view against the routed block, with the same SDC and derates, at SS, TT and FF |

Each has a fault run (`xprop-faults`, `scan-shift-faults`, `flat-timing-faults`,
`engine-pin-slew-faults`, `power-ratio-faults`, `check-faults`, `view-check-faults`)
that must see it fail, and
`gds-faults` streams the tile without the engine's LEF, which must stop the
stream. `extract-faults` strips the wires of one routed net of the engine,
which must stop the flow's extraction (`flow/extract.tcl`). The slew check's
fault run reads the tile once without its SPEF and once with the parasitics of
one engine input net removed, and both runs must fail. `ir_map.py` draws the IR maps from a sign-off run's voltages, and
`flow/picture.py --congestion` draws a global-route congestion report over
the placed layout.

`make handoff` collects each level's GDS, netlist, LEF and timing views in
`build/handoff` with their checksums.
