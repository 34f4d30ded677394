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
![placed tile of R23 (trial jD, the flow's default): engines light grey, KV logic blue in the north band and along the lower engines' north edges, output path orange in the south band and up the middle channel, kept thin where the channels meet](runs/dat_tile.png)

## Status

The figures here come from R23 (record `runs/r23_rebuild_views.rst`),
built from synthesis on a new machine whose build folder started empty.
The engine's rows are R23's engine (so-e10, flow of commit `e7ed6be`). The
tile's rows are R23jG: trial jD's layout (the flow's defaults of commit
`0033ec8`) after five ECO rounds and the threshold-voltage step of commit
`691c91d`, with its final and GDS stages.

The design is **not signed off**. Both levels passed the sign-off command:
the engine's whole run `so-e10` (`signoff run signoff/dat_engine.toml -j 4
--record`, excerpt in `runs/so_e10_engine.txt`) ended `SIGNOFF PASS` with 27
checks, and the tile's whole run `so-t19` (`signoff run
signoff/dat_tile.toml -j 7 --record`, excerpt in `runs/so_t19_tile.txt`)
ended `SIGNOFF PASS` with 29 checks on R23jG. Three of the project's own
checks fail, and they stay open in `signoff/pending`; and R23jG was not
built by `make signoff` (see below):

- Flat timing of the assembled tile misses setup at SS in func and bist by
  151.47 ps on the engine's `kv_scale` inputs and by 23.00 ps on a query
  input, and hold at SS by 8.97 ps; hold at FF at the engine boundary is met
  in flat timing (+2.29 ps) and in sign-off. The `kv_scale` nets reach
  engine 3's pins with up to 1,384 ps of slew. Sign-off judges slew at
  standard cells only, and the engine's timing view holds one scalar setup
  for each input, taken at an ideal input slew (-59.0 ps on
  `kv_scale[11]`), so the tile's run through the view reads +33.5 ps where
  flat timing carries the slew into the engine's first buffer. A trial that
  only sized those nets' drivers read -26.41 ps (record R23, Section 11);
  the long nets need repeaters too.
- The tile's clock tree at SS: registers 497.0 to 648.4 ps, skew 151.3 ps,
  against the specification's 500 ps and 80 ps (FF passes).
- The virus draws 1.170 times the workload's cell power in the engine and
  1.175 in the tile's own cells, under 1.3 (design review I-2).

The tile's timing views, written from R23jG's final database at SS, TT and
FF, read every input check as the routed tile does (1,588 checks a corner,
0.00 ps apart). The tile's flow stamps predate commit `fc9410f`, whose SDC
finds a chain's clock and the reset endpoints at the pins (the same chains
and endpoints on R23jF in every mode), so `make` would build the
tile again from placement; R23jG's views were written by the views stage's
own commands after that commit.

Each figure names its run: R-numbers are the records in `runs/` (R20 for
the outlines, R23 for both levels' present builds); `so-e10` is the
engine's whole sign-off run on R23; `so-t16` the tile's whole run on R23jF,
before the fourth and fifth ECO rounds; `so-t19` the tile's whole run on
R23jG; and `ci` the rehearsal of `.ci/run` on a clean clone (see Test
command). `runs/runs.rst` lists every earlier run with its record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Engine sign-off | SIGNOFF PASS | PASS, 27 checks, on R23's engine | so-e10 |
| Engine setup at SS | WNS >= 0 at 833 ps | +8.9 ps | so-e10 |
| Engine hold | >= 0 at SS, TT, FF | +2.29 ps worst (FF) | so-e10 |
| Engine static IR at virus power | <= 0.4% | 0.3996% VDD (2.797 mV); earlier maps in `runs/dat_engine_ir_*_so_e8.png` | so-e10 |
| Engine power at virus | n/a | 32.12 mW | so-e10 |
| Engine DRC, LVS, routing, equivalence, RTL match, gate-level bench with BIST, mutants, coverage | clean, 85% and 70% mutants, 90% coverage | pass (mutants 93.3% and 75.0%, lines and branches 100%) | so-e10 |
| Engine timing views against the routed engine | no input check better in the view | 594 checks at SS, TT and FF, 0.00 ps apart; the unpadded model reads hold 11.71 ps better at FF and fails | `make view-check`, `make view-check-faults` on R23 |
| Tile timing views against the routed tile | no input check better in the view | 1,588 checks at SS, TT and FF, 0.00 ps apart | `scripts/view_check.py` on R23jG |
| Throughput | `token_cycles` - 256/lanes <= 0.67 | 128.125 - 128 = 0.125 at 2 lanes | so-e10 |
| Tile function checks, gate-level bench with BIST, equivalence, RTL match, crossings | pass, 85% and 70% mutants, 90% coverage | pass: bench 13 items on RTL, 18 on the synthesized and final netlists; mutants 96.7% (29 of 30; survivor 21, proved to change no output by `make mutant-proofs`) and 100% (20 of 20); lines 99.8%, branches 99.6% | so-t19 |
| Tile global route | no overflow | 0 overflowing edges, -48.7 ps at SS in the flow's own mode (the scan inputs, which func and bist cut), with the junction's rail stacks cut and its placement held to 30% density; 232 edges without (R23a) | R23jD |
| Tile detailed route | no violation | 0 (the router: 58 after the route, 57, 13, 9, 1 and 0 after the five ECO rounds) | so-t19, R23jG |
| Tile setup | WNS >= 0 at 833 ps | +4.8 ps at SS in func and bist (`u_kv/engine_kv_valid[2]` to `u_regs.answer_data[4]`); output ports +19.7 ps (`scan_out[5]`); TT +88.2 ps, FF +120.8 ps, shift +620.4 ps at SS | so-t19 |
| Tile hold | >= 0 | +6.6 ps worst (FF, `kv_data[462]`), +10.3 ps at SS, +16.9 ps at TT, with the engines' padded views on wires | so-t19 |
| Tile skew at port registers | 41.7 ps | 25.3 ps worst (FF, func and bist) | so-t19 |
| Tile clock slew at TT | <= 60 ps | 52.1 ps | so-t19 |
| Tile data slew | <= 320 ps at standard-cell pins | 299.3 ps at SS; sign-off does not judge an engine's input pins, where the `kv_scale` nets reach 1,384 ps (see flat timing) | so-t19 |
| Static IR, top, at virus power | <= 2.0% | 1.35% VDD (9.45 mV, inside engine 0), 1.29% VSS (9.00 mV); before the junction's stacks came back, 4.22% and 4.61% at the junction (so-t16); maps in `runs/dat_tile_ir_*_so_t19.png` and `_so_t16.png` | so-t19 |
| Tile LVS, DRC | clean | clean: 0 shorts, 0 of 31,074 nets open; DRC 258 rules, no marker beyond a stock block's; levels pass | so-t19 |
| Virus power over workload | >= 1.3 | engine 1.170 (21.618 against 18.476 mW), tile's own cells 1.175 (7.217 against 6.143 mW): fails | `scripts/power_ratio.py` on R23jG |
| SLVT share | <= 32% of cells | 0.26% engine, 2.59% tile | `scripts/power_ratio.py` on R23jG |
| Macro power | 10.0 mW an engine, 45.0 mW the tile | 10.00 and 45.00 mW | `scripts/power_ratio.py` on R23jG |
| Scan chains | <= 1,500 flops, no clock mixing | engine: 6 chains of up to 1,346 flops (8,072); tile: 29 chains of up to 1,346 flops (37,172 with the engines'); all shift correctly | `scripts/scan_shift.py` on R23 and R23jG |
| No control output unknown after reset | 0 | 0 of 101 signals | `scripts/xprop.py` on R23jG |
| Clock tree, engine | 400 ps latency, 80 ps skew | SS 246.4 to 299.0 ps, skew 52.6 ps; FF 139.9 to 181.4 ps, skew 41.4 ps: pass | `scripts/clock_tree.tcl` (so-e10 parasitics) |
| Clock tree, tile | 500 ps latency, 80 ps skew, engines within 41.7 ps | SS: registers 497.0 to 648.4 ps (skew 151.3 ps): fails; engines 10.6 to 35.1 ps from the mean; FF: 307.7 to 387.7 ps, skew 80.0 ps: pass | `scripts/clock_tree.tcl` (so-t19 parasitics) |
| Flat timing of the assembled tile | met at SS and FF in every mode | fails: setup -151.47 ps at SS in func and bist (`kv_scale` into engine 3, 1,384 ps of slew at its pins), hold -8.97 ps at SS (engine 0's outputs into the output path's intake registers); FF met in every mode (hold +2.29 ps), shift met | `scripts/flat_timing.py` on so-t19 and so-e10 parasitics |
| Engine starting utilization | 56% | 56.0% | R20 |
| Top channels | <= 10 um | 9.92 um widest | R20 |

What is closed: the specification, interface and review tables; the model;
the RTL of both levels (frozen); the testbench; constraints for every mode;
the flow from synthesis to GDS with scan, clock trees, routing, fill, five
ECO rounds on the tile and a threshold-voltage step on the routed database;
both levels through the sign-off command (so-e10, so-t19; the design is not
signed off, see Status), with GDS, LEF and timing views for each corner,
each view checked against its routed block; the own checks
listed under Test command, each seen to fail on a planted fault.

What is open is listed in `signoff/pending`, one row a miss, and in the
design review's Section 3: flat timing at SS, the tile's clock tree at SS
and the virus-to-workload power ratio, as above. The flat-timing miss is a
weakness of the sign-off through the engine's view as well: the view's
constraints are characterized at small input slews, and neither sign-off
nor the flow's repair judges slew at an engine's input pins, so the tile's
own numbers for those pins are optimistic wherever a weak driver feeds a
long net into an engine.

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

The last rehearsal of `.ci/run` on a clean clone (commit `85dc670`, with an
empty HOME, `JOBS=4` and `FLOW_THREADS=4`) ended with exit 0 in 16 minutes.
The commit after it changes this paragraph only.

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
