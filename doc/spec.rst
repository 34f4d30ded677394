.. ===========================================================================
.. spec.rst : Gybe-DAT specification and implementation plan
.. ===========================================================================

==============================
Gybe-DAT tile specification
==============================

1. Design
=========

Gybe-DAT is a differential-attention decode tile for the ASAP7 kit with a
1.2 GHz core clock. Four identical head engines (``dat_engine``, instances
``u_engine0`` to ``u_engine3``) each run the single-pass attention update of
one differential head over a stream of INT8 key and value tiles. The top level
(``dat_tile``) lands the KV stream from one HBM3E pseudo-channel, hands queries
to the engines, normalizes each head's result by its RMS with a gain, and
returns it in BF16. The accelerator places 32 tiles, so tile area is the cost
figure.

The update follows the single-pass algorithm with deferred division and the
power-of-two exponent with a 32-entry table and linear interpolation
("SwiftKV: An Edge-Oriented Attention Algorithm and Multi-Head Accelerator for
Fast, Efficient LLM Decoding", Section III, equations 6 to 10). Each engine
keeps two running states, one per attention map, and both weight the same V
row. Ports and registers are specified in the interface document
(``doc/interface.rst``); this document gives the function, the number formats,
the schedule and the physical plan.

The main parameters are listed below.

=====================  ==========  ==========================================
Parameter              Value       Note
=====================  ==========  ==========================================
``PV_LANES``           2           PV lanes per engine; 4 is also supported
QK multipliers         1           ``PV_LANES / 2``
Token slot             128 cycles  ``256 / PV_LANES``
Tile                   32 tokens   one K and one V macro each
Head dimension         128         two 64-wide halves, one per map
Core clock             1.2 GHz     0.8333 ns
Ring clock             100 MHz     asynchronous to the core
=====================  ==========  ==========================================

2. Operation
============

2.1 Passes and tile sets
------------------------

A query starts a pass of ``L`` tokens (1 to 65,536) for one head. A tile set is
32 tokens of K and V for all four heads, delivered on the KV port as 256 K
beats followed by 256 V beats. Every engine lands its 128-bit word of every
beat. Engine ``h`` counts the tile sets that it lands from 0 after reset, and
its ``n``-th pass takes the next ``ceil(L / 32)`` tile sets in that count.
Token slots of the last tile past ``L`` are no-ops. The bus stops when any
engine has no free bank pair (Section 2.5), so every head must be given
queries for the stream to move.

2.2 Score
---------

For token ``t`` with key ``k`` and query ``q`` (both INT8), the two dot
products are formed over the halves of the head dimension:

* ``dot1 = sum(q[i] * k[i])`` for ``i`` in 0 to 63 (map 1),
* ``dot2 = sum(q[i] * k[i])`` for ``i`` in 64 to 127 (map 2).

Each is a 22-bit signed integer. The query scale ``qscale`` and the K tile scale
``kscale`` are UQ0.16 and carry the factor ``log2(e) / sqrt(64)``, so the score
is in log2 units. With integer arithmetic throughout (``>>>`` is an arithmetic
shift, which rounds toward minus infinity):

* ``sc = (qscale * kscale) >> 8`` (24 bits, UQ0.24),
* ``s = sat26((dot * sc) >>> 7)``, a signed Q8.17 score in 26 bits.

``sat26`` clamps to the range -2^25 to 2^25 - 1.

2.3 Exponent
------------

The exponent unit returns ``2^(-x)`` in UQ1.15 for ``x >= 0``, given as an
integer ``X`` with 17 fraction bits. The table holds
``T[j] = round(65536 * 2^(-j/32))`` for ``j`` from 0 to 31, and ``T[32]`` is
32768. With ``I = X >> 17``, ``j = (X >> 12) & 31`` and ``r = X & 4095``:

* ``m = T[j] - (((T[j] - T[j+1]) * r) >> 12)``,
* ``exp2n(X) = m >> (I + 1)`` for ``I <= 15``, else 0.

``exp2n(0)`` is 32768, which is 1.0.

2.4 Softmax state
-----------------

Each map keeps a running maximum ``mu`` (signed Q10.17, 28 bits), a
denominator ``Z`` (UQ9.15, 24 bits) and a flag that marks the pass's first
token. For each token slot ``t < L`` and each map, with score ``s``, the state
unit chooses one of four paths. All weights are UQ1.15 and ``ONE`` is 32768.

=================  ===================  ==================  =================  ======================================
Path               Condition            New ``mu``          ``a``              ``beta``, new ``Z``
=================  ===================  ==================  =================  ======================================
First              first token          ``s``               0                  ``ONE``, ``ONE``
Renormalize        ``Z >= 64.0``        ``max(mu + 6, s)``  ``2^(mu - mu')``   ``2^(s - mu')``, ``(a*Z >> 15) + beta``
Rescale            ``s > mu``           ``s``               ``exp2n(s - mu)``  ``ONE``, ``(a*Z >> 15) + ONE``
Accumulate         otherwise            ``mu``              ``ONE``            ``exp2n(mu - s)``, ``Z + beta``
=================  ===================  ==================  =================  ======================================

The first matching row applies. On the renormalize path ``mu'`` is
``mu + 6.0`` when ``s <= mu + 6.0``, so ``a`` is exactly ``ONE >> 6`` (512)
and ``beta`` is ``exp2n(mu' - s)``; otherwise ``mu'`` is ``s``, ``a`` is
``exp2n(s - mu)`` and ``beta`` is ``ONE``. Each path needs one exponent
evaluation. The threshold of 64.0 is ``64 << 15`` in ``Z``'s integer form.

The renormalize path keeps ``Z`` below 65 and leaves ``Y / Z`` unchanged.
Because ``Y`` is bounded by ``Z`` times the largest scaled V element
(``128 * vscale``, with ``vscale`` below 1.0), ``|Y|`` stays below
``65 * 128 = 8,320``, about half of the Q15.17 range. The format therefore covers
every pass length up to 65,536 tokens at every V scale that the UQ0.16 field
can hold. ``mu`` rises by 6.0 only on a renormalization. From a start of at most
256.0, at most three renormalizations fit in 65,536 tokens, so ``mu`` stays
below 512.0.

The lane weight of the token is ``w = (beta * vscale) >> 8`` (UQ1.23, 24
bits), where ``vscale`` is the V tile's scale (UQ0.16). A no-op slot
(``t >= L``) uses ``a = ONE`` and ``w = 0`` and holds ``mu``, ``Z`` and the
first-token flag.

2.5 PV lanes and accumulators
-----------------------------

For every element ``e`` of the 128-wide V row (INT8) and each map, the lane
updates the Q15.17 accumulator (32-bit signed):

``Y'[e] = sat32(((a * Y[e]) >>> 15) + ((w * v[e]) >>> 6))``

``sat32`` clamps to the 32-bit signed range, and a clamp raises the sticky
overflow flag (``OVF`` register). When ``a`` is ``ONE`` the product equals
``Y``, and the ``a * Y`` multiplier's input register is clock gated. When
``a`` is 0 (first token) the old contents are discarded, so the accumulator set
needs no clearing between passes.

For a pass of ``L`` tokens, each map's ``Y / Z`` lies below the value that
exact arithmetic gives with the same ``a``, ``w`` and ``Z`` by less than
``2L`` units of 2^-17, because the two floors lose less than two units of ``Y`` a
token and ``Z`` never falls below 1.0.

``Y`` for two maps and two passes lies in four ``fakeregfile_64x64`` macros, a
map and a pass set each, with elements ``2i`` and ``2i + 1`` in bits 31:0 and
63:32 of entry ``i``. At 4 lanes, lanes 0 and 1 update one entry of map 1 and
lanes 2 and 3 the same entry of map 2 in each cycle, by read, update and write
back. Consecutive tokens reach the same entry 64 cycles apart, so the
read-modify-write loop has no hazard.

2.6 Finalize
------------

At the pass's last update the engine copies ``lambda`` (signed Q1.15), ``Z1``
and ``Z2``. Finalize then forms

* ``rec_m = floor(2^39 / Z_m)`` for each map (1/Z with 24 fraction bits),
* ``r1 = rec_1`` and ``r2 = (lambda * rec_2) >>> 15``,
* ``out[e] = sat32((Y1[e] * r1 - Y2[e] * r2) >>> 24)`` for ``e`` from 0 to 127,

and sends ``out`` (Q15.17) to the top's output path, two elements a beat in
element order. A clamp here also raises the overflow flag. The two
reciprocals take 26 cycles each, the map-2 factor 4 more, and each entry 8
cycles while the output keeps up, so a result takes about 570 cycles, well
inside the shortest pass (one tile, 4,096 cycles at 2 lanes).

2.7 Output path
---------------

The top takes one head's whole result (64 beats) at a time, in round-robin
order over the engines with a result waiting. For each element ``x`` (``X``
its 32-bit integer) it forms the BF16 value ``xb`` of ``X * 2^-17``, rounded
to nearest with ties to even (every nonzero value is normal; 0 gives +0), and
writes ``xb`` to the output buffer. It also accumulates the exact sum of
squares ``S = sum(X^2)`` (units of 2^-34) in 72 bits. Each square is at most
2^62 and ``EPS << 23`` is below 2^39, so the radicand ``V`` below fits in 70
bits and the sum cannot overflow. After the last element:

* ``V = S + (EPS << 23)`` is ``mean(x^2) + eps`` in units of 2^-41, where
  ``EPS`` is the head-independent epsilon register (units of 2^-18),
* ``W = (V << 1) << 2k`` (72 bits) is ``V`` in units of ``2^(-42 - 2k)``,
  where ``k`` is the least number of bit pairs that sets bit 71 or 70 of
  ``W`` (``k`` is 0 to 35, and 0 where ``V`` is 0),
* ``R = isqrt(W >> 22)`` (floor) is the root in units of ``2^(-10 - k)``,
  25 bits with its leading one at bit 24, and ``R = 1`` where ``V`` is 0,
* ``Q = floor((GAIN[h] << 40) / R)``, where ``GAIN[h]`` is the head's gain
  register (UQ4.12), so that ``gain / sqrt(mean(x^2) + eps) = Q * 2^(k - 42)``.

``Q`` is held as a 16-bit mantissa ``fm`` (the top 16 bits from its leading
one, truncated) and an exponent ``fe = p - 42 + k``, where ``p`` is the
position of that leading one, so that the factor is ``fm * 2^(fe - 15)``.
With a nonzero gain and radicand, ``R`` is at least 2^24 and ``Q`` at least
2^15. The root's floor raises the factor by less than ``1/R`` of its value,
at most 2^-24, and the quotient's floor with the truncation to ``fm`` lowers
it by less than 2^-15 of its value. The factor therefore lies between 2^-15
below and 2^-24 above ``gain / sqrt(mean(x^2) + eps)`` (relative), and each
output element carries this error on top of its two BF16 roundings.

Each stored ``xb`` (sign ``sx``, biased exponent ``ex``, mantissa ``mx`` with
its hidden one, 8 bits) is then scaled on the way out:

* ``P = mx * fm`` (24 bits), ``lead`` = 23 if ``P >= 2^23`` else 22,
* the 8-bit mantissa is ``P >> (lead - 7)`` rounded to nearest with ties to even,
  and a carry out of rounding raises ``lead`` by one,
* ``E = lead + ex + fe - 22``; ``E >= 255`` gives infinity with sign ``sx``,
  ``E <= 0`` gives zero with sign ``sx``.

A ``Q`` or ``xb`` of zero gives +0. The result leaves on the output port, 16
elements a beat, eight beats a head result.

The path takes the beats of one result at most one every two cycles, and the
engine's finalize sends one every eight, so a result's intake lasts about
512 cycles. The squares are reduced in three pipeline stages, and the sum's
rows are resolved a byte a cycle over nine cycles. The factor is ready 266 to
288 cycles after the last beat. Of these, the radicand's alignment takes 1 to
12 cycles (8-bit and 2-bit shifts), the root 75, the division 169 and the
quotient's normalization 1 to 12. The path takes the next result about 790
cycles after it took the previous one, so four results take about 3,160
cycles. This is within the shortest pass at 2 lanes (4,096 cycles). At 4
lanes four one-tile passes that end together take longer than their 2,048
cycles, and the engines then wait at finalize. The scaling of the stored
beats overlaps the next result's intake and takes about 200 cycles a result.

3. Schedule
===========

3.1 Token pipeline
------------------

An engine retires one token every ``256 / PV_LANES`` cycles, 64 at 4 lanes. A
K beat is one cycle's K elements entering the QK multipliers, one element a
multiplier. At 4 lanes multiplier 0 takes ``k[0..63]`` and multiplier 1
``k[64..127]`` over 64 cycles. At 2 lanes one multiplier takes all 128
elements over 128 cycles.

The path from a token's last K beat to its ``(a, w)`` pair and path select
registered at every PV lane is 13 cycles at both lane counts. Its stages are
listed below.

=====  ================================================================
Cycle  Stage
=====  ================================================================
1      last product, as carry-save words
2      dot product complete
3-5    score partial products, reduction and final add
6      score saturation
7      compare with ``mu``, path choice, exponent argument
8      table look-up
9      interpolation rows reduced
10     subtraction gives the mantissa
11     shift by ``I``, ``a`` and ``beta`` selected by path
12     weight rows reduced, select copies, clock-gate enable
13     weight add, registered at every lane
=====  ================================================================

The limit is 14 cycles, and an assertion in the engine RTL checks the count
at every lane count that is built. The PV update of a token starts 14 cycles
after its last K beat, which is 141 cycles after its first K beat at 2 lanes
(77 at 4 lanes). The V macro read is enabled 10 cycles after the last K beat.

3.2 KV feed and credits
-----------------------

The landing buffer's two ``fakeram_256x128`` macros form a ping-pong in the KV
path. One is written a word a cycle from the port register while the other is
read a word a cycle into the 512-bit bus register, which drives the bus to all
four engines once every four cycles. The macros swap every 64 beats. A tile set
therefore takes 2,048 cycles on the bus, which equals the engines' demand at 4
lanes with no margin (33% and 100% margin at 3 and 2 lanes).

Each engine drives a registered credit (``kv_credit``) that is high while it
has a bank pair that is neither holding unread tiles nor being filled. The bus
starts a tile set only when all four credits are high, and checks them only at
tile-set boundaries. An engine frees a bank pair for credit when the last K
beat of its tile has entered the multipliers. Its V bank is then still read for
at most 141 cycles at 2 lanes (77 at 4), while the next tile set's V beats
arrive 1,024 cycles after its first K beat, so the early credit is safe. An engine starts computing on a
tile when all 512 of its words have landed.

In steady state the loop from the last K beat of tile ``i`` to the first
computed token of tile ``i + 1`` adds the credit and bus latency to every
2,048 cycles. The target is at most 0.67 cycles per token above
``256 / PV_LANES``, that is 21 cycles per tile set. The target holds, with
every head's next query waiting and the output ready, for passes of any
length at 2 lanes and for passes of two tiles or more at 4 lanes (Section
2.7).

3.3 Pass switch and finalize
----------------------------

A pass ends at the end of its last tile. At the pass's last update the
engine copies ``lambda``, ``Z1`` and ``Z2`` and frees the pass's query
register (Section 2.6). Finalize starts when the previous finalize has
finished, and a pass starts only when the finalize that last used its
accumulator set has finished. Until then the engine stalls before the
pass's first tile. An engine whose output is held therefore holds at most
four queries: two ended passes and two in its query registers. Finalize of
pass ``p`` and accumulation of pass ``p + 1`` never touch the same macro. A
query loaded while a pass runs waits in the second query register and starts
with the next tile after the running pass ends.

4. Memories
===========

Every macro is a kit fakeram view behind a wrapper of its own, with a
behavioural model for simulation that has the kit's pin names. The memories
are listed below.

====================  =================  =====  ====  ============  ===========
Use                   Macro              Count  Port  Size (um)     IR power
====================  =================  =====  ====  ============  ===========
Engine K and V banks  fakeram_256x128    16     1RW   16.72 x 84    1.5 mW each
Engine accumulators   fakeregfile_64x64  16     1R1W  8.36 x 28     1.0 mW each
Landing buffer        fakeram_256x128    2      1RW   16.72 x 84    1.5 mW each
Output buffer         fakeram7_64x256    1      1RW   33.25 x 46.8  2.0 mW
====================  =================  =====  ====  ============  ===========

The 35 macros draw 45.0 mW in the IR analysis (10.0 mW per engine). The kit's
views are typical only, so their timing carries a 10% derate and figures that
rest on them are estimates. Their Liberty carries clock-pin internal power, so
the build writes run-time copies of the three views without internal power and
names them as the macros' Liberty at both levels. Read data is registered
(one cycle) in every macro, and is registered again before any logic.

5. Clocks, resets and modes
===========================

The clocks of each mode are listed below.

======  ===========  =========  ==========================================
Mode    core_clk     ring_clk   Held by case analysis
======  ===========  =========  ==========================================
func    0.8333 ns    10 ns      ``test_mode = 0``, ``scan_en = 0``
shift   10 ns        10 ns      ``test_mode = 1``, ``scan_en = 1``
bist    0.8333 ns    10 ns      ``test_mode = 0``, ``scan_en = 0``
======  ===========  =========  ==========================================

No mode holds the BIST enable, so the collars' select is timed at core speed
in func as in bist. The BIST controller's commands reach each group of
collars through a register beside the group (interface document, section 6),
since in one cycle they did not cross the upper engine at the slow corner.
In func and bist the scan inputs take 40% of the period as their outside
delay, and their setup is cut: with ``scan_en`` held at 0 they reach only
scan flops' SI pins, which those flops do not select. The own check that
proves this structure on the final netlists is the scan shift run. Their hold
stays timed in every mode. ``core_clk`` enters on port ``clk`` and ``ring_clk`` on
port ``ring_clk``. The
uncertainty is 25 ps for setup and 10 ps for hold on both. The clocks are
asynchronous. Only the ring node's request and acknowledge and the data that
they hold cross, through two-flop synchronizers.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a synchronizer in their own domain. Every other flop has a synchronous reset,
because the kit's scan flops have none. ``kv_ready``, ``q_ready`` and
``out_valid`` are gated after their port registers by ``rst_n`` itself and
by an asynchronously cleared reset synchronizer of their own, so no transfer
is taken in the cycle in which ``rst_n`` falls and none before its release
has been synchronized. The path from ``rst_n`` to these outputs has a
``set_max_delay`` of one period less their 370 ps outside delay. The port
logic counts transfers with the ready gated by the synchronizer alone, so
that ``rst_n`` reaches no flop's data input except through a synchronizer. The reset of one domain
alone and the ring crossing are specified in the interface document.

At power-up, ``rst_n`` and ``ring_rst_n`` must both be held low for at least
three ``ring_clk`` periods (30 ns) while both clocks run, because several
registers reach their reset state only through others that reset first.
After that first reset, a ``rst_n`` pulse of any length resets the core.

6. Floorplan
============

6.1 Engine
----------

The engine's outline is derived from its synthesized netlist at 56% starting
utilization (cells and macros over the core area). Its four K and V macros
stand in two columns at the outer edge, flipped so that their pins face the
logic, with a 6 um pin channel between the columns; M5 and M6 route over
them, since the fakeram views block M1 to M4 only. The K pair is in the upper
row beside the query buffer, the QK array and the exponent units, the V pair in
the lower row beside the PV lanes. The four accumulator macros lie between the
PV lanes and the finalize unit at the south edge. Inputs (``kv_``, ``q_``,
``mbist_`` commands, ``scan_in``) are on the north edge and outputs (``out_``,
``kv_credit``, ``mbist_`` results, ``scan_out``) on the south edge, so data
flows north to south.

The outline follows from the synthesized netlist. At 2 lanes the engine has
about 7,000 um2 of cells and 6,554 um2 of macros, so 56% gives about
24,200 um2 of core. The height is set by the two K and V macros of a column
(2 x 84 um) and the finalize strip, about 169 um, which leaves a width of
about 146 um. The accumulators stand R0 side by side above a 14 um finalize
strip at the south edge, one in each quarter of the logic's width. A margin of
0.54 um between die and core keeps the M5 straps clear of the edge pins. The
upper K and V banks stand flush with the core's top, so that the core's
spare height (0.144 um) parts the two bank rows, and no row runs under an
accumulator or its 2 um halo, so that the followpin rails stop short of the
macros.

6.2 Tile
--------

The tile holds the engines in a 2 x 2 array with 10 um channels, between a
north band and a south band that hold every top macro and all top logic. No
gap between two partitions, or between a partition and a top macro, is wider
than 10 um. Engines are placed R0 (west column) and MY (east column). The two
landing-buffer macros stand unrotated (R0 or MY) in the north band, whose
height follows from their 84 um height; the output buffer stands unrotated in
the south band with its pins facing the output path. No macro is rotated by 90
degrees, because the kit's devices run in one direction. KV and query pins are
on the north edge, output, clock, reset and test pins on the south edge, and
the ring pins on the west edge. The south engines' inputs and the north
engines' outputs cross the other engines on M7 and enter through the middle
channel.

The two landing-buffer macros stand at the ends of the north band (the west
one MY, the east one R0), so the band is 84 um tall and holds the KV ingress
and the query distributor between them. The output buffer stands R0 at the
east end of the south band. The tile is therefore about 304 x 501 um, taller
than the first plan's 440 um, because the landing buffers are not rotated.
The channels are drawn at 9.9 um, since macro placement snaps to the routing
tracks. ``rst_n`` and the gated pins ``kv_ready``, ``q_ready`` and
``out_valid`` stand at the middle of their edges, over the channel between
the engine columns, because the path from ``rst_n`` to ``kv_ready`` and
``q_ready`` spans the tile's height within 463 ps (one period less the
370 ps output budget) and needs repeaters along the channel. The direct
``rst_n`` term of the gate keeps the synchronizer's clear-to-output delay
(about 220 ps at SS) off that path. The gate, its port register and its
synchronizer are held beside the pin during global placement. The clock pin
stands there too, nearest the tree's root. The registers that drive an
engine's KV input pins are held beside those pins during global placement,
so that the lower engines' registers spread along the middle channel and
the bus to them splits in the north band and crosses the upper engines on
M7. The tile's starting utilization is about 70% and is not a target,
because the outline follows from the engines, the channels and the bands.

6.3 Outlines at RTL freeze
--------------------------

The outlines below follow from the synthesized netlists of the frozen RTL.
Starting utilization is the cells' and macros' area over the core area.

=========  ====================  ===========  ==========  ==========  ===========
Level      Outline               Die area     Cells       Macros      Starting
=========  ====================  ===========  ==========  ==========  ===========
Engine     139.536 x 169.290 um  23,622 um2   6,487 um2   6,554 um2   56.0%
Tile       290.088 x 500.580 um  145,212 um2  2,387 um2   98,853 um2  70.1%
=========  ====================  ===========  ==========  ==========  ===========

The engine's core is sized to 56% (23,290 um2 of core inside a 0.54 um
margin). At 56% the tile would need a core of about 182,200 um2. Its outline
is set instead by the four engines in a 2 x 2 array, the channels of at most
10 um between them and the two bands, whose height follows from the 84 um
macros, so the tile starts at 70.1%. A larger tile would widen the channels
beyond 10 um or leave empty band area, and its own cells take less than 3% of
the outline.

7. Power grid and IR budget
===========================

Partitions use M1 to M6, with M1 and M2 rails, M5 and M6 straps and their
supply pins on M6. The top routes signals on M1 to M7 and power on M7 to M9.
M7 straps join the engines' M6 pins. M8 and M9 carry power from bumps on a
50 um pitch over the tile. VDD and VSS bumps take alternate columns, so each
M9 strap under a bump column meets only its own net. The bump grid starts at
(25, 25) um with VDD in the even columns from the west, and each bump is a
16 um pad. The deck allows M9 no wider than 2 um, so three 1.8 um straps
span each pad's width, the middle one under its centre.

The strap widths and pitches are listed below.

======  =====  ========  ========  ===================================
Level   Layer  Width     Pitch     Note
======  =====  ========  ========  ===================================
Engine  M5     0.12 um   2.16 um
Engine  M6     0.288 um  4.32 um   extra pairs over the PV lanes
Tile    M7     0.544 um  10.8 um   joins the engines' M6 pins
Tile    M8     1.6 um    5.0 um
Tile    M9     1.8 um    100 um    three straps across a bump's pad
======  =====  ========  ========  ===================================

The limit is 3% per rail at 1.25 times the virus power, which is 2.4% at the
virus power, since static drop scales with current. The levels' drops add. The
budget gives 0.4% to the engine (fed at its M6 pins) and 2.0% to the top
(bumps to the engine pins and top cells). Power and drop are taken at the
typical corner.

8. Timing budgets
=================

Setup closes at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and a 10%
derate on the macros' typical-only views. The top's port budgets are listed
below; the inside share is the period less the outside delay and the setup
uncertainty.

=========================  =========  ========
Ports                      Outside    Inside
=========================  =========  ========
``kv_`` inputs             400 ps     408 ps
``q_`` inputs              330 ps     478 ps
``out_ready``, outputs     370 ps     438 ps
``ring_`` ports            4 ns       5.975 ns
``scan_`` ports (shift)    4 ns       5.975 ns
=========================  =========  ========

Every top port is registered next to its pins. Port drivers are
``BUFx4_ASAP7_75t_R`` and loads 10 fF. Every engine port is registered on both
sides of the boundary, so an engine port path is a register-to-register path
split at the pin. The engine's budget gives each side 40% of the period
(333 ps) outside its own registers, which leaves 475 ps for the wire and
repeaters between the top's register and the engine's after uncertainty.

9. Test
=======

Every flop except the synchronizers' is a scan flop. Chains hold at most
1,500 flops and never mix clocks. Clock gates are kit ICG cells behind a
wrapper, with their test enable on ``test_mode``.

The flow replaces each ``DFFHQN`` flop by the ``SDFH`` flop of the same
drive and Vt after synthesis and stitches the chains by location after
global placement. ``SDFH`` has only an inverting output, so every flop
inverts the shifted data, and a chain of odd length returns the scan input
inverted. The scan enable reaches every ``SE`` pin through a buffer tree,
and it is timed over the 10 ns shift period. The chains are listed below.

=========  ==============  ========  =======  =========================
Level      Scan bits       Clock     Chains   Flops per chain
=========  ==============  ========  =======  =========================
Engine     0 to 5          core      6        1,345 or 1,346
Tile       6h to 6h + 5    core      24       engine h's chains
Tile       24 to 26, 28    core      4        the top's core flops
Tile       27              ring      1        the ring node's flops
=========  ==============  ========  =======  =========================

9.1 Clock trees
---------------

Each level has a tree of LVT buffers (``BUFx4`` to ``BUFx12``) whose wires
are estimated on M5. The SRAMs' clock pins come off the clock nets while the
tree is built and then hang on the leaf net of their own clock nearest to
them, so that they are clocked with the registers around them. At the
engine each SRAM clock pin takes a leaf of its own, driven by ``BUFx12``,
since a pin adds 25 fF. At the tile the engines stay on the tree while it is
built, which balances them by the insertion delay of their timing views,
and the tile's clock pin stands in the middle of the south edge. The tree
targets below hold at SS and FF in func mode.

==============================  ========  ========  =========
Figure                          Engine    Tile      Tile ring
==============================  ========  ========  =========
Latency at flops, maximum       400 ps    500 ps    500 ps
Skew between flops              80 ps     80 ps     500 ps
SRAM clock pins from flop mean  100 ps    100 ps
Engine flops from tile flops              41.7 ps
==============================  ========  ========  =========

The engine's 400 ps allows the insertion of a tree over 8,000 flops on this
kit, and the tile's 500 ps allows the engine's arrival at its pin plus its
own insertion. The 80 ps of skew is a tenth of the period. The engine's flops
must lie within 5% of the period of the tile's flops, since every engine
port is registered on both sides and an offset between the two trees comes
out of the 475 ps wire share or out of hold. The memory BIST controller
runs March C- over all 35 macros at core speed (Section 6 of the interface
document).
