.. ===========================================================================
.. r07_engine_to_gds.rst : the engine from scan to GDS
.. ===========================================================================

===================================
R07 The engine from scan to GDS
===================================

The engine's first pass to GDS swapped every ``DFFHQN`` flop for ``SDFH``
before global placement, stitched six chains by location after it, built the
clock tree with the SRAMs' clock pins taken off, repaired hold at SS and FF,
routed on M2 to M6 and streamed the GDS. Every stage ran at 8 threads on the
commits of this record's date (flow of ``b4ceaf6`` with the fill and tree
fixes of ``3b4e3fa``).

Placement with scan first missed by 37.0 ps, TNS -54,736 ps. Every failing
path started at ``scan_en``::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_finalize/fifo_entry[3][3]$_DFFE_PP_
      787.3 v wire5400/Y (BUFx24_ASAP7_75t_SL)
      793.5 v u_finalize/fifo_entry[3][3]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                             -37.0   slack (VIOLATED)

The engine's flow mode timed the scan enable over one core cycle, which no
mode has, and repair strung SLVT buffers along its tree. The engine SDC now
times the test controls over the 10 ns shift period in the flow's own mode,
as the tile's did already, and placement met timing again.

=======================  ==========  ==========  =========  ==========
Stage                    Setup SS    Hold SS     Hold FF    Instances
=======================  ==========  ==========  =========  ==========
Placement, scan_en 1 cy  -37.0 ps    n/a         n/a        54,404
Placement                +5.3 ps     n/a         n/a        54,166
Clock tree and repair    +8.6 ps     +17.4 ps    +8.8 ps    60,716
Global route             +2.7 ps     +18.8 ps    +6.9 ps    60,871
Extracted, flow's view   +53.2 ps    -24.0 ps    -20.2 ps   128,986
=======================  ==========  ==========  =========  ==========

The last row counts the filler and decap cells. The chains hold 1,345 and
1,346 flops, and the target check passes all 16 items on the placed
database. Global routing had no overflow (M2 41%, M3 36%, M4 to M6 at most
12% used). Detailed routing took 43 minutes and ended with two violations::

   violation type: Metal Spacing
     srcs: inst:u_kv_banks/g_bank\[2\].u_sram.u_macro net:u_kv_banks/g_bank\[0\].u_sram.rdata\[0\]
     bbox = (17.2360, 84.5760) - (17.2600, 84.6240) on Layer M4

Both are at the lowest read-data pin of an upper K bank, whose macro abuts the
V bank below it. The wire into that pin cannot keep its spacing to the lower
macro's obstruction, so the fix is a gap of a few rows between the stacked
macros in the floorplan, which needs the engine to be placed and routed again.

The clock tree stage inserted 5,506 hold buffers. Before repair, 4,269
endpoints missed hold, at worst by 81 ps. Most are scan paths from one flop's
``QN`` straight to the next ``SI``, between flops of different leaf clusters,
and the ports' paths. Stitching the chains after the tree, in the order of
the leaves, would shorten that list.

The flow's own extracted timing read the SDC before the parasitics, so its
input delays count from a register that was at the mean clock arrival only
with ideal wires. Its hold figures above are therefore not sign-off's. A hold
ECO on the routed database (flow/eco.tcl) inserted the repair's buffers but
its incremental detailed route started with more than a million violations
and was stopped. It is kept as a target outside the chain to GDS.

Sign-off of the routed engine
=============================

``signoff run signoff/dat_engine.toml`` on this database (run ``so-e1``,
63 minutes at ``-j 3``) ended ``SIGNOFF FAIL``. Its real misses are listed
below; every other failing item was a row of ``signoff/pending`` written
before the layout existed, under which nothing failed any more.

==========================  ===============================================
Check                       Result
==========================  ===============================================
slack                       setup -15.1 ps (func and bist, SS, 4 endpoints),
                            hold -5.1 ps (SS, TT) and -7.1 ps (FF) on
                            ``scan_in[3]``; shift setup +5.5 ns
clocks                      slew 79.8 ps at TT on 36 of 8,072 pins (60 ps);
                            port skew 32.8 ps, skew 60.1 ps, latency 261 ps
electrical                  9 pins at 0.3256 ns against 0.32 ns at FF
routing                     2 M4 spacing, 8 shorts (VDD rail to macro)
mutants                     25 of 30 (83.3%), 13 of 20 control (65%)
record                      no row yet in ``runs/signoff.csv``
ir                          0.195% (1.36 mV), limit 0.4%: pass
power                       32.1 mW at the virus: clock 7.0, macros 11.1
drc, lvs                    pass (0 violations in the judged rules)
gatesim                     pass, synthesized and final netlists, 32 runs
                            each, ``bist`` included
equiv, rtl, crossings       pass (scan held at 0, as ``[[inserted]]`` says)
==========================  ===============================================

The engine's mutants had not been run in CI before, where only the tile's
were; the survivors are in the finalize, control, PV lane and saturate
units. The IR maps (``dat_engine_ir_VDD.png``, ``dat_engine_ir_VSS.png``,
full colour at 0.4%) show the drop spread evenly over the logic, with the
highest values between the accumulator macros.
