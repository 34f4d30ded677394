.. ===========================================================================
.. r18d_tile_eco_ports.rst : the tile's ECO again, port clocks and slews
.. ===========================================================================

=====================================================
R18d Tile ECO again: port registers' clock and slews
=====================================================

R18d runs the tile's ECO stage again on R18's routed database (same
synthesis, placement, tree and routes, engine of R16), with the ECO of
commit ``39fd20b``. Stages ran at 8 threads, the detailed routes at 14.

1 Why: so-t7's misses that the ECO can reach
=============================================

so-t7 (R18) left four kinds of miss that lie in the ECO's reach.

* Port skew, 69.3 ps at SS against 41.7 ps. Sign-off takes the bound about
  the mean clock arrival of all 4,390 registers of core_clk (539.3 ps, its
  reference pin ``u_bist.done``), and the landing buffer's 576 input
  registers stood at 470 to 505 ps, all behind one clock gate
  (``u_kv/u_port_gate``). R18's ECO compared the port registers with their
  own mean (about 501 ps on so-t7's figures) and found only 11 early.
* Data slew, 299 pins over 320 ps at SS on 35 nets, every one driven by a
  buffer: BUFx2 and BUFx3 on wires of about 100 by 140 um, BUFx5 to BUFx10 on
  54 to 97 loads. 31 of the 35 span more than 60 um, which the ECO's
  long-net rule kept from any resizing, and the data slew section was off.
* Clock slew at TT, 83.1 ps on 13 pins of ``u_out/gen_intake[0]``, whose
  leaf (``clkbuf_3_5__f``, BUFx12) spans 44 by 50 um and so was also kept
  from the clock slew section. The same leaf is one of the 14 nets that the
  ECO's route put on M8.
* Hold, -0.9 ps at FF on one endpoint, read equally by the ECO after its
  route, against the 8 ps margin that its hold repair had used before it.

The long-net rule came from R17, whose ECO laid six long nets again on M2
and M3 while its incremental global routes ran without the stage's flags;
they take the flags since R18. The rule now holds only for the setup repair
by sizing, which would touch about 6,000 cells on long nets.

2 Changes
=========

* ``flow/eco_tile.tcl``: the port registers are judged against the mean
  over all registers of core_clk; a clock gate whose port registers are
  early gets up to three BUFx4 ahead of its clock pin, one at a time, with
  the arrivals read again after each, while its earliest port register is
  more than 20 ps before the mean and its latest stays within 30 ps after it.
  The clock and data slew sections resize long nets' drivers too; data slew
  resizing is on at 280 ps, in three rounds.
* ``flow.mk``: the tile's ECO hold margin is 10 ps (was 8).
* ``flow/eco.tcl`` (commit ``a663dec``, first built here): the ECO's
  detailed route takes the level's own layers (M2 to M7 at the tile) from
  ``set_routing_layers``, so that the headroom layer of the incremental
  global routes (M8) carries no wire.

3 The ECO stage
===============

The clock slew section resized 18 leaf buffers (worst load slew 136.2 ps at
SS before). The port section read 976 port registers at 500.5 to 600.9 ps
against a mean of 564.3 ps over 4,397 registers (the ECO's extraction reads
25 to 31 ps later than sign-off's). Its clock gate steps:

============================  =======  ==============================
Gate                          Buffers  Port registers (ps, ECO's view)
============================  =======  ==============================
``u_kv/u_port_gate``          0        576 at 500.5 to 515.8
``u_kv/u_port_gate``          2        576 at 549.2 to 564.5
``u_query.u_port_gate``       0        128 at 505.6 to 542.0
``u_query.u_port_gate``       2        128 at 550.3 to 586.7
============================  =======  ==============================

The output path's gates (555.1 to 600.9 ps) took none, and one leaf took a
buffer for 4 early registers. The data slew section resized 180, 132 and
124 buffers in its three rounds (22 at their largest size), each round
loading the nets ahead of the last. Setup repair by sizing read -76.1 ps
at SS (R18: -92.3 ps). Hold repair put in 1,687 and 87 buffers (R18: 687
and 23), most of them on the landing buffer's and the query's input paths,
whose registers the gate buffers had moved later. 3,911 nets were rerouted
(R18: 1,928).

The route stopped twice with DRT-1231: route 0 on
``u_out/gen_word[4].part_data[9]/SE`` (as in R18), route 1 on
``u_kv/port_data[187]/SE`` in its second iteration. Route 2 was killed in
its sixth iteration by the machine's memory limit (the kernel's OOM killer,
14.5 GB resident), while a trial engine ran its ECO and views beside it, so
the stage failed after 4,950 s. Route 2 was then run alone by the ECO's own
resume path (``ECO_RESUME=1``, ``ECO_ATTEMPT=2``, the two pins' cells
cleared) on the database written ahead of the route, with the stage's
other settings unchanged. It ended with 40 violations after the bound of 11
iterations. Because that session ran outside ``flow/stamp.py``, the build
holds no stamp for this ECO, and make would run the stage again. The final
stage then ran under its stamp.

4 Results
=========

so-t8p is a partial sign-off run (``--only
clocks,routing,slack,electrical``, excerpt in ``runs/so_t8p_tile.txt``).

=======================  ==========================  ==========================
Item                     so-t7 (R18)                 so-t8p (R18d)
=======================  ==========================  ==========================
Port skew, SS            69.3 ps, 606 of 973 over    20.2 ps, none over
Port skew, TT / FF       44.8 / 30.2 ps              29.5 / 35.5 ps, pass
Clock slew at TT         83.1 ps on 13 pins          77.6 ps on 14 pins
Data slew over 320 ps    299 pins at SS              173 pins at SS
Setup at SS              -97.8 ps, 40 endpoints      -150.1 ps, 171 endpoints
Hold at FF               -0.9 ps, 1 endpoint         -16.6 ps, 2 endpoints
Router violations        1                           40, 4 shorts
Nets above M7            14                          0
=======================  ==========================  ==========================

The port clock change did what it was built for: every port register is
now within the bound at every corner. The route kept to M2 to M7, so the
layer setting of ``flow/eco.tcl`` works. ``u_engine1/out_ready`` improved
from -97.8 to -19.2 ps and the BIST controller's worst from -50.5 to
-11.3 ps (read in an OpenSTA session on the ECO's own extraction), both
through the resized long-net drivers.

The rest got worse. The worst setup path is now in the output path
(``u_out/ones_2[20]`` to ``u_out/u_square/staged[0][14]``, -150.1 ps), with
the flop's output at 413.6 ps of slew on a 32.2 fF net that was rerouted,
and the output path's nets hold most of the data slew misses that are left.
The hold misses sit on the landing buffer's inputs (``kv_data[64]`` to
``u_kv/port_data[64]``, -16.6 ps at FF): the hold repair timed the gate
buffers' new clock nets without parasitics, and the routed nets made the
port registers' clock later than it had assumed. The router's violations
are at the engines' east edges (V6 cut shorts against the edge strips, M6
shorts on ``engine_out_data[15]``) and one M3 supply short in the output
path.

5 Decision
==========

R18d is not taken as the tile's result; so-t7 on R18 stays the tile's last
whole run. Commit ``b989687`` keeps the port clock gate buffers, the mean
over all registers and the ECO's layer setting, and puts the long-net rule
back on the slew sections with data slew resizing off. That flow has not
been built. (That commit's message calls this run R18b; R18b is the global
route of R18 in the run table.) Open from this run: the hold repair has to time the gate
buffers' clock nets as routed (or with a margin for them), and the router's
violations at the engines' east edges need a rule at those edges that the
ECO's route keeps.
