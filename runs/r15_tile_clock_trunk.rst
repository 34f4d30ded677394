.. ===========================================================================
.. r15_tile_clock_trunk.rst : the tile's own clock trunk, judged to global route
.. ===========================================================================

=========================================
R15 The tile's clock trunk
=========================================

R15 replaces the tile's stock clock tree with a trunk of the project's own
(design review I-4). It was built on R14's placement in a separate folder,
one thread for the tree stage and four for global routing, and judged with
the project's tree check (``scripts/clock_tree.tcl``) on the flow's
placement estimate, and with the flow's own slack after the tree and after
global routing. It has not been routed in detail.

1 Cause
=======

The tree check on R14's tree stage (the stock tree) reads at SS:

===============================  ==============  ===============
Figure (placement estimate, SS)  R14 stock tree  Limit
===============================  ==============  ===============
registers, earliest to latest    494 to 769 ps   500 ps latest
register skew                    274.9 ps        80 ps
engines from the registers       63 to 197 ps    41.7 ps
landing-buffer SRAMs             145 to 156 ps   100 ps
===============================  ==============  ===============

Three causes were read from the clock paths of the earliest and latest
registers:

* The tree builder put the 26 clock gates and the four engines on a macro
  tree of their own and balanced the register tree against it with a chain
  of eight BUFx12 (``delaybuf_22`` to ``delaybuf_29``, 200 ps) at its root.
* The register tree's south-west branch point fell inside engine 2 and was
  legalised at (142, 330) um, so registers at (10, 32) um were reached
  through y = 330 um and back, 18 stages and 769 ps, while their neighbours
  at (8, 50) um came through 14 stages at 547 ps.
* The clock gates (ICGx1) were placed by their enable logic, up to 75 um
  from their registers, and a gate's x1 output took 108 ps to reach the
  first buffer of its subtree.

2 Trunk
=======

``flow/clock_trunk.tcl`` runs ahead of the tree builder and
``flow/clock_balance.tcl`` after it, both from ``flow/cts.tcl`` where
``tile_CLOCK_TRUNK`` is set (the default from this run on).

* Each clock gate takes its x4 twin and moves to the middle of its
  registers.
* A trunk of BUFx16f stages at most 100 um apart climbs the channel between
  the engine columns from the clock pin. It feeds a root buffer for each of
  three bands, found by the engines' rows (south band, the channel between
  the engine rows, north band), and one buffer for each engine row, beside
  the trunk where the row's clock pins face it.
* The tree builder fills only the band roots' nets and the gates' nets
  (``-clk_nets``), so it adds nothing to the trunk. Its ``-clk_nets`` finds
  no net whose name holds an escaped bracket, so the gates' nets carry a
  plain name while the tree is built.
* The builder times a gate as a plain sink, so ``clock_balance.tcl`` hangs
  each gate on the net of its band's tree whose arrival, plus the gate's own
  delay to its registers, best meets the band's plain registers.
* The target is the latest band or the latest engine row plus the engine's
  insertion (248.3 ps at SS, read by the new stage ``engine-insertion``
  from the engine's tree check on its routed database). Earlier bands get
  BUFx4 delay buffers between their trunk tap and their root, and the lower
  engine row ahead of its buffer, until each is within 10 ps of the target.

The first trials showed why the builder cannot be left to find the nets
itself: with the trunk in place but without ``-clk_nets``, it added two
levels to every trunk net and chains of 11 and 12 delay buffers, and the
registers sat at 860 ps. With ``-clk_nets`` but without the gates' nets,
the 576 registers of the KV port gate were left on one unbuffered net
(1,136 ps).

3 Result at the tree
====================

The tree stage with repair (``f1``), against the stock tree on the same
placement. Tree figures are the project's check on the placement estimate:

====================================  =================  =================  ==========
Figure                                Stock (R14)        Trunk (R15)        Limit
====================================  =================  =================  ==========
SS registers, earliest to latest      494 to 769 ps      551 to 641 ps      500 latest
SS register skew                      274.9 ps           89.5 ps            80
SS engines from the registers         63 to 197 ps       6.7 to 7.4 ps      41.7
SS landing-buffer SRAMs               145 to 156 ps      72 to 76 ps        100
FF registers, latest                  531.3 ps           407.2 ps           500
FF register skew                      218.7 ps           78.8 ps            80
FF engines from the registers         31.5 to 168.4 ps   11.8 to 17.4 ps    41.7
flow setup WNS SS / FF                -203.1 / -54.0     -184.9 / -14.1     0
flow hold WNS SS / FF                 -121.3 / -123.2    -33.5 / -46.1      0
instances                             31,117             31,239
====================================  =================  =================  ==========

At FF every tree limit is met. At SS the latest register (641 ps) and the
skew (89.5 ps) still miss. The latency is set by the upper engine row: its
clock pins are reached at 337 ps at best, 100 um across from the trunk at
y = 408 um, so the tile's registers are held to 337 + 248 = 585 ps to
keep those engines within 41.7 ps. Hold repair still stopped at its buffer
cap (RSZ-0060), as with the stock tree.

4 Result at global route
========================

The global-route stage on the trunk's tree (``g1``), against R14's:

================================================  ================  ================
Global route stage, flow's figures                R14 (stock)       R15 (trunk)
================================================  ================  ================
first route, before repair: setup SS              -120.5 ps         -58.1 ps
first route, before repair: hold SS / FF          -82.1 / -89.0     -50.1 / -42.5
after repair, placement estimate: setup SS        -195.0 ps         -185.8 ps
second route, routes estimated: setup SS / FF     -100.4 / +49.3    -40.4 / +105.7
second route, routes estimated: hold SS / FF      -2.6 / -10.5      -22.1 / -27.0
overflow on the first route                       0                 0
================================================  ================  ================

Setup gains 60 ps at SS. Hold after the second route is 20 ps worse at SS
and 17 ps worse at FF than with the stock tree, although it was better
before repair. Repair at this stage left both trees' hold at +10 ps on the
placement estimate, so the loss comes with the routes. The worst hold
paths after the second route start at the engines' outputs and end at the
tile's status registers in the middle channel (``u_engine2`` to
``u_bist.engine_idle[2]``, -27.0 ps at FF, and ``u_regs.overflow_in``),
captured at 357 to 371 ps against the engine pin's 174 ps; they were not
traced further in this run.

What was not checked
====================

R15 was not routed in detail, so none of its figures is sign-off's, and the
tree check ran on the placement estimate only. The trunk's wires are
estimated on M5 like every clock net. The engine's insertion that the
balancing reads (248.3 ps) is its check on the placement estimate; on the
engine's extracted wires the same check reads 224.9 ps (so-e4's
parasitics), so the balanced engines stand about 23 ps late on that count. The SS latency and skew limits are
still missed. The engines' edge strips, blocked on V6 as well after R14's
route, were not part of this run (it started from R14's placement).
