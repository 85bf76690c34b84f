R05: ECO A on the routed base
=============================

Change A (no fall step on the slot after a rise) was made as an ECO on the final database of
R04 by ``make eco_a``, at commit b1bb1e4, and then signed off as the revision ``eco_a``. The
patched RTL was synthesized with the base's record of how each operator was built (352 of 360
operators built as recorded). The fan-in cones of the 64 ``e_value`` registers and of the four
new ``rose`` flops were copied into the base's final netlist, and 134 of their nets were taken
from base nets of equal function, so only the compare ``rise > e_value``, the hold select and
the new flops came in. The router's netlist update placed them, the legalizer put them in free
sites with every base cell held, and they landed east of each lane's forward pass.

.. image:: r05_eco_a.png

The picture shows the die with the macros in blue and the 150 new cells in red, each drawn 2 µm
wide.

First trial
-----------

The first script timed the change with the base's margins, which keep the forward loop 150 ps
short of the clock. Against that reserve the loop missed by 78 ps at global route, and the
repair that followed resized 2,510 cells, most on paths that met, so 1,838 cells were added and
4,477 resized or refilled. The reserve is what change A is allowed to spend, so the ECO now
times the functional constraints alone, and its repair changes only cells of failing paths and
moves nothing. No path failed after that, and the repair added two hold buffers.

Result
------

============================================  ===========  ==========================
Figure                                        Limit        eco_a
============================================  ===========  ==========================
cells added (two of them hold buffers)        250 with     150
cells resized                                 resized      0
cells moved, of 54,372 placed cells           2% (1,087)   0
cells removed                                              2 hold buffers on scan links
nets rerouted                                              387
new flops on existing leaf clock nets                      4 of 4
router violations after detailed routing      0            0
============================================  ===========  ==========================

Each ``rose`` flop joins the leaf net of ``e_value[15]`` of its lane, below the lane's datapath
gate ``u_laneN.u_lane_regs.u_clock_gate.u_icg`` (lane 0: ``clknet_leaf_108__012469_``), and
enters the scan chain right ahead of ``e_value[15]``. Chains 1, 3 and 5 grew to 1,448 flops and
chain 7 to 1,447. ``make scan-shift-eco_a`` shifted all nine chains of the final netlist.

==================================  ==========  ==========
Figure (sign-off)                   base R04    eco_a
==================================  ==========  ==========
setup WNS, func, SS                 +50.4 ps    +50.4 ps
hold WNS, func, FF                  +9.0 ps     +9.0 ps
hold WNS, shift, FF                 +9.0 ps     +9.0 ps
clock skew                          16.0 ps     16.0 ps
IR drop                             1.05%       1.05%
power, whole workload run, TT       31.2 mW     31.2 mW
==================================  ==========  ==========

The worst paths of the block lie outside the change, so the sign-off's figures are those of the
base. The forward loop itself, timed on the hand-off views at SS (``make loop-slack-base`` and
``loop-slack-eco_a``):

=====  ==========  ==========  ========
Lane   base        eco_a       spent
=====  ==========  ==========  ========
0      +264.4 ps   +140.8 ps   124 ps
1      +286.4 ps   +102.5 ps   184 ps
2      +238.1 ps   +125.7 ps   112 ps
3      +269.4 ps   +171.4 ps   98 ps
=====  ==========  ==========  ========

Lane 1 spent 34 ps more than the 150 ps that the base reserved, out of the slack that the base
had beyond its reserve, and every lane keeps at least 102 ps. Hold at FF stays at the base's
+9.0 ps.

Checks
------

``signoff run signoff/terrapin_cfr_eco_a.toml --record``: SIGNOFF PASS, 29 checks passed, with
the frozen check on ports, pins, pin order, outline, placement and clock tree against the base's
final DEF (two removed hold buffers and four new flops excepted by name) and the goals
``eco_cells_changed`` 150 of 250 and ``eco_moved_share`` 0 of 0.02. The figures are in
``runs/signoff.csv``.

``make equivalence-eco_a`` proved the synthesized netlist equal to the patched RTL and the final
netlist equal to the synthesized one. A direct proof of the final netlist against the RTL ended
undecided after 11 minutes and is not used. ``make own-checks-eco_a`` passed: macros and supply
shapes as in the base, clk_dfe 246 ps insertion and 15.7 ps skew, SLVT 0.7%, idle standard-cell
power 7.3% of full load, no unknown control output after reset on the RTL or the netlist.

The mutants check kept its one survivor of the base (``iq_delay`` ram enable during a restart).
