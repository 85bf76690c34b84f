R22: dense_eco_ab, both changes in metal only on the dense derivative
=====================================================================

``make dense-eco-ab`` made change B on ``dense_eco_a``'s final database (R20) with the stage
``flow/eco_spares.tcl`` at commit 58aadcd, from change B's synthesis with change A in it, and
``signoff run signoff/terrapin_cfr_dense_eco_ab.toml --record`` gave SIGNOFF PASS, 29 checks passed, with antenna, rebuilt, levels,
faults and record not applicable. Its frozen table
holds the derivative's final DEF, so it judges both changes together against the derivative.
The run took 1,868 s of wall time with other runs beside it, 17.7 GB at its peak over all its
processes and 7.4 GB in its largest.

.. image:: r22_dense_eco_ab.png
   :width: 400

Change B on ``dense_eco_a``: spares that change B rewired in red, the four gates taken out of use
in amber, new and rerouted wires in cyan, macros in blue. Change A's spares and wires are in the
start and not marked.

Spares
------

The router's netlist update kept 28 gates and the 16 flops of change B's cones copied whole,
and swept the same four gates and nine hold buffers as in ``dense_eco_b``; the buffers came back
and the gates stay with their inputs tied. 12 gates took a mix INV, three took an OA332 of lanes
0 to 2 and lane 3's reply select an OA222 of lane 3's set, and 12 were made as cones of 28 mix
cells; six scan inputs of moved spare flops took a mix buffer. Change B took 66 spares here, 4
from the lane sets and 62 from the mix, against 80 in ``dense_eco_b``, because its synthesis with
change A in it gives six fewer gates.

No spare was taken twice. Change A's three mix cells (the INV and NOR2 of tile 10,3, the AO22 of
tile 5,4) stay with change A, and change B took tile 10,3's flop and buffer and tile 5,4's INV,
which change A left. The 16 flags took the same spare flops and leaves as in ``dense_eco_b``
(R21), at 1.3 to 18.4 µm from where the netlist update put them. Both changes together took 214
spares:

==========  ======  ======  ======  ======  ===
Left        Lane 0  Lane 1  Lane 2  Lane 3  Mix
==========  ======  ======  ======  ======  ===
AO32x1      12      13      13      14
OA332x1     4       3       3       4
SDFHx1      1       1       1       1       44
INVx1       4       4       2       3       38
NAND2x1                                     55
NOR2x1      1       1       1       2       57
==========  ======  ======  ======  ======  ===

``scripts/eco_wires.py`` against ``dense_eco_a``: 144 nets routed again, 62 new and four gone
(``eco_a_q_1`` to ``eco_a_q_4``, which ``dense_eco_a`` left without pins when the loads of
change A's new flops moved to the spares' outputs), 70 cells rewired (66 spares and the four gates taken out of use), and 1,952 µm of wire
added, 1 µm on M2, 94 µm on M3, 550 µm on M4, 612 µm on M5, 633 µm on M6 and 62 µm on M7, with
843 more vias.

Timing
------

=======================================  ======================  ======================
Figure (sign-off)                        Derivative (R16)        dense_eco_ab
=======================================  ======================  ======================
setup WNS, func, SS                      +44.2 ps                +42.3 ps
hold WNS, func and shift, FF             +8.2 ps                 +8.2 ps
hold WNS, SS                             +28.0 ps                +27.9 ps
clock skew across the registers          20.3 ps                 27.5 ps
``clk_dfe`` / ``clk_in`` arrival, SS     228.4 / 239.2 ps        228.5 / 239.2 ps
own clock tree check, skew at SS         22.3 ps                 28.7 ps
SLVT share of cells (own check)          0.9%                    0.9%
=======================================  ======================  ======================

The worst setup path at SS is now change B's, into lane 1's ``clipped`` flag (``spare_tile_4_3_8``,
18 µm from where the netlist update put it), 1.9 ps under the derivative's worst; hold and shift
are the derivative's::

    func SS setup  Startpoint: u_lane1.u_env.u_shaper.target[3]$_DFF_P_
                   Endpoint: spare_tile_4_3_8 (rising edge-triggered flip-flop clocked by clk_dfe)
                                            0.0423   slack (MET)
    func FF hold   Startpoint: s_axis_tuser[2] (input port clocked by clk_in)
                   Endpoint: u_lane2.u_in_capture.captured_user$_DFF_P_
                                            0.0082   slack (MET)
    shift SS setup Startpoint: rst_in_n (input port)
                   Endpoint: u_rst_in.stage$_DFF_P_
                                            0.9413   slack (MET)

The forward loop at SS on every path into ``e_value`` (``make loop-slack-dense_eco_ab``):

=====  ===============  ============  ============
Lane   Derivative R16   dense_eco_a   dense_eco_ab
=====  ===============  ============  ============
0      +284.9 ps        +240.6 ps     +240.6 ps
1      +217.0 ps        +138.4 ps     +138.4 ps
2      +205.6 ps        +161.6 ps     +161.0 ps
3      +238.6 ps        +165.5 ps     +164.9 ps
=====  ===============  ============  ============

Change B costs the loop at most 0.6 ps. The longest new wires (38 to 50 µm, ``make
dense-eco-report-dense_eco_ab``): the worst setup through them at SS is +111.4 ps, from lane 0's
``target[2]`` into its ``clipped`` flag, and the worst hold at FF +23.8 ps, on the scan link out of
lane 0's ``clipped_word[1]``. The router's extraction read +31.6 ps of setup for the whole block
against +36.4 ps in ``dense_eco_b``.

Checks
------

``make own-checks-dense_eco_ab`` passed every own check: outline 64.86%, frozen macros and supply
nets, clock tree (28.7 ps), SLVT 0.9%, idle power 2.969 mW of 38.881 mW at full load (7.6%), the
reset run on RTL and netlist, spares (214 taken by both changes, the rest tied), pins, and new
flops on existing leaf clock nets 20 of 20 (change A's four and change B's 16).
``own-refuse-dense_eco_ab`` shows the frozen and new-flop checks refusing a moved macro and a new
flop on another gate's leaf. ``make scan-shift-dense_eco_ab``: all 9 chains passed. ``make
equivalence-dense_eco_ab``: both steps EQUIVALENT (exit 0), the second with the spare lists of
both changes. The models of ``make views-dense-eco-ab`` are within 8.9 ps (SS) and 3.8 ps (FF)
of flat timing. The stand-alone hand-off constraints time the block within 20.3 ps of the sign-off in both
modes at SS and FF (``handoff-check-dense_eco_ab``).

The sign-off's power over the whole workload run is 31.18 mW, and its static IR drop
1.52% (10.6 mV).
