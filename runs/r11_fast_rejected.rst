R11: two fast-grade layouts that the frozen check refused
=========================================================

Two layouts of the fast grade were taken to the router and to the whole sign-off before the one
that passed (R12). Both met the grade's timing; both were refused by the sign-off's ``frozen``
check, which holds the grade to the base's outline, pins and pin order (the locked goal). Their
databases were not kept; the figures below are from their logs.

First layout, commit e4eed31
----------------------------

The floorplan sized the core from a utilization of 0.49 over the grade's 5% more cells, as the
base's floorplan does. The die came out 106.488 × 208.44 µm, not the base's 105.3 × 206.28 µm, so the
pins moved with the edges.

=====================================  =================================
Figure                                 Value
=====================================  =================================
cells, routed                          57,332
setup at SS, router's timing           +39.0 ps
hold at FF, router's timing            +9.4 ps
SLVT share of cells                    0.9%
sign-off verdict                       FAIL: ``frozen`` (outline and pins)
=====================================  =================================

The same whole run also failed ``exceptions``, because the grade's margins file was edited while
the run was reading it. That was a fault of the run, not of the layout, and the later runs did
not touch any input while the sign-off ran.

Fix: the floorplan takes a core of a given number of sites and rows where a grade names one, and
the grade names the base's 1870 sites by 748 rows (commit 46b8802).

Second layout, commit 46b8802
-----------------------------

The outline was now the base's. The pin placer still placed the pins for the new netlist, whose
port registers sit in other places, and moved most of them.

=====================================  =================================
Figure                                 Value
=====================================  =================================
setup at SS, router's timing           +20.7 ps
hold at FF, router's timing            +9.7 ps
SLVT share of cells                    4.2%
sign-off verdict                       FAIL: ``frozen``, 479 pins moved
                                       and the order of 450 changed
=====================================  =================================

Fix: every signal pin is placed from the base's final DEF, on its layer and in its place, and the
pin stage stops if a pin is missing there (commit 40e702c, design review DR-23). The same commit
bounded every path into ``e_value`` to 754 ps (DR-22); this layout's slack into ``e_value`` was
not read.

What the two gained
-------------------

Neither layout is a candidate. They showed that the grade's timing closes on the base's outline
with little SLVT, and that the frozen goal binds the pins as well as the die, which the plan had
not said.
