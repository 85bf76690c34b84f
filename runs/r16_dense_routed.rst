R16: the dense derivative, routed and signed off
================================================

The derivative was built by ``make dense`` at commit 7d23825 (trial 3 of run R15 with the spare
set below) and signed off by ``signoff run signoff/terrapin_cfr_dense.toml --record``: SIGNOFF
PASS, 29 checks passed, with antenna, rebuilt, levels, faults and record not applicable. A first
layout with the spare set as first planned had passed the whole sign-off too (setup +46.0 ps,
hold +9.3 ps). The reading of the plan (design review, DR-29 to DR-35) then added two AO32x2 to
each lane set and moved the mix groups of tiles over macros into their tiles' free rows, which
cost 1.8 ps of setup and 1.1 ps of hold.

.. image:: r16_dense_routed.png
   :width: 400

.. image:: r16_dense_placed.png
   :width: 400

The routed layout (left) and the placement before the clock tree (right), macros in light green.

Outline and utilization
-----------------------

=====================================  ====================  ====================
Figure                                 Base (R04)            Derivative
=====================================  ====================  ====================
core (outline check on the floorplan)  100.980 × 201.960 µm  86.778 × 173.880 µm
die area                               21,721.3 µm²          16,233.7 µm²
utilization at the floorplan           47.99%                64.86%
utilization after placement (report)   53.15%                72.36%
cells in the free rows, final          48.8%                 75.0%
placed cells (taps and fill apart)     54,224                55,106
of which spares and their ties         0                     916
cell area (sign-off)                   8,640.4 µm²           8,751.1 µm²
=====================================  ====================  ====================

The utilization of the floorplan is the outline check's (cells and macros over the core), after
placement the report stage's (with scan flops and taps), and at the end
``scripts/region_density.py``'s share of the rows outside the macros and keep-outs. By region at
the end: west port strip 77.7%, east port strip 72.1%, parser band 73.6%, rest 74.1%, keep-outs
7.3% (taps and the hold buffers of the macros' inputs).

Global route
------------

The routing stage's global route of the clock-tree database::

    [INFO GRT-9038] Overflow of the first routes: 418 tracks on 295 gcell edges, 126 edges short of tracks.
    [INFO GRT-9038] Overflow: 9 tracks on 9 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (39.6, 63.4) (42.2, 66.0) um: 90% of what detailed routing can fill;
    0.0% of the die is above 100%.

After the extra iterations no layer overflows (0 on M2 to M7). The tightest spot is the base's:
inside the pin edge of lane 1's 128x64, over the macro, at 90% against the base's 93%. Usage by
layer from ``make route-demand`` (the same global route, wires apart from blockages), over the die
and in a strip 10 µm west of each macro's pin edge, the worst of the four instances:

==================  ==============  ==============  ==============  ==============
Layer               Die             128x64 edge     64x64 edge      64x28 edge
==================  ==============  ==============  ==============  ==============
M2                  16.1 → 18.5%    8.7 → 15.3%     5.4 → 13.3%     5.1 → 13.5%
M3                  17.9 → 21.6%    3.0 → 23.4%     4.1 → 18.4%     10.3 → 18.2%
M4                  20.1 → 25.9%    18.3 → 28.9%    11.1 → 26.2%    16.3 → 22.3%
M5                  5.1 → 6.7%      3.2 → 11.1%     3.6 → 7.7%      6.0 → 14.2%
M6                  13.0 → 17.7%    23.4 → 29.7%    8.4 → 15.6%     7.7 → 11.3%
M7                  3.9 → 4.7%      2.7 → 9.4%      3.4 → 11.0%     8.0 → 14.7%
==================  ==============  ==============  ==============  ==============

Each pair is base → derivative. The pin-edge strips fill more than the die, because cells now
stand 3 µm from the pins, but stay under 30% on every layer. The maps (base left, derivative
right; macros outlined in white, each gcell coloured by its fuller direction, blue empty to red
full) show the same pattern in both: the fullest gcells are the horizontal tracks over the
128x64s, and the crossing of the macro column that the plan feared as 120% stays under 100%
because the placer spreads the crossing nets along the column.

.. image:: r16_base_congestion.png
   :width: 300

.. image:: r16_dense_congestion.png
   :width: 300

Cells and wires
---------------

=============  ============  ============
Wire length    Base (R04)    Derivative
=============  ============  ============
M2             55,187 µm     47,108 µm
M3             69,208 µm     61,790 µm
M4             48,115 µm     41,853 µm
M5             14,562 µm     11,869 µm
M6             17,594 µm     17,737 µm
M7             3,616 µm      3,503 µm
total          208,285 µm    183,861 µm
=============  ============  ============

The wires are 11.7% shorter in all, near the ×0.86 of the die's side less the detours that the
fuller rows force, and M6, which carries the crossing over the 128x64 column, is the one layer
that does not shrink. The cell count rises by 882: 916 spares and ties, less 34 repair cells.

Timing
------

=======================================  =====================  =====================
Figure (sign-off)                        Base (R04)             Derivative
=======================================  =====================  =====================
setup WNS, func, SS                      +50.4 ps               +44.2 ps
hold WNS, func and shift, FF             +9.0 ps                +8.2 ps
clock skew across the registers          16.0 ps                20.3 ps
``clk_dfe`` mean arrival, SS / TT / FF   237.3 / 176.4 / 142.6  228.4 / 169.8 / 137.4
``clk_in`` mean arrival, SS / TT / FF    249.3 / 187.0 / 150.9  239.2 / 178.6 / 143.9
SLVT share of cells (own check)          0.7%                   0.9%
=======================================  =====================  =====================

Arrivals are in ps. The worst setup path at SS is a multiplier partial of lane 3, as in the base a datapath path deep
inside one unit::

    Startpoint: u_lane3.u_front.gain[2]$_DFF_P_
    Endpoint: u_lane3.u_front.u_gain_mult.i_low[15]$_DFF_P_
                              -0.0300    1.1945   clock uncertainty
                               0.0244    1.2189   clock reconvergence pessimism
                              -0.0316    1.1873   library setup time
                                         1.1873   data required time
                                        -1.1431   data arrival time
                                         0.0442   slack (MET)

The worst hold path at FF, in both modes, is an input captured by lane 2's capture flops::

    Startpoint: s_axis_tuser[2] (input port clocked by clk_in)
    Endpoint: u_lane2.u_in_capture.captured_user$_DFF_P_
                               0.0080    0.1597   clock uncertainty
                               0.0008    0.1605   library hold time
                                        -0.1687   data arrival time
                                         0.0082   slack (MET)

The worst shift path at SS is the reset input's synchronizer (+941.3 ps); among chains, the last
flop of chain 8 to ``scan_out[8]`` keeps +5.50 ns of the 10 ns shift period.

Path classes at SS from the hand-off views (``make class-slack-base`` and ``class-slack-dense``):

===================================  =========  ==========
Class                                Base (ps)  Derivative
===================================  =========  ==========
lane registers into the macros       +227.8     +266.2
macro outputs to the lane registers  +747.0     +749.9
input ports to the capture flops     +946.3     +952.6
lane registers to the DPD outputs    +360.7     +376.9
lane registers to the modulator      +251.3     +254.9
synchronized resets to the flops     +243.5     +302.7
register to register (worst)         +50.4      +44.2
===================================  =========  ==========

Every class that crosses the die gains from the shorter wires, and only the worst register path,
inside the multiplier, loses 6 ps to the fuller rows. The forward loop into ``e_value``, every
path (``make loop-slack-dense``, reserve 150 ps):

=====  ==============  ==============  ====================================
Lane   Loop            Worst input     Against change A's spend in R05
=====  ==============  ==============  ====================================
0      +350.6 ps       +284.9 ps       124 ps
1      +217.0 ps       +217.0 ps       184 ps
2      +305.0 ps       +205.6 ps       112 ps
3      +238.6 ps       +238.6 ps       98 ps
=====  ==============  ==============  ====================================

Every lane keeps the 150 ps reserve, and also what change A spent in the same lane of the base.
SLVT went where the base's went, to the datapath units: 116 cells in slide_min, 97 in clip_div,
77 in cordic_mag, 69 in gain_mult, 60 in the shaper, 494 cells in all (379 in the base).

Power and IR drop
-----------------

The project's idle check at TT on the workload's windows, with the router's parasitics:

==============================  ============  ============
Standard cells                  Base (R04)    Derivative
==============================  ============  ============
full load                       39.105 mW     38.832 mW
all lanes muted                 2.847 mW      2.956 mW
muted: clock network            1.294 mW      1.408 mW
muted: leakage of other cells   0.031 mW      0.032 mW
muted: the rest                 1.522 mW      1.517 mW
muted against full load         7.3%          7.6%
==============================  ============  ============

The muted power rises by 0.11 mW, all of it in the clock network, which now also clocks the 68
spare flops on their leaves. The sign-off's power over the whole workload run is 31.16 mW, of
which 12.44 mW is the specification's macro power (31.2 mW in the base). Its static IR drop is
1.52% on VSS (10.6 mV) and 0.91% on VDD, against 1.05% in the base and the 3% limit of each rail,
within the plan's 1.4 to 1.6%.

Spare cells
-----------

.. image:: r16_dense_spares.png
   :width: 300

Lane sets in red, the general mix in amber, the macros in blue. ``make dense-own-spares``::

    spare check: passed, 284 lane spares, 540 in the mix, 68 flops, radius 10 um

Each lane's set lies within 3.0 µm of the centre of its forward pass, and each of its flops on a
leaf of the lane gate with ``e_value``. The mix holds 60 of each of its nine kinds, 0.98% of the
cells.

Other checks
------------

* Own checks (``make dense-own-checks``): outline 64.86%, clock tree (``clk_dfe`` 237 ps
  insertion and 22.3 ps skew, ``clk_in`` 245 ps and 2.9 ps), SLVT 0.9%, idle power 7.6%, reset
  run on RTL and netlist, spares, and pins (491 signal pins on the base's layers and shapes), all
  passed. Each is refused on its bad input by ``make dense-own-checks-refuse``, and the outline
  check refuses the base's outline given as the derivative's.
* Scan shift through all nine chains of the final netlist; the shift test refuses a broken chain.
* Equivalence of the final netlist with the RTL (the equivalence checker, scan held off):
  equivalent, with the spare flops unpaired.
* Hand-off views: the stand-alone constraints reproduce the sign-off's slack within 7.9 ps (limit
  20.3 ps), and the timing models are within 9.0 ps at SS and 3.8 ps at FF of the flat timing.

Not judged: the DRC deck's markers in the 14 rules that stock blocks also break, and the windows
that its sampling left out (36 of 180 in this run). Figures through the macros rest on their
typical-only views and the specification's macro power, so they are estimates. Change A in metal only is the
trial of run R17. The cone copy of change A (``scripts/eco_cones.py``) gives 208 gates, more OA332
and one AO221 than the lane sets hold, but the router's netlist update takes only 136 of them
(with the four flops), because it finds the rest equal to nets of the layout, and those fit.
