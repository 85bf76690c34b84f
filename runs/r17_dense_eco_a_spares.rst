R17: change A in metal only on the dense derivative, from its spares
====================================================================

Run R16 left open whether the derivative's spares can carry change A in metal only. This trial
made it: ``make dense-eco-a`` takes the derivative's final database of R16, copies change A's
cones into its netlist as the ECO script does for ``eco_a`` (``scripts/eco_cones.py``, 208 gates
and the four flops ``rose``), lets the router's netlist update take them (it proved 276 nets equal
to nets of the layout, so 136 gates and the 4 flops come, 148 cells in all), and then
``flow/eco_spares.tcl`` replaces each new cell by the nearest free spare of its function and
drive, rewires it, and routes the touched nets again. Nothing is placed, sized or repaired.

Each ``rose`` became a spare flop of its lane's set, already on a leaf of the lane gate; its clock
pin moved to the leaf of ``e_value[15]``, and it kept its place in its scan chain, so the chain
list of R16 holds and ``e_value[15]`` keeps its own scan input.

==================================  ======  ======  ======  ======
Spares taken                        Lane 0  Lane 1  Lane 2  Lane 3
==================================  ======  ======  ======  ======
from the lane's set                 36      35      38      36
==================================  ======  ======  ======  ======

Three more came from the general mix, where a mix spare stood nearer than the lane's own.

By kind, in all four lanes: 88 AO32x1, 4 AO32x2, 23 OA332x1, 4 OA331x1, 4 OA22x2, 2 OA211x2,
1 OA222x2, 2 AOI211x1, 4 AO22x1, 4 NOR2x1, 8 INVx1 and 4 scan flops. Every lane's set had room:
the fullest use is lane 0's 23 of 35 AO32x1 and 6 of 9 OA332x1.

Result
------

==============================================  ==============  ==========================
Figure                                          Derivative R16  Change A from spares
==============================================  ==============  ==========================
cells added, moved, resized or removed                          0 (fill and taps included)
router violations after detailed routing        0               0
setup WNS at SS (router's extraction)           +36.5 ps        +36.5 ps
hold WNS at FF (router's extraction)            +8.1 ps         +8.1 ps
==============================================  ==============  ==========================

The forward loop at SS on every path into ``e_value`` (``scripts/loop_slack.tcl`` on the trial's
netlist and the router's extraction):

=====  =====================  ======================  ========
Lane   Derivative (R16)       Change A from spares    Spent
=====  =====================  ======================  ========
0      +284.9 ps              +233.0 ps               51.9 ps
1      +217.0 ps              +131.3 ps               85.7 ps
2      +205.6 ps              +150.3 ps               55.3 ps
3      +238.6 ps              +153.6 ps               85.0 ps
=====  =====================  ======================  ========

Change A spends at most 85.7 ps of the loop here, against 98 to 184 ps in the base's placement
ECO (R05). The spares are LVT and stand within 3 µm of the forward pass, where R05's cells were
RVT and LVT and placed wherever the rows had room. The same cones made as a placement ECO on the
derivative (``flow/eco.tcl``, not kept) left +55.9 to +111.7 ps.

Checks
------

A trial configuration, ``signoff/terrapin_cfr_dense_eco_a.toml``, judges the result against the
derivative with the sign-off's frozen check on the base layers (every cell, fill included, of the
same kind in the same place) and the equivalence, RTL and netlist bench checks, run with
``--only``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
      note: not a full proof: 527 of 37127 compare points rest on 20000 random cycles
    SIGNOFF PARTIAL terrapin_cfr_dense_eco_a (not signed off): 4 passed

A second partial run timed it with the sign-off's extraction: ``parasitics``, ``corners``,
``slack`` (36 of 36 items), ``clocks`` and ``electrical`` passed, with setup +44.2 ps at SS and
hold +8.2 ps at FF as in R16, and the worst path into ``e_value`` at +142.2 ps (lane 1).

``make dense-eco-a-checks`` shifts all nine chains of the trial's netlist, and the project's own
two-step equivalence proof (change A's synthesized netlist against its patched RTL, then the
trial's netlist against that netlist) fails its second step: the equivalence checker ended
undecided, finding no partner for the 64 unused spare flops and the spare that took a ``rose``,
also with the resets named and a search of 10 minutes. The sign-off's own check proved the same
pair equal, but the project's proof stays a listed miss.

Not run: the rest of a whole sign-off of the trial (power, IR drop, DRC, LVS, the bench and
mutants of change A's sources), its hand-off views, and a version with change B. The trial is not a revision of the derivative and
is not part of release 1.2.

Run R20 makes the same change as the revision ``dense_eco_a``, with the stage's later fixes and the
project's proof decided.
