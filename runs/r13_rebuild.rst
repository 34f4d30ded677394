.. ===========================================================================
.. r13_rebuild.rst : both levels built again from committed files
.. ===========================================================================

=========================================
R13 Both levels built again from a clean build folder
=========================================

The build folder of R10 to R12 was lost with the machine. R13 builds every
result again from the committed files, from an empty build folder, at
8 threads: the engine from synthesis to GDS and its views (flow of commit
``5c8393e``), then the tile from synthesis to global route (flow of commit
``6d2db98``, whose changes touch only the tile's ECO stage and the tile's
tree settings as a make variable).

1 Engine: rebuilt and signed off again (so-e3)
==============================================

The engine's flow reads +19.2 ps setup and +10.6 ps hold at SS and +2.1 ps
hold at FF in its final stage, and the router ended with no violation.
``signoff run signoff/dat_engine.toml -j 4`` on the rebuilt engine ended
``SIGNOFF PASS`` (28 checks passed; frozen, antenna, rebuilt, levels, goals
and faults not applicable), run ``so-e3``, summary in
``runs/so_e3_engine.txt``. It ran without ``--record``, so its check
``record`` compared its figures with so-e2's row of ``runs/signoff.csv`` and
passed (19 of 19 items). The figures are so-e2's: setup +19.2 ps
(``setup_slack_ns`` 0.019228), hold +0.47 ps, 32.107 mW at the virus,
7,969.6 um2 of cells, 258,110 um of wire. The rebuilt engine is taken as
R10's layout; no layout comparison with R10's files was possible, since
they were lost.

2 Tile: synthesis to the clock tree
===================================

The tile's tree stage reads what R11's did, to the tenth of a picosecond,
with the same number of instances:

=====================  ==========  ==========  ==========  ========
Stage (flow's view)    Setup SS    Hold SS     Hold FF     Cells
=====================  ==========  ==========  ==========  ========
R11 clock tree         -203.1 ps   -121.3 ps   -123.2 ps   31,117
R13 clock tree         -203.1 ps   -121.3 ps   -123.2 ps   31,117
=====================  ==========  ==========  ==========  ========

A first tree stage of R13 ran with the tree builder's ``-balance_levels``,
for the clock gates' subtrees, which R12's tree spread over about 190 ps
(design review I-4). This OpenROAD reports the flag obsolete (CTS-0132),
and the stage's log and figures came out as without it; the flag was taken
out and the stage run again. The tile's tree (I-4) is as open as on R12.

3 Tile: global route
====================

The global-route stage (34.7 minutes at 8 threads) reads what R12's did
(R12a), stage by stage:

===========================================  ==========  ==========  ==========
R13 global route stage                       Setup SS    Hold SS     Hold FF
===========================================  ==========  ==========  ==========
first route, before repair                   -117.7 ps   -78.7 ps    -86.0 ps
after setup repair (global routes)           -31.8 ps    -78.7 ps    -86.0 ps
after hold repair (placement estimate)       -201.3 ps   +11.0 ps    +10.0 ps
second route                                 -89.8 ps    -2.7 ps     -10.5 ps
===========================================  ==========  ==========  ==========

The first route ended with no overflow; the second route's overflow is not
reported, as in R12. The stage ends with 35,162 instances, as R12's. So the
tile's flow of commit ``6d2db98`` rebuilds R12's layout up to global route
from the committed files.

4 ECO stage: port registers
===========================

Sign-off's port skew of R12 (46.4 ps at SS against 41.7 ps) was set by
``u_out/u_scale/zero_2``, which the ECO stage's search for port registers
had missed: it left the scan ports out, while the func mode times
``scan_in`` and ``scan_out`` too, so the registers at the chains' ends are
port registers. The search also went through the timer's path enumeration,
and the timer's own ``get_fanin`` and ``get_fanout`` stopped with a
segmentation fault on the tile. It is now a walk through the netlist in
OpenDB that leaves out only the clock, reset, test-mode and scan-enable
ports. On R13's placement the old search finds 971 registers of
``core_clk`` and the walk 976, the count sign-off gives, with
``u_out/u_scale/zero_2`` among them. The walk was run on the placed
database only; the ECO stage itself did not run in R13.

What was not done
=================

The tile was not routed in R13: no detailed route, ECO stage, final stage
or sign-off part of the tile ran, and R12's figures (so-t3) stand for the
tile. The router's violations of R12 (M6 shorts at the left engines' east
edges, the cluster near (111, 498) um) were not located again.
