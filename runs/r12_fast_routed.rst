R12: the fast grade, placed, routed and signed off
==================================================

The fast grade's layout at commit 40e702c, built by ``make fast``: synthesis at the grade's
period, the base's core of 1870 sites by 748 rows, the base's macros, rows and lane bands, every
signal pin from the base's final DEF, scan, the base's trunk and spine with a 30 ps skew bound,
repair at SS and FF, routing on M2 to M7, fill and GDS. The layout was judged at placement, after
the clock tree, at global route and routed; the figures below are the flow's own timing at SS
(setup) and FF (hold), with estimated parasitics before routing and the router's extraction
after it. The whole sign-off of the routed layout, ``signoff run signoff/terrapin_cfr_fast.toml
--record``, gave SIGNOFF PASS and wrote the grade's rows of ``runs/signoff.csv`` (commit 83e1e36).

.. image:: r12_fast_routed.png
   :width: 400

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, SS
     - Hold WNS, FF
     - Overflow
     - Failing classes
   * - synthesis
     - 52,506
     - −1 ps (estimate)
     - not timed
     - —
     - the layout estimate of synthesis
   * - detailed placement
     - 53,551
     - −13.9 ps (ideal clocks)
     - not timed
     - 0
     - reset into ``e_value`` (−13.9), gain into the multiplier's low partials (−6.9); 14 endpoints
   * - clock tree, before repair
     - 55,025
     - −29.9 ps (TNS −1.57 ns)
     - −28.5 ps
     - —
     - setup: slide_min's history into its tree (−29.9), gain into the multiplier (−27.7); hold: ``scan_in`` into a chain's first flop (SS −38.2), ``s_axis`` into the capture strip (−25.6)
   * - clock tree, repaired
     - 56,731
     - +32.5 ps
     - +10.0 ps
     - —
     - none; SLVT from 0% to 1.8% of cells
   * - global route
     - 56,731
     - +31.8 ps
     - −3.0 ps
     - 0
     - hold only, repaired before detailed routing
   * - routed
     - 57,459
     - +36.2 ps
     - +8.6 ps
     - 0
     - none; 0 router markers

Placement filled 54.3% of the core and left no congested gcell. Of the plan's classes (R10), the
datapath classes of clip_div, cordic_mag, gain_mult, slide_min, the shaper and rise_pass all met
at placement after synthesis at the grade's period, which was the plan's first fix. What placement
left was two classes: the synchronized reset's buffer tree into ``e_value``, which the grade's
margins hold to 754 ps (DR-22, DR-24), and the gain into the multiplier's low partial products.
With the built tree and before repair, setup missed by up to 29.9 ps on slide_min and gain_mult
paths, and hold by up to 38.2 ps on the scan inputs, the class that DR-24 added to the plan.
Repair after the clock tree, with SLVT allowed, closed all of them: the worst endpoint went to
+32.5 ps of setup at SS and +10.0 ps of hold at FF. Global routing's estimate then opened 3.0 ps of hold at FF,
which the repair of the routing stage closed with its 5 ps margin on top of the 8 ps uncertainty.

The placed layout, with the macros in the base's places and the pins on the west, east and south
edges:

.. image:: r12_fast_placed.png
   :width: 400

Both pictures were drawn by ``scripts/layout_picture.tcl`` from the DEFs of the release run R13,
which are identical to this run's, and reduced to 400 pixels wide with 64 and 32 colours by
ImageMagick's ``convert``.
The figures of the clock tree, global route and routed stages above are from the stage summaries
of the same run.

Sign-off
--------

The whole run (``build/signoff/terrapin_cfr_fast``) gave::

    SIGNOFF PASS terrapin_cfr_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults

=============================================  ==========================================
Figure                                         Value
=============================================  ==========================================
setup slack, func, SS / TT / FF                +51.7 / +213.6 / +240.6 ps
hold slack, func, SS / TT / FF                 +31.4 / +16.3 / +8.65 ps (base FF +9.0 ps)
shift, setup at SS / worst hold at FF          +835.5 ps / +8.65 ps
clock mean arrival, clk_dfe, SS / TT / FF      269.3 / 198.9 / 159.5 ps (base 237.3 / 176.4 / 142.6)
clock mean arrival, clk_in, SS / TT / FF       266.2 / 199.9 / 161.3 ps (base 249.3 / 187.0 / 150.9)
clock skew / port registers from the mean      14.8 ps / 9.5 ps
clock slew                                     24.6 ps
IR drop, worst rail                            1.23% (base 1.05%)
power on the workload, TT, whole run           36.7 mW, macros 14.0 mW (base 31.2, 12.4 mW)
cells, die                                     57,459, 21,721.3 µm²
wire length                                    214,732 µm, none on M8 or M9
latency, samples a cycle                       156 cycles, 4
=============================================  ==========================================

The sign-off's macro power is the specification's estimate scaled from the base's clock to the
grade's (``signoff/power_fast.toml``, generated by ``scripts/power_sources.py``).

Worst paths
-----------

These excerpts come from the timing reports of the grade's whole sign-off in the release run
R13 (``build/signoff/terrapin_cfr_fast/timing``), whose final DEF is identical to this layout's,
with the clock paths shortened. Times are in ns.

Setup, func mode, SS (+51.7 ps): the gain register into the multiplier's high partial product,
through a fanout of 32 and a carry-save chain, mostly LVT::

    Startpoint: u_lane3.u_front.gain[10]$_DFF_P_ (clocked by clk_dfe)
    Endpoint:   u_lane3.u_front.u_gain_mult.q_high[22]$_DFF_P_
      0.2893 ^ gain[10]/CLK, behind u_lane3.u_lane_regs.u_clock_gate.u_icg
      0.3660 v gain[10]/QN (SDFHx1_ASAP7_75t_L)
      0.4939 ^ _070613_/Y (AND2x2_ASAP7_75t_L), fanout 32
      0.5667 .. 0.9995  17 cells (AO332, FAx1, AND, NAND, OR3, NOR, AOI21, OAI21)
      1.0567 ^ q_high[22]/D, after AO21x1 and XNOR2x1
      1.1084   data required time (capture clock 1.1484, uncertainty -0.030, pessimism +0.0248,
               setup -0.0349)
      0.0517   slack (MET)

The two paths ahead of it in the report are the resets' synchronizer inputs, timed by
``set_max_delay`` alone (+835.5 and +845.7 ps).

Hold, func mode, FF (+8.65 ps, against the base's +9.0 ps): an input of the ``clk_in`` capture
strip, whose budget counts from the mean clock arrival::

    Startpoint: s_axis_tdata[151] (input port clocked by clk_in)
    Endpoint:   u_lane2.u_in_capture.beat[23]$_DFF_P_
      0.1514 v s_axis_tdata[151], input delay at the reference register's arrival 0.1504
      0.1906 v beat[23]/D, after port_buffer1923, hold4291, hold4292
      0.1819   data required time (capture clock 0.1729, uncertainty 0.008, hold 0.0011)
      0.0086   slack (MET)

The worst ``clk_dfe`` hold at FF is a scan link inside slide_min's history (+10.4 ps,
``history[14][11]`` to the SI pin of ``history[14][12]``).

Shift mode: setup keeps +835.5 ps at SS on the reset inputs and +5.54 ns from a register to
``scan_out``, since the chains shift at 100 MHz. The sign-off's worst shift hold at FF is the same
input path as in func mode (+8.65 ps); between registers, the worst in the report is the gearbox's
crossing from ``clk_in`` to ``clk_dfe`` (+10.1 ps)::

    Startpoint: u_lane3.u_in_capture.beat[30]$_DFF_P_ (clocked by clk_in)
    Endpoint:   u_lane3.u_gearbox.first[30]$_DFF_P_ (clocked by clk_dfe)
      0.1496 ^ beat[30]/CLK, behind u_lane3.u_in_capture.u_clock_gate.u_icg
      0.1876 ^ beat[30]/QN (SDFHx1_ASAP7_75t_R)
      0.1956 v first[30]/D, after _095244_ (OAI22x1_ASAP7_75t_R)
      0.1855   data required time (capture clock 0.1771, uncertainty 0.008, hold 0.0003)
      0.0101   slack (MET)

SLVT
----

The own Vt check counts 1,036 SLVT cells of 57,459 on the final layout, 1.8%, against the
specification's 35%; RVT 63.2% and LVT 35.0%. ``make fast-vt-by-unit`` (commit 6294490, on the
final DEF of the release run R13, which is identical to this one) gives each SLVT cell the unit of
the nearest register or output that it feeds::

    cells 57459: RVT 36305, LVT 20118, SLVT 1036 (1.80%)
    u_laneN.u_front.u_gain_mult                        SLVT   231 of   8644 cells (2.7%)
    u_laneN.u_front.u_cordic_mag                       SLVT   199 of  10575 cells (1.9%)
    u_laneN.u_front.u_slide_min                        SLVT   190 of   6213 cells (3.1%)
    u_laneN.u_front.u_clip_div                         SLVT   123 of   7937 cells (1.5%)
    u_laneN.u_env.u_shaper                             SLVT    80 of   3578 cells (2.2%)
    u_laneN.u_env.u_rise                               SLVT    64 of   3720 cells (1.7%)
    u_laneN.u_env.u_fall                               SLVT    49 of    959 cells (5.1%)
    u_laneN.u_front.u_iq_delay                         SLVT    41 of   3504 cells (1.2%)
    (nine more units with 17 SLVT cells or fewer)

The SLVT went to the units of the plan's datapath classes (R10), most to gain_mult, cordic_mag
and slide_min rather than to clip_div, which missed most in the base's layout, and to the forward
recursion (``u_fall``, 5.1% of its cells), which carries change A's reserve. The base's
layout, counted the same way, has 379 SLVT cells (0.7%). The tree stage's report shows no SLVT
before repair and 1.8% after it, so all of it came from timing repair after the clock tree.

Power, muted and at full load
-----------------------------

The project's idle check runs the workload at the grade's period (DR-27) and reads standard-cell
power at TT from the two windows of the run, with the grade's parasitics:

==================================  ==========  ==========  =======
Window                              fast        base (R04)  Ratio
==================================  ==========  ==========  =======
full load, four lanes               46.7 mW     39.1 mW     1.19
all lanes muted                     3.91 mW     2.85 mW     1.37
idle share of full load             8.4%        7.3%
==================================  ==========  ==========  =======

Full load rises by a little more than the clock's ratio of 1.125; the muted figure rises by more
than that, and the split of its rise between the clock trunk, the ungated branches and leakage was
not read. The ratio stays well under the specification's 15%. The kit's macro views add 61.0 mW
at full load and 1.55 mW muted in the grade.

Own checks and other runs on the same layout
--------------------------------------------

* Outline: the core keeps the base's 1870 × 748 sites (100.980 × 201.960 µm), 49.12% filled by
  the cells that the own check counts at placement; the sign-off's ``frozen`` check passed the
  outline, ports, pins and pin order against the base's final DEF. The 12 macros stand at the
  base's places: their placement lines in the two final DEFs of the release run are the same.
* Clock trees: clk_dfe 278 ps insertion with 13.4 ps of skew, clk_in 271 ps with 9.7 ps, with the
  router's extraction; the macros are clocked 52.7 ps ahead of their port flops.
* Vt mix: RVT 63.2%, LVT 35.0%, SLVT 1.8% of cells.
* Reset: no unknown control output after reset on the RTL or the final netlist.
* Scan: all nine chains shift through the final netlist.
* Equivalence: the synthesized netlist and the final netlist are each proved equal to the RTL
  (``make fast-equivalence``, ``make fast-equivalence-final``).
* Hand-off views (``make views-fast``, ``make handoff-check-fast``): the views reproduce the signed-off slack within
  2.9 ps, against a tolerance of 18.1 ps (2% of the period)::

       mode  corner  setup ps  signed off  difference  hold ps  signed off  difference
       func      SS      51.7        51.7        +0.0     31.4        31.4        +0.0
       func      FF     241.2       240.6        +0.7      8.6         8.7        -0.0
      shift      SS     835.5       835.5        +0.0     33.3        31.4        +1.9
      shift      FF     872.0       872.0        +0.0     11.6         8.7        +2.9

  Shift hold reads better from the views than at sign-off, as in the base, because the timer of
  the check passes no clock edge through a clock gate whose test enable is held high.
* Forward loop (``make loop-slack-fast``), setup slack at SS on the hand-off views, on the loop
  and on every path into ``e_value``: lanes 0 to 3 keep 243.5, 226.0, 239.5 and 241.9 ps on the
  loop and 204.5, 188.7, 205.0 and 208.7 ps into ``e_value``, against the 150 ps reserve.
  ``make loop-reserve-refuses`` shows the check failing a reserve of 300 ps.

Not judged here: the DRC deck's markers in the rules that stock blocks also break, and the
windows that the deck's sampling left out; the kit has no antenna rules and no LVS deck. Figures
through the macros rest on their typical-only views and the specification's macro power, so they
are estimates.
