.. ===========================================================================
.. interface.rst : ports, framing, registers and reset behaviour
.. ===========================================================================

=============================
Gybe-DAT interface
=============================

1. Tile ports
=============

``dat_tile`` has the ports listed below. Every port except the clocks,
resets, straps and scan ports is registered next to its pin. All core ports
are timed to ``clk`` and all ring ports to ``ring_clk``.

=====================  =====  =====  ======  ===============================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ===============================================
``clk``                in     1      south   core clock, 1.2 GHz
``rst_n``              in     1      south   core reset, active low, asynchronous assertion
``kv_valid``           in     1      north   KV beat valid
``kv_ready``           out    1      north   KV beat accepted when both are high
``kv_data``            in     512    north   KV beat, word ``h`` (bits ``128h+127:128h``) for head ``h``
``kv_scale``           in     64     north   tile scales, bits ``16h+15:16h`` for head ``h``
``q_valid``            in     1      north   query beat valid
``q_ready``            out    1      north   query beat accepted when both are high
``q_data``             in     128    north   query header or data beat
``out_valid``          out    1      south   output beat valid
``out_ready``          in     1      south   output beat taken when both are high
``out_data``           out    256    south   16 BF16 elements, element ``j`` in bits ``16j+15:16j``
``out_head``           out    2      south   head of the result
``out_last``           out    1      south   last (eighth) beat of a result
``ring_clk``           in     1      west    ring clock, 100 MHz
``ring_rst_n``         in     1      west    ring reset, active low, asynchronous assertion
``ring_tile``          in     5      west    tile address strap, static
``ring_in_*``          in     50     west    incoming ring flit (Section 4.1)
``ring_out_*``         out    50     west    outgoing ring flit
``test_mode``          in     1      south   test mode, holds clock gates open
``scan_en``            in     1      south   scan shift enable
``scan_in``            in     29     south   scan chain inputs
``scan_out``           out    29     south   scan chain outputs
=====================  =====  =====  ======  ===============================================

Every valid/ready port follows the usual rules. A transfer happens in a cycle
in which both are high. Once valid is raised, valid and data are held until the
transfer. Ready may fall without a transfer. No port takes a transfer while
the logic behind it is in reset.

2. Framing
==========

2.1 KV stream
-------------

The KV stream is a sequence of tile sets of 512 beats each, counted from the
first beat after a core reset. Beats 0 to 255 carry K and beats 256 to 511
carry V. Beat ``8t + w`` of each half carries word ``w`` of token ``t``
(``t`` from 0 to 31, ``w`` from 0 to 7), and byte ``j`` of a head's word is
element ``16w + j`` of that token's row, as a signed INT8. ``kv_scale`` is read
on beat 0 (K scales) and beat 256 (V scales) and ignored on other beats. Both
scales are UQ0.16; the K scale carries ``log2(e) / sqrt(64)``.

``kv_ready`` is high in at most one cycle of four, because each beat is written
to the landing buffer as four 128-bit words. At 4 lanes the tile takes one beat
every four cycles in steady state.

2.2 Queries
-----------

A query is nine beats on the query port: a header followed by eight data
beats. Data beat ``b`` carries query elements ``16b`` to ``16b + 15``, element
``16b + j`` in bits ``8j+7:8j`` as a signed INT8. The header fields are listed
below; other bits are ignored.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
15:0       ``length_m1``   pass length ``L`` minus one, in tokens (1 to 65,536)
31:16      ``qscale``      query scale, UQ0.16
47:32      ``lambda``      map-2 weight, signed Q1.15
49:48      ``head``        engine that takes the query
=========  ==============  ===================================================

Queries to one head are taken in order. A query to a head whose two query
registers are full stalls the query port until one frees, including queries to
other heads behind it. The port may take the first two beats of that query
before it stalls.

2.3 Output
----------

Each head result leaves as eight beats with the same ``out_head``;
``out_last`` marks the eighth. While ``out_valid`` is low, ``out_head`` and
``out_last`` keep the values of the last beat, or 0 after a core reset or a
BIST run. Beat ``b`` carries elements ``16b`` to ``16b + 15``. Results leave
in the order in which the output path took them from the engines: round robin,
starting after the engine served last, over the engines with a result waiting.
After reset the search starts at engine 0. An engine's result waits while the
engine offers it and fewer than two of its results are held in the output
buffer. Results of one head leave in pass order.

3. Engine ports
===============

``dat_engine`` has the ports listed below. Every port is registered inside
the engine, and the top registers every signal that it drives into or takes
from an engine.

==================  =====  =====  ======  ==================================================
Port                Dir    Width  Edge    Function
==================  =====  =====  ======  ==================================================
``clk``             in     1      north   core clock
``rst_n``           in     1      north   synchronous reset, active low
``kv_valid``        in     1      north   one-cycle strobe of a KV word
``kv_data``         in     128    north   the head's word of the beat
``kv_scale``        in     16     north   the head's scale of the beat
``kv_credit``       out    1      south   a bank pair is free for the next tile set
``q_valid``         in     1      north   query beat valid
``q_ready``         out    1      south   query beat accepted when both are high
``q_data``          in     128    north   query header or data beat
``out_valid``       out    1      south   result beat valid
``out_ready``       in     1      north   result beat taken when both are high
``out_data``        out    64     south   elements ``2i`` (bits 31:0) and ``2i+1`` of entry ``i``, Q15.17
``out_last``        out    1      south   last (64th) beat of a result
``out_overflow``    out    1      south   one-cycle pulse on a clamp of ``Y`` or ``out``
``mbist_en``        in     1      north   the BIST collar owns the macros
``mbist_valid``     in     1      north   BIST operation valid
``mbist_write``     in     1      north   write (1) or read and compare (0)
``mbist_data``      in     1      north   background bit, written to or expected in every bit
``mbist_addr``      in     8      north   word address; accumulators only below 64
``mbist_clear``     in     1      north   clears the fail bits
``mbist_fail``      out    8      south   sticky fail bit per macro
``mbist_idle``      out    1      south   no query, tile, pass, finalize or result held
``test_mode``       in     1      north   test mode
``scan_en``         in     1      north   scan shift enable
``scan_in``         in     6      north   scan chain inputs
``scan_out``        out    6      south   scan chain outputs
==================  =====  =====  ======  ==================================================

The sender starts a tile set on ``kv_`` only at a tile-set boundary and only
while ``kv_credit`` is high. The engine never refuses a KV word, and
``kv_valid`` may be high in consecutive cycles. ``kv_credit`` falls within
three cycles of the first word of a tile set that takes the last free bank
pair.

A BIST read compares the word read at ``mbist_addr`` with ``mbist_data`` in
every bit. The fail bits include every command at most 8 cycles after it is
given at the pins, and ``mbist_clear`` takes effect in the same time. A read
given in the cycle before ``mbist_clear`` may keep its fail bit, and the bits
of earlier reads are cleared. The engine leaves its macros to the datapath
while ``mbist_en`` is low. The ``mbist_fail`` bits are, in order: K bank 0,
K bank 1, V bank 0, V bank 1, map 1 set 0, map 2 set 0, map 1 set 1, map 2
set 1.

4. Register ring
================

4.1 Flits
---------

The ring carries one flit a ``ring_clk`` cycle. A flit has the fields listed
below; ``ring_in_*`` and ``ring_out_*`` carry the same fields.

=============  =====  ====================================================
Field          Width  Meaning
=============  =====  ====================================================
``valid``      1      the slot holds a flit
``resp``       1      response (1) or request (0)
``write``      1      write (1) or read (0)
``status``     2      response status, 0 in requests
``tile``       5      target tile of a request, answering tile of a response
``addr``       8      register word address
``data``       32     write data, or read data in a response
=============  =====  ====================================================

The ring inputs are registered at the pins, so the node passes every flit to
``ring_out`` two ``ring_clk`` cycles later, unchanged, except requests whose
``tile`` equals ``ring_tile``:

* An idle node takes the request, and the slot leaves empty.
* A busy node turns the request into a response with status BUSY in the same
  slot.

With ``clk`` at 1.2 GHz and ``ring_clk`` at 100 MHz, an access, a BIST start
included, is answered within 6 ``ring_clk`` cycles after the node takes it, in
the first empty slot after that. An access that the core answers, other than a
BIST start, takes exactly 5. A response echoes the request's ``write``,
``tile`` and ``addr`` fields. A response carries data 0 unless it answers a
read with OK, in which case it carries the register value. The node takes a
new request in any slot after the one that carries its response. The status
codes are listed below.

======  ========  ========================================================
Code    Name      Meaning
======  ========  ========================================================
0       OK        done
1       ADDRESS   unmapped address, or a write to a read-only register
2       RESET     the access met a core reset (Section 5)
3       BUSY      node busy with another access, or BIST start refused
======  ========  ========================================================

4.2 Crossing
------------

Registers live in the core domain. The node holds address, write flag and
data stable and raises a request level. The core synchronizes the request,
acts only on a rising request that it sees after its own reset, performs the
access, holds the read data and status, and raises an acknowledge level. The
node synchronizes the acknowledge, captures the held data, and lowers the
request; the core then lowers the acknowledge (a four-phase handshake). Each
domain's reset state is synchronized into the other. The ring-side copy of the
core reset state is cleared asynchronously by ``rst_n`` and released through
two ``ring_clk`` flops, so even a reset shorter than a ring cycle is seen.

4.3 Registers
-------------

The registers are 32 bits wide, at word addresses. Unused bits read 0 and
ignore writes. The register map is listed below.

=======  ===============  ======  ===========  ======================================================
Address  Name             Access  Reset        Function
=======  ===============  ======  ===========  ======================================================
0x00     ``ID``           RO      0x44415404   bits 31:8 0x444154, bits 7:4 version 0, bits 3:0 ``PV_LANES``
0x01     ``STATUS``       RO      0            bits 5:0, activity flags listed below
0x02     ``OVF``          RW1C    0            bits 3:0 sticky overflow of engine ``h``
0x04+h   ``GAIN[h]``      RW      0x1000       bits 15:0, gain of head ``h``, UQ4.12
0x08     ``EPS``          RW      0x0001       bits 15:0, RMS epsilon in units of 2^-18
0x10     ``BIST_CTRL``    W       0            writing bit 0 as 1 starts BIST; reads 0
0x11     ``BIST_STATUS``  RO      0            bit 0 running, bit 1 done, bit 2 some macro failed
0x12     ``BIST_FAIL0``   RO      0            fail bits 31:0 (engine ``h`` macro ``m`` at bit ``8h + m``)
0x13     ``BIST_FAIL1``   RO      0            fail bits 2:0: landing buffer 0, landing buffer 1, output buffer
=======  ===============  ======  ===========  ======================================================

The ``STATUS`` bits are set while the conditions listed below hold.

=========  ==========================================================================================
Bits       Condition
=========  ==========================================================================================
3:0        engine ``h`` holds a query, a tile, a pass, a finalize or a result (its ``mbist_idle`` is low)
4          the landing buffer or the KV bus holds a beat that has not reached the engines
5          BIST running
=========  ==========================================================================================

Each head result is normalized with one value of its ``GAIN[h]`` and of
``EPS``. A write to either whose response leaves the node before the result's
query header is taken applies to the result, and one that the node takes after
the result's first output beat does not. In between, the order is free.

5. Resets
=========

The outcome of a reset of one domain alone, of an access that meets it, and of
the first access after it is listed below.

=============================================  =========================================================================
Case                                           Outcome
=============================================  =========================================================================
``rst_n`` low                                  ``kv_ready``, ``q_ready`` and ``out_valid`` low in the cycle in which it falls, with no transfer
``rst_n`` low, core state                      queries, tiles, passes, results, ``GAIN``, ``EPS``, ``OVF`` and BIST state return to reset; KV and query framing restart
``rst_n`` low, ring access to a register       answered RESET; an access whose acknowledge has not reached the ring side when ``rst_n`` falls is answered RESET, one acknowledged before is answered OK
Write answered RESET                           not performed if its request was raised before ``rst_n`` fell; one raised in the ``ring_clk`` cycle in which a short reset ends may be performed, so the order is free and the write must be repeated
``rst_n`` low, ring traffic                    flits for other tiles pass unchanged
First cycle after ``rst_n`` rises              ``kv_ready`` and ``q_ready`` rise 2 to 4 cycles later; the first beat taken is beat 0 of a tile set, or a query header
First ring access after ``rst_n`` rises        answered RESET until the ring side has seen the release (3 ``ring_clk`` edges), then served
``ring_rst_n`` low                             ring flits are dropped; the core runs on with every register unchanged
``ring_rst_n`` low during an access            no response is sent; a write that the core has already taken stays written
First flit after ``ring_rst_n`` rises          flits are dropped for 2 ``ring_clk`` edges, then handled; a request waits until the core has lowered its acknowledge
=============================================  =========================================================================

6. Memory BIST
==============

BIST starts by a write of 1 to ``BIST_CTRL`` bit 0. The controller first
holds ``kv_ready`` and ``q_ready`` low for 4 cycles and then checks that the
tile is idle: every engine reports ``mbist_idle``, the landing buffer, the
query distributor and the output path are empty. If the tile is busy, the
write is answered BUSY and the ports are released. Otherwise the write is
answered OK and BIST runs. A start while BIST is running is answered BUSY at
once, and the ports stay held until the run ends.

The controller holds every macro enable low for 4 cycles, hands the macros to
the collars, and runs March C- on all 35 macros at once, over addresses 0 to
255 (the 64-entry macros take part below 64): up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), up (r0). Each read is compared with
the background in every bit, and a mismatch sets the macro's sticky fail bit.
The controller then holds the enables low for 4 cycles, returns the macros to
the datapath, applies a synchronous reset to the datapath for 4 cycles, sets
``BIST_STATUS`` done, and releases the ports. An accepted start clears
``done`` and the fail bits of the previous run. ``GAIN``, ``EPS`` and ``OVF``
keep their values. ``kv_ready`` and ``q_ready`` are released 2,584 ``clk``
cycles after the core acknowledges the start (Section 4.2). Seen at the ports,
with ``clk`` at 1.2 GHz and ``ring_clk`` at 100 MHz, they rise at the 2,619th
``clk`` edge after the ``ring_clk`` edge that registers the start's request
flit, or one edge earlier or later with the phase of the two clocks.

The controller stands in the south of the tile. Its commands (the collar
select, the enable block, the operation, its data and address, and the
clear) reach each group of collars, the landing buffer's, the output
buffer's and each engine's ``mbist_`` pins, through a register beside that
group, one cycle after the controller issues them; every command bit takes
the same cycle, so the order of the steps above is the same at every collar.
An engine's fail bits are copied 12 cycles after the controller's last
command: one cycle to the engine's pins, the engine's 8 (section 3), and one
into the controller's status register.
