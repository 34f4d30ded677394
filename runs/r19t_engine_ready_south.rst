.. ===========================================================================
.. r19t_engine_ready_south.rst : trial of out_ready on the engine's south edge
.. ===========================================================================

===============================================
R19t Trial: out_ready on the engine's south edge
===============================================

R19t is a trial outside the build folder, in a separate work tree and build
folder, on commit ``39fd20b`` with the change below. It is not on main.

1 Why
=====

so-t7's worst setup path ends on ``u_engine1/out_ready`` (-97.8 ps at SS),
and flat timing's worst (-220.41 ps) runs from ``u_out/engine_out_ready`` to
registers of the engine's finalize unit. The floorplan script puts every
engine input on the north edge, so ``out_ready`` sat there, 400 um from the
tile's output path for the north engines, while the specification places
the output port (``out_``) on the engine's south edge with the finalize
unit. The engine's pin-side check went by direction alone and passed it.

2 Change
========

In ``flow/floorplan_engine.py`` the inputs named ``out_*`` join the
outputs on the south edge. ``scripts/check_targets.py`` wants ``out_*`` on
the south edge, and a new fault case (``ready_on_north``, the pin moved
north) must fail it. The change, as tried:

.. code-block:: diff

   -inputs = [bterm.getName() for bterm in ports if bterm.getIoType() == "INPUT"]
   -outputs = [bterm.getName() for bterm in ports if bterm.getIoType() == "OUTPUT"]
   +inputs = [bterm.getName() for bterm in ports
   +          if bterm.getIoType() == "INPUT" and not bterm.getName().startswith("out_")]
   +outputs = [bterm.getName() for bterm in ports
   +           if bterm.getIoType() == "OUTPUT" or bterm.getName().startswith("out_")]

   -ENGINE_EDGES = {"INPUT": "north", "OUTPUT": "south"}
   +ENGINE_EDGES = {"INPUT": "north", "OUTPUT": "south"}
   +ENGINE_SOUTH = ["out_*"]
   (wanted_edge returns "south" for a name that matches ENGINE_SOUTH)

3 Engine
========

The engine ran from its floorplan to its views at 8 threads (synthesis
reused). The target check passed (16 items); the fault cases
``pin_on_south`` and ``ready_on_north`` were both caught.

=====================  ==========================  ==========================
Stage                  R16 (so-e6's engine)        R19t
=====================  ==========================  ==========================
Global route, SS       +3.0 ps setup, +18.7 hold   -1.6 ps setup, +20.1 hold
Global route, FF       +197.6 setup, +8.3 hold     +219.2 setup, +3.2 hold
After the ECO          so-e6: +11.9 SS, +3.27 FF   +13.2 SS, +6.7 FF (flow)
=====================  ==========================  ==========================

so-e7t (the whole sign-off run in the work tree, ``-j 6``, excerpt in
``runs/so_e7t_engine.txt``) ended ``SIGNOFF FAIL`` with 26 checks passing:
setup +18.2 ps at SS, hold +1.7 ps at FF, clock slew 38.9 ps, port skew
18.7 ps, no router violation, DRC and LVS clean. Its one miss is the static
drop on VDD, 0.405% against 0.4% (2.83 mV at ``clkbuf_leaf_603_clk_regs``,
78.6 um by 38.1 um, in the south of the engine; VSS 0.235%). so-e6 read
0.274%. The new pin order moved the placement near the south edge, and a
leaf clock buffer there stands away from the straps.

4 Tile, to global route
=======================

The tile ran from its floorplan to global route on the trial engine, with
the ECO settings of ``39fd20b`` (which the trial does not reach).

=====================  ==============================  ==============================
Stage                  R18                             R19t
=====================  ==============================  ==============================
Placement, SS          -109.5 ps                       -46.0 ps
Tree stage, SS         -107.7 setup, -12.4 hold        -174.1 setup, -19.8 hold
Tree stage, FF         +31.1 setup, -24.4 hold         -23.5 setup, -24.0 hold
Global route           0 overflow, -17.3 ps SS         6 overflowing edges, -262.9 ps SS
=====================  ==============================  ==============================

The tree stage's worst paths are the scan inputs into the engines, which
the flow's own mode times at the core period (sign-off cuts their setup in
func and bist). At global route the worst path runs from
``u_kv/engine_kv_scale[42]`` to ``u_engine2/kv_scale[10]``: a BUFx3
(``place9044``) drives 73.5 fF and the engine pin sees 1.6 ns of slew. The
global route has overflow on M2, M3, M5 and M6 (one, one, one and three
edges). By the rule of this project, no detailed route was started.

5 Decision and what is open
===========================

The change is right for the engine's timing and follows the
specification's pin plan, but its engine misses the drop limit by 0.005
points and its tile does not reach global route clean, so it is left out of
main for now. To take it in: a strap or a placement padding for the south
leaf clock buffers of the engine, and at the tile a repair of the
under-driven north-to-middle-channel nets (or repair on the global routes)
until the global route is clean, then the whole chain and both sign-off
runs. Flat timing of this trial was not run.
