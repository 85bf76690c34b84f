R04: clock trees, routing and the first whole sign-off
======================================================

The placed design of R03 was taken through the clock trees, timing repair at SS and FF, routing
on M2 to M7, fill, the final database and the GDS stream, and then through the whole sign-off in
both modes and at the SS, TT and FF corners. Two whole runs were made. The first failed on its
configuration, the second passed.

.. image:: r04_routed.png

Clock trees
-----------

clk_dfe enters in the south and climbs a fixed trunk and spine to the four lane gates and five
taps, and the tree builder balances below them with a 30 ps skew bound. The macros' clock pins
are given 60 ps of negative latency before the tree, which the builder turns into an early
arrival, so that no hold buffer is needed at any of the 1,308 macro inputs. clk_in has a short
local tree whose root carries four delay cells, to meet clk_dfe at the gearbox.

Fixes between the first routing and the signed-off layout
---------------------------------------------------------

* The sign-off's electrical check failed ``port_buffers`` because ``s_axis_tvalid`` went straight
  into logic. The clock-tree stage now puts a buffer on every input that meets logic.
* The router left markers where it reached the 128x64's pins beside their supply pins. The route
  stage closes the thin strip of M5 between the pins and the macro's M4 obstruction.
* The two 64x64 macros of a lane pair stood 0.040 µm apart on M4, which the router flagged twice.
  Each now stands one more track from the pair edge.
* The four-state reset run found ``scan_out`` unknown after reset on the netlist, because the
  chains end on data flops that reset does not clear. Each scan output is now gated by
  ``scan_en``.
* The first whole run failed ``crossings``, with 2,878 crossings unlisted. The configuration now
  declares the two clocks related (one PLL, common edge, every path timed) and lists both reset
  synchronizers.

==================================  ===================  ===================
Figure                              first routing        signed off
==================================  ===================  ===================
cells (taps and fill apart)         54,381               54,224
setup WNS at SS, router's timing    +29.7 ps             +44.5 ps
hold WNS at FF, router's timing     +8.5 ps              +9.1 ps
router markers                      2                    0
sign-off verdict                    FAIL (crossings)     PASS
==================================  ===================  ===================

Sign-off
--------

The whole run on the layout of commit 70f87f8 took 12.5 minutes::

    PASS  crossings    4 of 4 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        36 of 36 items passed, 150 s
    PASS  gatesim      20 of 20 items passed, 312 s
    PASS  drc          3 of 3 items passed, 335 s
            note: 24506 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 442 s
    PASS  rtl          7 of 7 items passed, 743 s
            note: not a full proof: 464 of 37052 compare points rest on 20000 random cycles
    SIGNOFF PASS terrapin_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ====================
Figure                                 Value
=====================================  ====================
setup slack, func, SS / TT / FF        +50.4 / +310.8 / +344.4 ps
hold slack, func, SS / TT / FF         +29.7 / +16.4 / +9.0 ps
setup slack, shift, SS                 +965.4 ps
clock latency / skew                   249.3 ps / 16.0 ps
port registers from the mean arrival   7.9 ps
clock slew at TT                       29.6 ps
IR drop                                1.05% (7.3 mV)
power on the workload, TT              31.2 mW, of which macros 12.4 mW
placed cells / utilization             54,224 / 54.8%
wire length                            208,285 µm, none on M8 or M9
router violations / DRC violations     0 / 0
=====================================  ====================

The macros have only a typical timing view, so every timing figure that passes through them is an
estimate, and their power is the specification's estimate. The kit has no antenna rules and no
LVS deck: the sign-off traced the GDS's metal to the cells' pins and extracted no device. The DRC
deck ran on 47 of the die's 231 windows.

The project's own checks on the same layout: clk_dfe insertion 246 ps and skew 15.7 ps, clk_in
255 ps and 5.6 ps, with the router's extraction; SLVT 0.7% of cells; idle standard-cell power
2.85 mW, 7.3% of the full-load 39.1 mW at TT; no unknown control output after reset on the RTL or
the final netlist; all nine chains shift through the final netlist.

The forward recursion keeps 239 ps of setup slack at SS in its worst lane (lane 2) on the routed
layout with the router's extraction, against the 150 ps that ECO A needs.

The layout was built again from the committed flow after a renaming in the settings, and the
final DEF came out identical, byte for byte.

Release run
-----------

``make signoff`` was then run in a clean clone of commit cff0a1e, from the sources to GDS, views,
the whole sign-off and the own checks, in 15 minutes 46 seconds. It gave SIGNOFF PASS with the
``record`` check within 2% of ``runs/signoff.csv``, every own check passed, all nine chains
shifted through the final netlist, and the final DEF was identical to that of the run above. The
clone had no locked limits beside it, so the ``lock`` check was not applicable there; CI runs it.

Worst paths
-----------

These excerpts come from the timing reports of the release run above (the same layout), with
the clock paths shortened. Times are in ns.

Setup, func mode, SS (+50.4 ps): the threshold register into the first stage of the clip
divider, through the carry chain of the remainder's subtraction::

    Startpoint: u_lane0.u_lane_regs.threshold[0]$_SDFFE_PP1P_ (clocked by clk_dfe)
    Endpoint:   u_lane0.u_front.u_clip_div.g_stage[1].remainder_in[1]$_DFF_P_
      0.2588 ^ threshold[0]/CLK, behind clockgate$_14
      0.3351 v threshold[0]/QN (SDFHx1_ASAP7_75t_R)
      0.3872 .. 0.9976  16 carry stages (FAx1_ASAP7_75t_L, CON)
      1.0733 ^ _071698_/Y (NAND2x1_ASAP7_75t_SL), fanout 15
      1.1367 ^ remainder_in[1]/D, after hold4287
      1.1871   data required time (capture clock 1.2346, uncertainty -0.030, setup -0.029)
      0.0504   slack (MET)

Hold, func mode, FF (+9.0 ps): an input of the clk_in capture strip, whose budget counts from
the mean clock arrival::

    Startpoint: s_axis_tdata[82] (input port clocked by clk_in)
    Endpoint:   u_lane1.u_in_capture.beat[18]$_DFF_P_
      0.1412 v s_axis_tdata[82], input delay at the mean arrival 0.1403
      0.1788 v beat[18]/D, after port_buffer1759, hold3677, hold3678
      0.1698   data required time (capture clock 0.1602, uncertainty 0.008, hold 0.0016)
      0.0090   slack (MET)

Shift mode: setup keeps +965.4 ps at SS, since the chains shift at 100 MHz. Its worst hold, at
FF, is a scan link into a register behind the table's clock gate (+9.2 ps)::

    Startpoint: u_lane1.u_lane_regs.hold_off[3]$_SDFFE_PP0P_ (clocked by clk_dfe)
    Endpoint:   u_lane1.u_env.u_shaper.u_table.address[1]$_DFF_P_
      0.1306 ^ hold_off[3]/CLK, ungated lane branch
      0.1656 v address[1]/SI
      0.1549 ^ address[1]/CLK, behind u_lane1.u_env.u_shaper.u_table.u_gate.u_icg
      0.1564   data required time (uncertainty 0.008, pessimism -0.012, hold 0.0055)
      0.0092   slack (MET)

Power figures and their windows
-------------------------------

The two power figures above come from different windows of the same testbench run
(``test=workload``, 3,611 ns) and different macro power, so they do not contradict each other.

==================================  ============================  ==========  ========  =======
Figure                              Window                        Std. cells  Macros    Total
==================================  ============================  ==========  ========  =======
sign-off ``power`` check            the whole run, 0 to 3,611 ns  18.8 mW     12.4 mW   31.2 mW
own idle check, full load           1,747.9 to 2,562.3 ns         39.1 mW     54.4 mW
own idle check, all lanes muted     2,745.5 to 3,152.7 ns         2.85 mW     1.55 mW
==================================  ============================  ==========  ========  =======

The sign-off averages the activity of the whole run, which also holds the resets, the
configuration, the unmute ramps and the muted stretch, so its standard-cell power lies between
the two windows. Its macro power is the specification's estimate (1.5, 1.0 and 0.6 mW a macro),
because the sign-off reads the macros' views without power of their own. The own check reads the
kit's macro views with their internal power, which is why its macro figures are higher. The
idle-to-full ratio of the specification is taken from the standard cells of the two windows
(7.3%).
