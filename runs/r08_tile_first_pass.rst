.. ===========================================================================
.. r08_tile_first_pass.rst : the tile from scan to global route
.. ===========================================================================

=========================================
R08 The tile from scan to global route
=========================================

The tile's first pass ran first on the placed engine's views (a trial in its
own folder) and then on the routed engine's views of R07, at 8 threads.

Legalization and the reset path
===============================

With the scan flops, which are wider than the plain ones, the trial's
detailed placement failed on one cell::

   [INFO DPL-0035]  u_kv/gen_slice\[3\].slice_data\[87\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement had filled the 9.9 um channel between the engine rows with
KV cells, and the default window of 500 sites could not find the flop a
site. The tile now legalizes with a window of 2,000 sites by 400 rows.

The placed trial then missed ``rst_n`` to ``kv_ready`` by 37.8 ps::

   Startpoint: rst_n (input port)
   Endpoint: kv_ready (output port clocked by core_clk)
      224.0 v wire6523/Y (BUFx16f_ASAP7_75t_SL)
      445.8 ^ u_reset.u_north_port_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
                           -37.8   slack (VIOLATED)

Of the 463 ps allowed, 222 ps was the synchronizer's clear-to-output arc,
on a path that spans the tile's height wherever the synchronizer stands.
``rst_n`` now gates the three pins directly, beside the synchronizer, and the
SDC stops at clear pins again (design review I-1). The gated pins' cones,
back to their port registers and synchronizers, are held beside their pins
during global placement. After that change the reset paths met their bound
(+12.1 ps to ``kv_ready`` after the clock tree).

Clock tree
==========

The tree's first try left the SRAMs and engines on the port's net, because
repair had put three buffers on that net before the tree and the search for
the tree's leaves stopped at them. It now follows any buffer. The tree is
deep and unbalanced across the tile's 500 um height. At FF the flops sit
between about 340 and 560 ps, and the tree stage's skew report reads::

   Clock core_clk
    705.36 source latency u_query.engine_q_data[113]$_DFF_P_/CLK ^
   -358.68 target latency u_engine3/clk ^

Before repair 1,995 endpoints missed hold, at worst by 190 ps (a KV input
port whose register is clocked 190 ps after the mean). Hold repair with
``-allow_setup_violations`` reached its cap of 40% (10,778 buffers) in the
trial and still missed by 88 ps. The tile now keeps setup and caps hold
repair at 15% (4,031 buffers): after the tree, setup is -34.4 ps at SS (an
engine's ``scan_out`` crossing to the south edge) and hold -117.4 ps at FF.

=====================  ===========  ==========  ==========  ==========
Stage                  Setup SS     Hold SS     Hold FF     Instances
=====================  ===========  ==========  ==========  ==========
Placement              -33.1 ps     n/a         n/a         26,162
Clock tree and repair  -34.4 ps     -101.3 ps   -117.4 ps   30,900
=====================  ===========  ==========  ==========  ==========

Congestion
==========

Global routing did not clear its overflow. After 21 of 100 extra iterations
(12 minutes) it was stopped, and with lower layer adjustments and 30
iterations it ended with 4,050 overflowing edges although the layers are
only 1% to 18% used::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1181219        211251           17.88%             3 /  1 / 1689
   M3             1550887        252508           16.28%             1 /  2 / 1234
   M4             1398080        252860           18.09%             3 /  0 / 562
   Total          7737608        883499           11.42%            13 /  6 / 4050

Of the 3,772 congestion markers, 3,581 are in edges of zero capacity, and
most lie at the crossing of the two channels in the middle of the tile. The
engines' abstracts block M1 to M6, and M7 runs vertically, so no horizontal
wire can cross an engine: every horizontal net between the tile's halves
runs in the 9.9 um channels, which global placement has also filled with
cells. On the overflowing routes the estimated timing fell to -1,824.6 ps
(setup, SS) and -1,084.1 ps (hold, SS), and repair on them was stopped.

The tile's first pass therefore goes on without repair after global route,
with 5 congestion iterations and the detailed router bounded to 10
iterations, so that it reaches a GDS and a whole sign-off run that shows the
rest. With 5 iterations global routing ends with 22,555 overflowing edges
but shorter detours, and the estimated timing is -142.2 ps (setup, SS) and
-174.1 ps (hold, FF), the clock tree's misses with little added. The fix is in the floorplan: keep cells out of the channels (soft
placement blockages), give the horizontal KV and query traffic room (wider
bands or channels at the crossing), and balance the tree.

The first try of that route, bounded to 10 iterations, ended its first
iteration with 56,057 violations after 14 minutes, which put the whole route
past the time left for the run. It was stopped, and the route was bounded to
its first iterations instead (``ROUTE_END_ITERATION``). Its two iterations
took 41 minutes and left 66,893 and then 6,711 violations, still falling
fast, so a full route of this placement may well converge once the channels
are relieved. The final stage extracted the routed tile and wrote the GDS
with the routed engine's layout merged in (172,684 instances with filler).
The flow's own extracted view reads +119.8 ps setup at SS and -73.5 ps
(SS) and -53.7 ps (FF) hold; the sign-off run of this database is the
tile's first (``so-t1``).

Sign-off of the routed tile
===========================

``signoff run signoff/dat_tile.toml -j 8`` on this database (``so-t1``) had
judged the checks below when this record was written.

==========================  ===============================================
Check                       Result
==========================  ===============================================
slack                       setup -172.9 ps (SS, 316 endpoints in the
                            register file), hold -287.7 ps (SS) and
                            -277.7 ps (FF); shift setup met
clocks                      port skew 73.2 ps on 706 of 976 port registers
                            (41.7 ps allowed)
electrical                  up to 208 slews over 0.32 ns, worst 2.1 ns on
                            the reset synchronizers' tie-high SETN pins
ir                          1.31% VDD, 1.59% VSS at virus power with each
                            engine at its own run's 32.1 mW: pass (2.0%)
power                       pass (engines counted at 32.12 mW each)
crossings                   rst_n reaches two port_taken flops through the
                            direct gate (design review I-5, fixed in RTL)
lvs                         the mirrored engines are 1.212 um off: the
                            engine's GDS is wider than its abstract
gatesim                     every run fails on engine 2's weight_latency
                            assertion with the tile as gates
rtl                         56 of 4,713 registers differ from the RTL, all
                            in ``u_out.u_square``; the final netlist equals
                            the synthesized one (equiv passes)
routing                     36 of 40 items fail (the stopped route)
antenna, parasitics,        pass
corners
equiv, structure, grid      pass
==========================  ===============================================

The hold misses follow from the tree: the worst capture path runs through
two long repair wires (81 and 194 ps) to a leaf buffer of the register file,
about 280 ps after the launching flop's clock. The IR maps
(``dat_tile_ir_VDD.png``, ``dat_tile_ir_VSS.png``, full colour at 2.0%)
show only the tile's own supply pins; the engines' inside is their own run's.
