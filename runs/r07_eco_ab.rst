R07: both ECOs on the routed base
=================================

The revision ``eco_ab`` holds both changes. ``make eco_ab`` runs the script of change B on the
final database of ``eco_a`` (R05), with the netlist of the RTL that both patches change, so the
database of the base went through both ECO scripts in turn. Change B added 44 cells on top of
change A, against 50 alone (R06). On this start the cone copy found 39 nets of equal function,
two more than on the base, and the netlist update brought in 16 gates, three fewer.

.. image:: r07_eco_ab.png

The picture marks all 194 cells that ``eco_ab`` has and the base has not: those of change A east
of each lane's forward pass, those of change B by the lane registers, reply words and parser.

First run
---------

The first whole sign-off failed only its design check, with 13 testbench runs where the
sign-off takes at most 12 (the base's ten, ``test=rise_hold`` of change A, and
``test=clip_timing`` and ``test=clip_states`` of change B)::

    FAIL  design       13 of 14 items passed, 103 s
            fail bench/runs: 13 runs (at most 12)

The two runs of change B were merged into ``test=clip``, which resets both domains between its
two parts, at commit afc45cf. The layout did not change.

Result
------

============================================  ===========  =========================
Figure                                        Limit        eco_ab
============================================  ===========  =========================
cells added (150 of change A, 44 of B)        250 with     194
cells resized                                 resized      0
cells moved, of 54,408 placed cells           2% (1,088)   0
cells removed                                              4 gates, 6 hold buffers
nets rerouted                                              525
new flops on existing leaf clock nets                      20 of 20
router violations after detailed routing      0            0
============================================  ===========  =========================

The new flops take the clock nets and scan links given in R05 and R06. The chains grew to 1,449,
1,450, 1,447, 1,452, 1,451, 1,448, 1,446 and 1,451 flops on clk_dfe, and ``make
scan-shift-eco_ab`` shifted all nine.

==================================  ==========  ==========
Figure (sign-off)                   base R04    eco_ab
==================================  ==========  ==========
setup WNS, func, SS                 +50.4 ps    +50.2 ps
hold WNS, func, FF                  +9.0 ps     +8.0 ps
clock skew                          16.0 ps     15.9 ps
IR drop                             1.05%       1.05%
power, whole workload run, TT       31.2 mW     31.3 mW
==================================  ==========  ==========

The forward loop keeps the figures of ``eco_a`` (``make loop-slack-eco_ab``): +140.8, +102.5,
+125.7 and +171.4 ps in lanes 0 to 3.

Checks
------

``make equivalence-eco_ab`` proved the synthesized netlist of both patches equal to their RTL and
the final netlist equal to the synthesized one. ``make own-checks-eco_ab`` passed: macros and
supply shapes as in the base, clk_dfe 246 ps insertion and 16.0 ps skew, SLVT 0.7% of 54,408
cells, idle standard-cell power 2.86 mW, 7.3% of the full-load 39.2 mW, and no unknown control
output after reset on the RTL or the netlist.

``signoff run signoff/terrapin_cfr_eco_ab.toml --record`` at commit afc45cf: SIGNOFF PASS, 29
checks passed, with the frozen check against the base's final DEF (ten removed cells and 20 new
flops excepted by name), ``eco_cells_changed`` 194 of 250, ``eco_moved_share`` 0 of 0.02, and
coverage of 100% of lines and branches of the RTL with both patches. The figures are in
``runs/signoff.csv``. ``make handoff-check-eco_ab`` timed the hand-off views within 7.0 ps of
these figures.
