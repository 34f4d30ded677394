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
![placed tile of R25, whose placement R26b keeps: engines light grey, KV logic blue in the north band and along the lower engines' north edges, output path orange in the south band and up the middle channel, kept thin where the channels meet](runs/dat_tile.png)

## Status

**The design is not signed off.** The engine that the committed flow builds
passes the sign-off command; the tile that it builds has not been through
it, and the tile figures in the table below belong to R26b (the global
route's to R27 too), a layout that the committed flow does not build again.

* Engine: R27, built by `make signoff`'s own targets from an empty build
  folder at commit `936f728` (8 threads), is R23's engine to the last
  figure: `so-e11` (`signoff run signoff/dat_engine.toml -j 4 --record`,
  excerpt in `runs/so_e11_engine.txt`) ended `SIGNOFF PASS` with 27 checks,
  and every figure it wrote to `runs/signoff.csv` equals `so-e10`'s.
* Tile: a clean checkout of commit `55773e7` stopped in the fifth ECO round
  (`tile-eco5`) on a router violation between a net and a supply that lay
  on the net's wire, not at one of its pins. Since `936f728` that round
  lays such a net anew, and the clock cells that the threshold-voltage
  steps take to SL are found on the database rather than named from an
  earlier layout (record `runs/r27_clean_rebuild.rst`). R27's tile, from
  the same empty folder, matches R25's placement (-91.1 ps, 71.0%) but not
  its later stages (global route -27.0 ps at SS against -21.7 ps, 51
  router violations against 57). When this README was written R27's tile
  had run through its third ECO round (108 router violations against R25's
  25; setup -74.0 ps at SS in the flow's mode) and the first
  threshold-voltage step, and was in the fourth round;
  the fifth round's new branch has run only on made-up violations
  (`runs/probes/eco5_cases_probe.tcl`), and no sign-off run or own check
  has run on R27's tile.
* R26b (record `runs/r26_engine_pin_repeaters.rst`) was built in a build
  folder whose tile stages up to the threshold-voltage step in func mode
  were R25e's, made by earlier flows; it passed the sign-off command
  (`so-t24`, 29 checks, excerpt in `runs/so_t24_tile.txt`), and on it two
  of the project's own checks fail, each in `signoff/pending`: the tile's
  clock tree at SS (646.8 ps and skew 121.5 ps against 500 and 80) and the
  virus-to-workload power ratio (1.179 and 1.170 against 1.3).

Each figure names its run: R-numbers are the records in `runs/` (R20 for
the outlines, R23 and R27 for the engine, R26 and R27 for the tile);
`so-e10` and `so-e11` are the engine's whole sign-off runs on R23 and R27;
`so-t23` the tile's whole run on R26; `so-t24` the tile's whole run on
R26b; and `ci` the rehearsal of `.ci/run` on a clean clone (see Test
command). `runs/runs.rst` lists every earlier run with its record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks, on R23's engine and on R27's, built again from an empty folder | so-e10, so-e11 |
| Engine setup at SS | WNS >= 0 at 833 ps | +8.9 ps | so-e10, so-e11 |
| Engine hold | >= 0 at SS, TT, FF | +2.29 ps worst (FF) | so-e10, so-e11 |
| Engine static IR at virus power | <= 0.4% | 0.3996% VDD (2.797 mV); earlier maps in `runs/dat_engine_ir_*_so_e8.png` | so-e10, so-e11 |
| Engine power at virus | n/a | 32.12 mW | so-e10, so-e11 |
| Engine DRC, LVS, routing, equivalence, RTL match, gate-level bench with BIST, mutants, coverage | clean, 85% and 70% mutants, 90% coverage | pass (mutants 93.3% and 75.0%, lines and branches 100%) | so-e10, so-e11 |
| Engine timing views against the routed engine | no input check better in the view | 594 checks at SS, TT and FF, 0.00 ps apart; the unpadded model reads hold 11.71 ps better at FF and fails | `make view-check`, `make view-check-faults` on R23 |
| Tile timing views against the routed tile | no input check better in the view | 1,588 checks at SS, TT and FF, 0.00 ps apart | `make view-check-tile-*` on R26b |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e10, so-e11 |
| Tile function checks, gate-level bench with BIST, equivalence, RTL match, crossings | pass, 85% and 70% mutants, 90% coverage | pass: bench 13 items on RTL, 18 on the synthesized and final netlists; mutants 96.7% (29 of 30; survivor 21, proved to change no output by `make mutant-proofs`) and 100% (20 of 20); lines 99.8%, branches 99.6% | so-t24 |
| Tile global route | no overflow | 0 overflowing edges, -21.7 ps at SS in the flow's own mode (R24, with the slew limit at the engines' pins in placement: 136 edges); R27: 0 edges, -27.0 ps | R25a, R27 |
| Tile detailed route | no violation | pass (the router: 57 after the route; 57, 26, 25, 5, 0, 1 and 1 after the seven ECO rounds, the last two a spacing to a guard that is removed after the route) | so-t24, R26 |
| Tile setup | WNS >= 0 at 833 ps | +9.7 ps at SS in func and bist (`u_engine0/scan_out[5]` to `scan_out[5]`; inputs +10.7 ps, `kv_scale[29]` to `u_kv/port_scale[29]`); TT +90.0 ps, FF +133.1 ps, shift +625.6 ps at SS | so-t24 |
| Tile hold | >= 0 | +7.5 ps worst (FF, `u_out/gen_word[1].part_data[19]` into the output buffer), +33.7 ps at SS, +19.7 ps at TT | so-t24 |
| Tile skew at port registers | 41.7 ps | 39.9 ps worst (FF, `u_kv/port_data[155]`), 28.8 ps at SS, 34.3 ps at TT (so-t23 on R26: 43.6 ps at FF, fail) | so-t24 |
| Tile clock slew at TT | <= 60 ps | 54.0 ps worst (`u_engine2_collar_stage.command_write`), 0 of 4,900 clock pins over | so-t24 |
| Tile data slew | <= 320 ps | standard-cell pins: pass, 301.5 ps worst at SS (`place7981/A`); engine input pins: pass, 291.1 ps worst at SS and 265.2 ps at FF (`u_engine2/kv_scale[11]`; R25e: 366.0 ps at `kv_scale[3]`) | so-t24, `make engine-pin-slew` on R26b |
| Static IR, top, at virus power | <= 2.0% | 1.35% VDD (9.45 mV, inside engine 0), 1.29% VSS (9.04 mV, at `clk_region_middle`); R23jG's maps in `runs/dat_tile_ir_*_so_t19.png` | so-t24 |
| Tile LVS, DRC | clean | pass: 0 shorts, 0 of 32,954 nets open; DRC 0 violations | so-t24 |
| Virus power over workload | >= 1.3 | fails: engine 1.170 (21.618 against 18.476 mW), tile's own cells 1.179 (7.376 against 6.256 mW) | `scripts/power_ratio.py` on R26b |
| SLVT share | <= 32% of cells | 0.26% engine, 2.60% tile (813 of 31,311 cells) | `scripts/power_ratio.py` on R26b |
| Macro power | 10.0 mW an engine, 45.0 mW the tile | 10.00 and 45.00 mW | `scripts/power_ratio.py` on R26b |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072); tile: 29 chains of up to 1,346 flops (37,172 with the engines'); all shift correctly | `scripts/scan_shift.py` on R23 and R26b |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R26b |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.4 to 299.0 ps, skew 52.6 ps; FF 139.9 to 181.4 ps, skew 41.4 ps: pass | `scripts/clock_tree.tcl` (so-e10 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | fails at SS: registers 525.2 to 646.8 ps (skew 121.5 ps), engines 5.7 to 12.8 ps from the mean; FF passes: 309.4 to 389.0 ps (skew 79.6 ps) | `scripts/clock_tree.tcl` (so-t24 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | pass: setup +8.48 ps at SS in func and bist (into engine 3's query registers), hold +6.79 ps at SS and +2.29 ps at FF (inside the engines), FF setup +133.11 ps, shift met (R25e: -6.83 ps, design review I-15) | `scripts/flat_timing.py` on so-t24 and so-e10 parasitics |
| Engine starting utilization | 56% | 56.0% | R20 |
| Top channels | <= 10 um | 9.92 um widest | R20 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the engine's flow from synthesis to GDS and views, rebuilt from an empty
folder to the same figures (R27) and through the sign-off command (so-e10,
so-e11); R26b, built by the tile's flow (scan, clock trees, routing, fill,
seven ECO rounds and threshold-voltage steps on the routed database, the
last on flat timing of the assembled tile) over stages of earlier flows,
through the sign-off command (so-t24); timing views for each corner of
both levels, each view checked against its routed block; the own checks
listed under Test command, each seen to fail on a planted fault.

What is open: the tile's flow from an empty folder to GDS, which R27 is
running through, and the sign-off command and own checks on the tile that
it builds (record R27); and what is listed in `signoff/pending`, one row a miss, and
in the design review's Section 3: the tile's clock tree at SS, which
threshold-voltage swaps on the routed tree cannot meet (record R26,
Section 6) and which needs the clock tree stage and a new layout, and the
virus-to-workload power ratio, which needs clock gating in the RTL. The
gate moves of `flow/clock_gates_eco.tcl` stay in the tree, off by default;
they ran in R24 (commit `cafb113`).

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

The last rehearsal of `.ci/run` on a clean clone (commit `eafa5ff`, with an
empty HOME, `JOBS=4` and `FLOW_THREADS=4`, while the tile's flow ran beside
it) ended with exit 0 in 22 minutes; the commits after it change only the
README and the R27 record.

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
