R06: ECO B on the routed base
=============================

Change B (a sticky ceiling clip flag in status bit 3, cleared on read) was made as an ECO on the
final database of R04 by ``make eco_b``, at commit b1bb1e4, and signed off as the revision
``eco_b``. Its cones are small: the flag of each lane, the flag held beside the status in the
parser, one flag beside each reply word, and bit 3 of ``m_iq_tdata``. The shaper's ceiling
compare already exists in the base, where it selects the clamp, and the cone copy took it and 36
other nets from the base by function, so 58 gates were copied and the router's netlist update
kept all but 19 of them out as equal to base logic.

.. image:: r06_eco_b.png

The new cells (red) sit by the lane registers and reply words, east of each lane's 128x64, and by
the parser in the middle of the die.

Result
------

============================================  ===========  =========================
Figure                                        Limit        eco_b
============================================  ===========  =========================
cells added                                   250 with     50
cells resized                                 resized      0
cells moved, of 54,266 placed cells           2% (1,085)   0
cells removed                                              4 gates, 4 hold buffers
nets rerouted                                              155
new flops on existing leaf clock nets                      16 of 16
router violations after detailed routing      0            0
============================================  ===========  =========================

The removed gates are those that held ``m_iq_tdata[3]`` at 0 during a reply, one a lane, and the
removed hold buffers sat on the scan links that the new flops now take. Timing repair found no
setup failure and added no cell.

===============================  ========================================  ==========================
New flops                        Clock                                     Scan, entered ahead of
===============================  ========================================  ==========================
``u_laneN.u_lane_regs.clipped``  leaf of ``overrun`` on the lane's         ``overrun``
                                 ungated branch (lane 0:
                                 ``clkbuf_leaf_18_clock_lane0``), which
                                 has no clock gate
``u_parser.reply_clipped[n]``    leaf of ``reply_status``, ungated         ``reply_status[3n+2]``
``u_laneN.u_out_stage``          gate of reply word ``k`` (lane 0:         ``word[12]``, ``word[29]``
``.clipped_word[k]``             ``clockgate$_70`` and ``clockgate$_67``)
===============================  ========================================  ==========================

The chains grew to 1,449, 1,449, 1,447, 1,451, 1,451, 1,447, 1,446 and 1,450 flops on clk_dfe,
and ``make scan-shift-eco_b`` shifted all nine.

==================================  ==========  ==========
Figure (sign-off)                   base R04    eco_b
==================================  ==========  ==========
setup WNS, func, SS                 +50.4 ps    +50.2 ps
hold WNS, func, FF                  +9.0 ps     +8.2 ps
hold WNS, shift, FF                 +9.0 ps     +8.2 ps
clock skew                          16.0 ps     16.0 ps
IR drop                             1.05%       1.05%
power, whole workload run, TT       31.2 mW     31.2 mW
==================================  ==========  ==========

The worst hold path at FF is now the new scan link from ``accepted[0]`` into the flag of lane 3
(+8.2 ps), which the functional mode times too because the scan input stays connected.

Checks
------

``signoff run signoff/terrapin_cfr_eco_b.toml --record``: SIGNOFF PASS, 29 checks passed, with
the frozen check against the base's final DEF (eight removed cells and 16 new flops excepted by
name), ``eco_cells_changed`` 50 of 250 and ``eco_moved_share`` 0 of 0.02. The bench check ran the
revision's 12 runs, with ``test=clip_timing`` and ``test=clip_states``, and coverage and mutants
passed on the patched RTL, the base's one survivor kept. ``make equivalence-eco_b`` proved the
synthesized netlist equal to the patched RTL and the final netlist equal to the synthesized one.
``make own-checks-eco_b`` passed: macros and supply shapes as in the base, clk_dfe 246 ps
insertion and 15.8 ps skew, SLVT 0.7%, idle standard-cell power 2.86 mW, 7.3% of the full-load
39.1 mW, and no unknown control output after reset on the RTL or the netlist.

After this run the two runs of change B were merged into one, ``test=clip``, because ``eco_ab``
with both changes had 13 runs and the sign-off takes at most 12 (R07). The release run signs off
``eco_b`` with the merged run.
