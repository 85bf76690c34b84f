R21: dense_eco_b, change B in metal only on the dense derivative
================================================================

``make dense-eco-b`` made change B on the derivative's routed database of R16 with the stage
``flow/eco_spares.tcl`` at commit 58aadcd, and ``signoff run signoff/terrapin_cfr_dense_eco_b.toml
--record`` gave SIGNOFF PASS, 29 checks passed, with antenna, rebuilt, levels, faults and record
not applicable. The run took 1,702 s of wall time with other runs beside it, 18.4 GB at its peak
over all its processes and 7.4 GB in its largest.

.. image:: r21_dense_eco_b.png
   :width: 400

The derivative with change B: rewired spares in red, the four gates taken out of use in amber,
new and rerouted wires in cyan, macros in blue.

What it took to get there
-------------------------

Four earlier layouts of this revision were refused, each for a reason that the stage now
handles:

* The cones were copied as for the base's revisions, stopping at nets of the layout with the
  same response to random register states. The whole sign-off failed ``equiv`` and ``rtl`` on
  ``u_lane3.u_out_stage.m_iq_tdata[3]`` (1 of 11,915 registers), and ``grid`` and ``ir`` on 26
  supply pins of cells that the stage had put back without them. The project's own proof ended
  INCONCLUSIVE, first because the clock gates of the output stages' countdowns carry other
  numbers in the change's synthesis (``eqcheck open`` listed twelve gates with no partner), and
  then with lane 3's ``clipped`` false under the relation. The cones are now copied whole and the
  router's netlist update proves which copied nets equal nets of the layout, and the restored
  cells get their supply pins.
* Drawn from the mix alone, the reply select of lane 3 became a cone of nine mix cells over four
  tiles and missed setup at SS by 23.2 ps (router's extraction). A cone that put the shared
  inputs last missed by 86.5 ps, with its inverters from farther tiles. Taking the output
  stages' OA332 from the lane sets, of which change A leaves four a lane, kept +36.4 ps.
* With each spare flop taken nearest to the new flop's connections, one reply-word flag stood
  14 µm from its clock gate, and the own clock tree check read 30.4 ps of skew against its bound
  of 30 ps (30.2 ps with the gate as a second anchor). Weighting the gate three to one and taking
  the most contested flop first gave 28.7 ps.
* The supply pins of the restored cells were first joined as regular connections, which wrote a
  regular VDD and VSS net into the DEF. They are now special connections.

Spares
------

The router's netlist update kept 34 gates and the 16 flops of the cones copied whole (470
gates), and swept the four gates that held ``m_iq_tdata[3]`` at 0 during a reply and nine hold
buffers on scan links. The nine buffers came back as in the derivative and the four gates stay in
place with their inputs tied (``eco_swept.txt``). 13 gates took a mix INV, four OA332 took the
OA332 of the nearest lane set, and 17 were made as cones of 41 cells; six scan inputs of moved
spare flops took a mix buffer for hold.

==========  ======  ======  ======  ======  ===  ==============================
Taken       Lane 0  Lane 1  Lane 2  Lane 3  Mix  Left after the change
==========  ======  ======  ======  ======  ===  ==============================
SDFHx1                                      16   44 in the mix, 2 a lane set
INVx1                               1       26   34 in the mix
NAND2x1                                     10   50 in the mix
NOR2x1                              1       4    56 in the mix
AO22x1                                      6    54 in the mix
BUFx2                                       6    54 in the mix
AOI21x1                                     4    56 in the mix
OAI21x1                                     2    58 in the mix
OA332x1     1       1       1       1            8 a lane set
all         1       1       1       3       74   80 taken
==========  ======  ======  ======  ======  ===  ==============================

The spares stand a median of 10.8 µm and at most 26.9 µm from where the netlist update put the
cell. The flops, each in a tile of its own, with the leaf that it joined:

=======================================  ==========  =======  ===========================
Flop                                     Spare tile  Wire     Leaf (register beside it)
=======================================  ==========  =======  ===========================
``u_lane0.u_out_stage.clipped_word[0]``  1,2         1.3 µm   ``_012550_`` (``word[12]``)
``u_lane0.u_out_stage.clipped_word[1]``  2,2         11.8 µm  ``_012547_`` (``word[29]``)
``u_lane1.u_out_stage.clipped_word[0]``  3,2         12.9 µm  ``_012556_``
``u_lane1.u_out_stage.clipped_word[1]``  4,2         3.0 µm   ``_012553_``
``u_lane2.u_out_stage.clipped_word[0]``  8,2         14.5 µm  ``_012562_``
``u_lane2.u_out_stage.clipped_word[1]``  7,2         0.2 µm   ``_012559_``
``u_lane3.u_out_stage.clipped_word[0]``  10,2        2.3 µm   ``_012568_``
``u_lane3.u_out_stage.clipped_word[1]``  10,3        9.1 µm   ``_012565_``
``u_lane0.u_lane_regs.clipped``          2,3         11.7 µm  lane 0's ungated leaf
``u_lane1.u_lane_regs.clipped``          4,3         18.3 µm  lane 1's ungated leaf
``u_lane2.u_lane_regs.clipped``          8,3         15.7 µm  lane 2's ungated leaf
``u_lane3.u_lane_regs.clipped``          9,2         7.6 µm   lane 3's ungated leaf
``u_parser.reply_clipped[0]``            1,3         14.3 µm  ``clock_shared1409``
``u_parser.reply_clipped[1]``            3,3         16.3 µm  a clone of the shared tap
``u_parser.reply_clipped[2]``            7,3         14.7 µm  a clone of the shared tap
``u_parser.reply_clipped[3]``            9,3         18.1 µm  a clone of the shared tap
=======================================  ==========  =======  ===========================

Every spare flop keeps its place in its scan chain, so the derivative's chain list holds.
``scripts/eco_wires.py`` against the derivative: 158 nets routed again and 76 new, 84 cells
rewired (80 spares and the four gates taken out of use), and 2,258 µm of wire added, 6 µm on M2,
150 µm on M3, 608 µm on M4, 612 µm on M5, 708 µm on M6 and 173 µm on M7, with 958 more vias.

Timing
------

=======================================  ======================  ======================
Figure (sign-off)                        Derivative (R16)        dense_eco_b
=======================================  ======================  ======================
setup WNS, func, SS                      +44.2 ps                +44.1 ps
hold WNS, func and shift, FF             +8.2 ps                 +8.2 ps
hold WNS, SS                             +28.0 ps                +27.9 ps
clock skew across the registers          20.3 ps                 27.7 ps
``clk_dfe`` / ``clk_in`` arrival, SS     228.4 / 239.2 ps        228.5 / 239.2 ps
own clock tree check, skew at SS         22.3 ps                 28.7 ps
SLVT share of cells (own check)          0.9%                    0.9%
=======================================  ======================  ======================

The worst paths are the derivative's::

    func SS setup  Startpoint: u_lane3.u_front.gain[2]$_DFF_P_
                   Endpoint: u_lane3.u_front.u_gain_mult.i_low[15]$_DFF_P_
                                            0.0441   slack (MET)
    func FF hold   Startpoint: s_axis_tuser[2] (input port clocked by clk_in)
                   Endpoint: u_lane2.u_in_capture.captured_user$_DFF_P_
                                            0.0082   slack (MET)
    shift SS setup Startpoint: rst_in_n (input port)
                   Endpoint: u_rst_in.stage$_DFF_P_
                                            0.9413   slack (MET)

The longest new wires (36 to 50 µm, ``make dense-eco-report-dense_eco_b``, from the hand-off
views): the worst setup through them at SS is +67.1 ps, from lane 3's ``target[3]`` into its
``clipped`` flag, and the worst hold at FF +22.1 ps, on the scan link out of
``reply_clipped[0]``. The forward loop is untouched by change B and keeps the derivative's slack
into ``e_value``: +284.6, +217.0, +205.0 and +238.4 ps in lanes 0 to 3 (R16: +284.9, +217.0,
+205.6 and +238.6 ps).

Checks
------

``make own-checks-dense_eco_b`` passed every own check: outline 64.86%, frozen macros and supply
nets, clock tree (28.7 ps), SLVT 0.9%, idle power 2.969 mW of 38.834 mW at full load (7.6%), the
reset run on RTL and netlist, spares (80 taken, the rest tied), pins, and new flops on existing
leaf clock nets 16 of 16. ``own-refuse-dense_eco_b`` shows the frozen and new-flop checks refusing
a moved macro and a flag on another gate's leaf. ``make scan-shift-dense_eco_b``: all 9 chains
passed. ``make equivalence-dense_eco_b``: both steps EQUIVALENT (exit 0). The models of ``make
views-dense-eco-b`` are within 8.8 ps (SS) and 3.8 ps (FF) of flat timing
(``model-check-dense_eco_b``), and the stand-alone hand-off constraints time the block within
20.3 ps of the sign-off in both modes at SS and FF (``handoff-check-dense_eco_b``).

The sign-off's power over the whole workload run is 31.17 mW, and its static IR drop 1.52%
(10.6 mV).
