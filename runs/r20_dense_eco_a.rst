R20: dense_eco_a, change A in metal only on the dense derivative
================================================================

``make dense-eco-a`` made change A on the derivative's routed database of R16 with the stage
``flow/eco_spares.tcl``, and ``signoff run signoff/terrapin_cfr_dense_eco_a.toml --record`` gave
SIGNOFF PASS, 29 checks passed, with antenna, rebuilt, levels, faults and record not applicable.
The sign-off ran on the working tree that became commit e52668f. The later commits up to 58aadcd
change the stage only for what change A does not have (cells swept by the netlist update and flops
on a clock gate's own leaf), and a rebuild at 58aadcd gave a final DEF with the same sum, which
``runs/final_databases.sha256`` holds. The run took 1,448 s of wall time with other runs beside
it, 18.2 GB at its peak over all its processes and 8.1 GB in its largest.

.. image:: r20_dense_eco_a.png
   :width: 400

The derivative with change A: rewired spares in red, other cells whose pins changed in amber
(the registers of the forward pass whose data inputs the change rewired), new and rerouted
wires in cyan, macros in blue.

Spares
------

The router's netlist update kept 144 gates and the four ``rose`` flops of the cones copied
whole (636 gates), 148 cells in all, and each took a spare of its own function and drive:

==========  ======  ======  ======  ======  ===  ===========================
Taken       Lane 0  Lane 1  Lane 2  Lane 3  Mix  Left after the change
==========  ======  ======  ======  ======  ===  ===========================
AO32x1      23      22      22      21           12 to 14 in each lane set
OA332x1     4       5       5       5            4 or 5 in each lane set
others      9       8       11      10      3    at least one flop a lane set
all         36      35      38      36      3    the mix 59 or 60 of each kind
==========  ======  ======  ======  ======  ===  ===========================

The mix gave an INV and a NOR2 of tile 10,3 and an AO22 of tile 5,4, which stood nearer than the
lane's own. The spares stand a median of 3.6 µm and at most 8.9 µm from where the netlist update
put the cell. Each ``rose`` took a flop of its lane's set and joined the leaf of ``e_value[15]``
(lane 0 ``clknet_leaf_81__012469_``); lane 3's was on that leaf already. No cell was swept, added,
moved or resized (the sign-off's ``frozen``: ``cells_added``, ``cells_moved`` and
``cells_resized`` 0, base layers kept). ``make own-checks-dense_eco_a``: new flops on existing leaf
clock nets 4 of 4, and the spare check passes with the 148 listed as taken.

``scripts/eco_wires.py`` against the derivative: 250 nets routed again and 148 new, 212 cells
rewired (148 spares and 64 registers of the forward pass), and 1,119 µm of wire added, 164 µm
on M2, 425 µm on M3, 433 µm on M4, 78 µm on M5 and 20 µm on M6, with 1,663 more vias.

Timing
------

=======================================  ======================  ======================
Figure (sign-off)                        Derivative (R16)        dense_eco_a
=======================================  ======================  ======================
setup WNS, func, SS                      +44.2 ps                +44.2 ps
hold WNS, func and shift, FF             +8.2 ps                 +8.2 ps
hold WNS, SS                             +28.0 ps                +28.0 ps
clock skew across the registers          20.3 ps                 20.3 ps
``clk_dfe`` / ``clk_in`` arrival, SS     228.4 / 239.2 ps        228.4 / 239.2 ps
own clock tree check, skew at SS         22.3 ps                 22.3 ps
SLVT share of cells (own check)          0.9%                    0.9%
=======================================  ======================  ======================

The worst paths are the derivative's, in its datapath, far from the change::

    func SS setup  Startpoint: u_lane3.u_front.gain[2]$_DFF_P_
                   Endpoint: u_lane3.u_front.u_gain_mult.i_low[15]$_DFF_P_
                                            0.0442   slack (MET)
    func FF hold   Startpoint: s_axis_tuser[2] (input port clocked by clk_in)
                   Endpoint: u_lane2.u_in_capture.captured_user$_DFF_P_
                                            0.0082   slack (MET)
    shift SS setup Startpoint: rst_in_n (input port)
                   Endpoint: u_rst_in.stage$_DFF_P_
                                            0.9413   slack (MET)

The forward loop at SS on every path into ``e_value`` (``make loop-slack-dense_eco_a``, from the
hand-off views):

=====  ===============  ============  ===========================
Lane   Derivative R16   dense_eco_a   base's change A (R05)
=====  ===============  ============  ===========================
0      +284.9 ps        +240.6 ps     +140.8 ps
1      +217.0 ps        +138.4 ps     +102.5 ps
2      +205.6 ps        +161.6 ps     +125.7 ps
3      +238.6 ps        +165.5 ps     +171.4 ps
=====  ===============  ============  ===========================

Change A spends 44 to 79 ps of the loop here, against 98 to 184 ps in the base. The longest new
wires (``make dense-eco-report-dense_eco_a``) lie in the forward pass: the worst setup through
any of the nine longest (9.5 to 15.1 µm) is +261.5 ps at SS, and the worst hold +30.3 ps at FF,
on the scan link out of lane 3's ``rose``.

Checks
------

``make own-checks-dense_eco_a`` passed every own check: outline 64.86%, frozen macros and supply
nets, clock tree, SLVT 0.9%, idle power 2.957 mW of 38.880 mW at full load (7.6%), the reset run
on RTL and netlist, spares, pins and new flops. ``own-refuse-dense_eco_a`` shows the frozen and
new-flop checks refusing a moved macro and a ``rose`` on lane 1's gate. ``make
scan-shift-dense_eco_a``: all 9 chains passed. ``make equivalence-dense_eco_a``: both steps
EQUIVALENT (exit 0), the second on the proof's copy with the four ``rose`` names. The refusals of
that proof ran on this revision. An unused spare flop that a gate reads was refused before the
proof (``equivalence-spares-refuses-flop-dense_eco_a``). A spare on a wrong net (the A1 input of
``spare_lane0_3_0``, an AO32 of lane 0, moved to the net of its B1) made the proof fail, but
undecided, INCONCLUSIVE (exit 2), where ``equivalence-spares-refuses-net-dense_eco_a`` asks for
NOT-EQUIVALENT, so that target fails and is a listed miss. On R17's trial netlist the same kind of
fault, in lane 1's first AO32, ended NOT-EQUIVALENT (exit 1). A second bad input tried afterwards, lane 0's ``rose``
spare with its data input on its own scan input, ended INCONCLUSIVE too; the checker found no
run within its search that reaches a differing port, and the test was left as committed. ``make views-dense-eco-a``,
``handoff-check-dense_eco_a`` and ``model-check-dense_eco_a`` passed; the models are within 9.0 ps
(SS) and 3.8 ps (FF) of flat timing.

The sign-off's power over the whole workload run is 31.18 mW (31.16 mW in R16), and its static
IR drop 1.52% (10.6 mV), as in R16.

R17's trial of the same change ended with the project's own proof undecided, which stays in its
record. This revision is made by the same stage with its later fixes, and the cones are now
copied whole (the architecture, chapter Metal-only revisions of the dense derivative).
