Integration notes
=================

Terrapin-CFR is delivered as one hard block, ``terrapin_cfr``, for the radio unit's front-end
ASIC, which holds two instances for its eight transmit chains. This chapter lists what the
surrounding design must provide and what it may rely on. The port behaviour is specified in the
chapter Interface.

Revisions
---------

The block comes in four revisions with the same outline, pins, macros, power grid and clock tree.
Each is signed off on its own, and each has its own hand-off views.

========  ================================================  =============================================
Revision  Change                                            Take it when
========  ================================================  =============================================
base      none                                              neither change is approved
eco_a     no fall step on the slot after a rise             the modulator vendor approves the new stepping
eco_b     ceiling clip flag in status bit 3                 the field-diagnostics customer approves it
eco_ab    both                                              both are approved for one die
========  ================================================  =============================================

The ECO revisions are made from the base's routed database, so a top level that has been
floorplanned and balanced with one revision takes another without a change of floorplan, pin
placement or grid.

What change A means at the modulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With change A, ``m_env_tdata`` holds its value for one slot after every rise instead of falling
by the fall step, so the supply target falls one slot later after each peak. It never falls by
more than the fall step in a slot, never rises faster than the rise limit allows and stays
between floor and ceiling, as in the base. After an unmute the first target starts from 0, so
the first slot of the ramp above 0 is a rise and the next one holds. Latency, alignment and
``m_env_tvalid`` are unchanged.

The clip flag of change B
~~~~~~~~~~~~~~~~~~~~~~~~~

With change B, bit 3 of a status reply (``clipped``) is 1 when the ceiling limited a target of
the lane since its last status read. A status read returns the flag and clears it. A clip in the
edge that the read clears is kept for the next read, so no clip is lost. The flag survives a
mute, a drain and an unmute, a read while the lane is muted clears it, ``rst_dfe_n`` clears it
and ``rst_in_n`` leaves it. Other replies and the other status bits are as in the base.

Speed grades
------------

The base and its three ECO revisions run ``clk_dfe`` at 983.04 MHz (eight times 122.88 MHz,
1017.25 ps) and ``clk_in`` at 491.52 MHz (2034.51 ps). The fast grade, ``fast``, is the base's
function and RTL built again for ``clk_dfe`` at 1105.92 MHz (nine times 122.88 MHz, 904.22 ps) and
``clk_in`` at 552.96 MHz (1808.45 ps), from the same PLL. It has the base's outline, die area, pins
(on the same sides, layers, places and order) and macros, so a top level can take either grade in
the same place. Its cells, placement, scan chain order and clock trees are its own, so its netlist,
timing views, scan lengths and clock arrivals differ from the base's.

Take the fast grade when the radio unit clocks its DFE at 1105.92 MHz. It carries the same four
samples a cycle and the same latency of 156 cycles of ``clk_dfe``, which is 141.1 ns at the
grade's clock against 158.7 ns in the base. It costs about 6% more cells and about a fifth more
power, and it has no ECO revision: change A or B on the grade would be a new run of the ECO
scripts on the grade's routed database, which was not made. The grade keeps change A's 150 ps
reserve on the forward recursion (at least 188.7 ps into ``e_value`` in every lane, run R12).

Figures of the grade's sign-off (run R12), with the base's (run R04) beside them:

=============================================  ======================  ======================
Figure                                         fast                    base
=============================================  ======================  ======================
setup slack, func, SS                          +51.7 ps                +50.4 ps
hold slack, func, FF                           +8.65 ps                +9.0 ps
``clk_dfe`` mean arrival, SS / TT / FF         269.3 / 198.9 / 159.5   237.3 / 176.4 / 142.6
``clk_in`` mean arrival, SS / TT / FF          266.2 / 199.9 / 161.3   249.3 / 187.0 / 150.9
clock skew across the registers                14.8 ps                 16.0 ps
port registers from the mean arrival           9.5 ps                  7.9 ps
cells (taps and fill apart)                    57,459                  54,224
SLVT share of cells                            1.8%                    0.7%
static IR drop, worst rail                     1.23% (8.6 mV)          1.05% (7.3 mV)
=============================================  ======================  ======================

Arrivals are in ps. A top level that takes the fast grade balances the sinks of each clock to
that clock's arrival in the fast grade, from the grade's own timing views, not to the base's, and
keeps the two clock pins within the grade's offset (section Clocks): the grade's ``clk_dfe``
reaches the registers 32.0, 22.5 and 16.9 ps later than the base's at SS, TT and FF, and its
``clk_in`` 16.9, 12.9 and 10.4 ps later.

The port budgets outside the block are the same in absolute time in both grades: inputs arrive at
most 815 ps after the ``clk_in`` edge, and the DPD and modulator outputs leave 405 ps and 560 ps of
the period after the block. Inside the block, at the constrained periods (chapter Architecture,
section Clocking), that leaves 963 ps to the input registers (1808.4 − 815 − 30), 469 ps for the
DPD outputs (904.2 − 405 − 30) and 314 ps for the modulator outputs (904.2 − 560 − 30), against
113 ps more for each output and 226 ps more for the inputs in the base. Loads, minimum delays and
the scan budgets are as in the base.

Standard-cell power at TT from the testbench's workload, run at the grade's clock with the
grade's parasitics (the project's idle check, run R12): 46.7 mW at full load on four lanes and
3.91 mW with all lanes muted, 8.4%, against 39.1 mW, 2.85 mW and 7.3% in the base. The sign-off's
whole-run figure is 36.7 mW with the specification's macro power scaled to the grade's clock
(14.0 mW), against 31.2 mW. The static IR drop from the same feed points as the base's is 1.23%
of the supply against the specification's 3% for each rail, and 1.05% in the base.

Dense derivative
----------------

The dense derivative, ``dense``, is the base's function, RTL, netlist, constraints, clocks, port
budgets and macros in a quarter less area: a die of 91.098 × 178.200 µm (16,233.7 µm²) in place of
105.300 × 206.280 µm, for a front-end ASIC whose two instances must take less room. Take it where
the floorplan of the top level needs the area; it has the base's function, latency, power and
timing at the ports, and it carries spare cells for a later change in metal only. Changes A and
B are made on it in metal only (section Metal-only revisions of the dense derivative).

Its pins are the base's ports on the same edges, layers and shapes and in the same order on each
edge, at the same share of the shorter edges: on the west and east edges at the base's share of
the core's height, so that each lane's pins stay in its own band, and on the south edge at the
base's share of the die's width. A top level that moves from the base to the derivative routes
to new pin places, though not to a new order.

=======================  ============================  ============================
Pins                     Base                          Derivative
=======================  ============================  ============================
west, 264 on M4          y = 33.036 to 174.732 µm      y = 28.764 to 151.356 µm
east, 204 on M4          y = 17.484 to 192.684 µm      y = 15.372 to 166.188 µm
south, 23 on M5          x = 2.028 to 103.212 µm       x = 1.740 to 89.340 µm
``clk_dfe``, ``clk_in``  x = 53.292, 42.156 µm         x = 46.092, 36.492 µm
=======================  ============================  ============================

Figures of the derivative's sign-off (run R16), with the base's (run R04) beside them:

=============================================  ======================  ======================
Figure                                         dense                   base
=============================================  ======================  ======================
setup slack, func, SS                          +44.2 ps                +50.4 ps
hold slack, func, FF                           +8.2 ps                 +9.0 ps
``clk_dfe`` mean arrival, SS / TT / FF         228.4 / 169.8 / 137.4   237.3 / 176.4 / 142.6
``clk_in`` mean arrival, SS / TT / FF          239.2 / 178.6 / 143.9   249.3 / 187.0 / 150.9
clock skew across the registers                20.3 ps                 16.0 ps
port registers from the mean arrival           4.3 ps                  7.9 ps
cells (taps and fill apart), spares included   55,106                  54,224
static IR drop, worst rail                     1.52% (10.6 mV, VSS)    1.05% (7.3 mV)
=============================================  ======================  ======================

Arrivals are in ps. The derivative's clocks reach the registers 8.9, 6.6 and 5.2 ps earlier than
the base's ``clk_dfe`` at SS, TT and FF, and 10.1, 8.4 and 7.0 ps earlier for ``clk_in``, so a
top level balances the sinks of each clock to the derivative's own timing views, and keeps the
two clock pins within the derivative's offset (section Clocks).

Standard-cell power at TT from the testbench's workload (the project's idle check, run R16):
38.8 mW at full load on four lanes and 2.96 mW with all lanes muted, 7.6%, against 39.1 mW,
2.85 mW and 7.3% in the base. Of the muted power 1.41 mW is the clock network, which also clocks
the 68 spare flops, 0.03 mW the other cells' leakage and 1.52 mW the rest. The sign-off's
whole-run figure is 31.2 mW with the specification's macro power, as in the base. The static IR
drop is 1.52% of the supply on VSS and 0.91% on VDD, against the specification's 3% for each
rail, from the 66 feed points of the derivative's own grid (``signoff/power_dense.toml``), whose
bumps keep the base's pitch of 50 µm.

Metal-only revisions of the dense derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries both changes as revisions made in metal only from its spare cells:
``dense_eco_a`` (change A), ``dense_eco_b`` (change B) and ``dense_eco_ab`` (both). Every cell of
the derivative, fill and taps included, keeps its kind and place, so a die that is built with the
derivative's base layers takes any of the three by new metal and via masks alone. Function at the
ports is that of the base's revision of the same change (the sections on change A and the clip
flag above); ports, pins, pin order, outline, macros and power grid are the derivative's, and a
top level that integrates the derivative takes a revision without a change of floorplan or pin
placement.

Figures of the sign-off of each revision (runs R20 to R22), with the derivative's (run R16):

=============================================  =========  ===========  ===========  ============
Figure                                         dense      dense_eco_a  dense_eco_b  dense_eco_ab
=============================================  =========  ===========  ===========  ============
setup slack, func, SS                          +44.2 ps   +44.2 ps     +44.1 ps     +42.3 ps
hold slack, func, FF                           +8.2 ps    +8.2 ps      +8.2 ps      +8.2 ps
``clk_dfe`` mean arrival, SS                   228.4 ps   228.4 ps     228.5 ps     228.5 ps
``clk_in`` mean arrival, SS                    239.2 ps   239.2 ps     239.2 ps     239.2 ps
clock skew across the registers                20.3 ps    20.3 ps      27.7 ps      27.5 ps
port registers from the mean arrival           4.3 ps     4.3 ps       5.4 ps       5.5 ps
static IR drop, worst rail                     1.52%      1.52%        1.52%        1.52%
power, whole workload run, TT                  31.2 mW    31.2 mW      31.2 mW      31.2 mW
=============================================  =========  ===========  ===========  ============

The clocks of the revisions arrive as the derivative's within 0.1 ps, so a top level balanced to
the derivative's views stays balanced; each revision has its own hand-off views all the same.
Change B hangs its new flags on the leaves of the registers beside them, which widens the spread
of arrivals across the registers (the skew above) but moves no port register by more than 1.2 ps.
Standard-cell power at TT from the project's idle check: 38.88 mW at full load and 2.957 mW muted
with change A, 38.83 mW and 2.969 mW with change B, 38.88 mW and 2.969 mW with both, against 38.83 mW and
2.956 mW in the derivative, all 7.6% muted.

The spares left after each revision are listed in its run record. After ``dense_eco_ab`` each
lane set keeps at least 12 AO32x1, 3 OA332x1 and one flop, and the general mix at least 38
inverters, 55 NAND2 and 44 flops, for a later change in metal only.

Pins
----

Every signal pin is on the edge that faces its data, on the layer given. The supply pins are
on M9.

=======================================  =====  =====  =====
Pins                                     Count  Side   Layer
=======================================  =====  =====  =====
``s_axis_tdata``, ``s_axis_tvalid``,     264    west   M4
``s_axis_tuser``
``m_iq_tdata``, ``m_iq_tvalid``,         204    east   M4
``m_iq_tuser``, ``m_env_tdata``,
``m_env_tvalid``
``clk_dfe``, ``clk_in``, ``rst_dfe_n``,  23     south  M5
``rst_in_n``, ``scan_en``, ``scan_in``,
``scan_out``
=======================================  =====  =====  =====

Clocks
------

``clk_dfe`` and ``clk_in`` must come from one PLL, with every rising edge of ``clk_in`` on a
rising edge of ``clk_dfe``. Both clock pins are on the south edge, and their insertion delays
inside the block are balanced to each other at the gearbox. The block times every path between
the two clocks and has no synchronizer on data, so the two pins must switch together: the rising
edge of ``clk_in`` at its pin may lead the common edge of ``clk_dfe`` at its pin (ahead) or trail
it (behind) by at most the offset below, at each corner. A larger offset is a timing fault, not a
metastability hazard.

The sign-off timed the paths between the two clocks with the pins in phase, and an offset moves
every one of them by its size. Each limit is the least slack of those register paths at that corner
in functional operation, on the signed-off layout (run R27, ``make clock-offset``): hold for
``clk_in`` ahead and setup for ``clk_in`` behind, since no path runs from ``clk_dfe`` to
``clk_in``. In every configuration both limits come from the capture toggle of one lane, the hold
into the gearbox's sample of it and the setup into a control register of the lane, the parser or,
in ``dense_eco_b``, a spare flop that change B took. The timing models hold port arcs only, so a
top-level timer does not see these paths; the top level signs off its offset against this table.

==============================  ===========================  ===========================
Configuration                   ``clk_in`` ahead, SS/TT/FF   ``clk_in`` behind, SS/TT/FF
==============================  ===========================  ===========================
base, eco_a                     110.3 / 70.2 / 49.2 ps       203.9 / 464.7 / 606.7 ps
eco_b                           110.2 / 70.1 / 49.2 ps       204.0 / 464.8 / 606.7 ps
eco_ab                          110.2 / 70.1 / 49.2 ps       203.5 / 464.4 / 606.5 ps
fast                            72.5 / 43.8 / 27.2 ps        194.9 / 409.9 / 531.1 ps
dense, dense_eco_a              99.2 / 60.7 / 40.2 ps        233.9 / 484.4 / 619.0 ps
dense_eco_b                     99.0 / 60.4 / 39.9 ps        199.8 / 458.0 / 602.5 ps
dense_eco_ab                    98.9 / 60.4 / 39.9 ps        219.7 / 473.2 / 612.5 ps
==============================  ===========================  ===========================

The limits hold for functional operation. In shift mode the sign-off timed the two pins in phase,
and these notes give no offset for it.

The mean arrival of each clock at the block's registers serves only to balance the top level's own
sinks of that clock, and the port budgets count from it. A top level that balances the sinks of
both clocks to one time by these means drives the ``clk_in`` pin ahead of ``clk_dfe`` by their
difference, 11.9, 10.6 and 8.2 ps at SS, TT and FF in the base, which the table covers; in no
configuration do the two means differ by more than 11.9 ps (run R27). Figures of the sign-off, the
same within 0.2 ps in the base and its three ECO revisions:

=======  ==============  ==============  ==============  =============================
Clock    SS              TT              FF              Skew across the registers
=======  ==============  ==============  ==============  =============================
clk_dfe  237.3 ps        176.4 ps        142.6 ps        16.0 ps (clk_dfe and clk_in)
clk_in   249.3 ps        187.0 ps        150.9 ps        7.9 ps at the port registers
=======  ==============  ==============  ==============  =============================

The macros' clock pins are reached 60 ps ahead of their port flops at SS by design. The hand-off
timing models carry each clock's insertion delay in their clock tree path tables (in the base at
SS, at the least input slew, up to 239.6 ps for ``clk_dfe`` and 250.4 ps for ``clk_in``).

Resets
------

``rst_dfe_n`` and ``rst_in_n`` may fall and rise at any time and must be held low for at least 4
cycles of their own clock. Each passes a two-flop synchronizer in its own domain, on entry as on
release. The resets may be applied alone or together. After ``rst_dfe_n`` all lanes are muted and
every register holds its reset value. The shaping tables keep their contents through a reset, and
their contents after power-up are undefined.

Port timing
-----------

=================  ==========  ============================================  ===============
Ports              Clock       Budget outside the block                      Load
=================  ==========  ============================================  ===============
``s_axis_*``       clk_in      arrive at most 815 ps after the clock edge     driven by BUFx2
``m_iq_*``         clk_dfe     405 ps of the period after the block          4 fF
``m_env_*``        clk_dfe     560 ps of the period after the block          10 fF
``scan_*``         shift       4 ns of the 10 ns shift period                 4 fF
=================  ==========  ============================================  ===============

Budgets count from the mean clock arrival at the block's port registers. Minimum delays are 0.
The modulator interface sits at the die edge, which is why ``m_env_*`` has the larger budget and
load. None of the streams has a ready signal.

Programming sequence
--------------------

1. Apply both resets. Every lane is then muted.
2. On each lane, write all 64 table entries and the six registers other than ``mute``. A lane
   accepts at most two requests in any 78 beats and never two on consecutive beats, so a table
   takes at least 32 × 78 beats (about 5 µs) to load. A status read shows ``overrun`` if the rate
   was broken.
3. Unmute each lane at least 9 beats before its first downlink beat. Beats in the 8 beats after
   the unmute are not taken, so that the envelope can rise from the floor. Requests in those beats
   are accepted as in any other beat. Lanes unmuted on one beat restart on the same beat.
4. Mute a lane at the end of its downlink period. The lane drains for 78 beats, and its clock then
   stops. Registers and the table can only be written while it is muted.

``ceiling - floor`` must not exceed 16 rise steps, or the rise limit can be exceeded at the
boundaries of the 32-slot windows. Outside that rule the block still computes exactly as
specified.

Scan
----

The block has nine scan chains: chains 0 to 7 on ``clk_dfe``, two for each lane, and chain 8 on
``clk_in``. Each chain inverts once per flop, because the kit's scan flops have only an inverted
output. The chain lengths and parities are written by the flow with the chain order. In shift mode
both clocks run at 100 MHz and ``scan_en`` is held high, which also opens every clock gate.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The grid has a mesh on M8 and M9, which the package feeds
at bump sites 50 µm apart over the M9 straps. Signals use M1 to M7 only. With all lanes muted,
only the configuration intake, lane registers, tables' ports, reply queues, output stages and the
clock trunk keep switching.

The block was signed off for static IR drop from 40 VDD and 57 VSS feed points on its M9 straps,
placed under the package's bumps (``signoff/power.toml``, generated from the grid). Its own drop
from those points is 7.3 mV, 1.05% of the 0.7 V supply, in every revision, against the
specification's 3% for each rail. The drop of the package and the top's grid up to the feed
points adds to it and must stay within the rest of the top's budget.

Standard-cell power at TT from the testbench's workload, with the parasitics of each revision's
router (the project's idle check):

========  ==================  ====================  ==========  ======================
Revision  Full load, 4 lanes  All lanes muted       Ratio       Whole run (sign-off)
========  ==================  ====================  ==========  ======================
base      39.1 mW             2.85 mW               7.3%        31.2 mW with macros
eco_a     39.1 mW             2.85 mW               7.3%        31.2 mW with macros
eco_b     39.1 mW             2.86 mW               7.3%        31.2 mW with macros
eco_ab    39.2 mW             2.86 mW               7.3%        31.3 mW with macros
========  ==================  ====================  ==========  ======================

The full-load window runs from 1,747.9 to 2,562.3 ns of the workload and the muted window from
2,745.5 to 3,152.7 ns. The sign-off's figure averages the whole run of 3,611 ns and adds the
specification's macro power (12.4 mW for the twelve macros), so it is not a full-load figure.

Estimates
---------

The three macros of each lane have only a typical timing view. They carry a 10% derate at every
corner, and every timing figure that rests on them is an estimate.

Hand-off views
--------------

Each revision of the block (``base``, ``eco_a``, ``eco_b`` and ``eco_ab``) is handed over as one
folder, ``build/views/NAME/``, which ``make views-NAME`` writes from that revision's final layout
and ``make views`` writes for all four. The layout and ECO stages are not run again. A revision
whose final layout is missing is built first.

============================  ==================================================================
File                          Contents
============================  ==================================================================
``terrapin_cfr.odb``          final layout database
``terrapin_cfr.v``            final netlist, without fill and tap cells
``terrapin_cfr.gds``          layout stream, with the macros as empty cells
``terrapin_cfr.lef``          abstract of the block
``terrapin_cfr_slow.lib``     timing model at SS
``terrapin_cfr_typical.lib``  timing model at TT
``terrapin_cfr_fast.lib``     timing model at FF
``terrapin_cfr_slow.spef``    parasitics for the slow corner
``terrapin_cfr_fast.spef``    parasitics for the fast corner
``terrapin_cfr_func.sdc``     constraints of the functional mode
``terrapin_cfr_shift.sdc``    constraints of the scan shift mode
============================  ==================================================================

Each timing model is written in a session of its own corner, so it carries that corner's delays
only. The session reads the revision's constraints without their ``set_driving_cell`` commands,
because a driving cell on a port is counted into every arc of the model that starts there, and
it propagates the clocks through the final tree, so that every arc carries the tree's latency and
each clock pin gives it as its clock tree path. The session stops unless every input is driven
ideally and every clock is propagated, and ``make views-NAME`` then requires every clock-to-output
arc and clock tree latency to be longer at SS than at TT and at TT than at FF, and no latency to
be zero (``scripts/check_views.py``). ``make views-refuses`` shows these checks refusing, on a
small block, a session that keeps its driving cells, one that leaves its clocks ideal, a model
with an ideal clock, and a fast model that carries the slow corner's delays.

A top level uses the models with its clocks propagated: the timer then takes each clock-to-output
arc whole, while with an ideal clock it takes the model's clock tree latency off again. The
model's delay arcs carry the corner's delays without derate, and its setup and hold arcs carry the
block's paths with the block's derates, so the top applies its cell-delay derates to the block's
cell as to any other. ``make model-check-NAME`` times every data port so, in a top around the
model, and flat on the hand-off netlist and SPEF with the block's derates, with the same clocks,
loads, port delays of 0 and ports' false paths, at SS and at FF, and requires every setup and hold
slack to agree within the hand-off tolerance (20.3 ps; 18.1 ps for the fast grade). ``make
model-check-refuses`` shows it refusing the typical model given as the slow one. The figures of
run R14 are in the subsection Timing models against flat timing.

Timing models of releases 1.0 and 1.1 as first declared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing models handed over with release 1.0 (commit 47776d2) and with release 1.1 as first
declared (commit 27b5352) are wrong and are replaced by those of run R14. Their sessions left the
clocks ideal, so the models had no clock tree latency, and each arc from a clock port also counted
the constraints' driving cell, which ``set_drive 0`` had been meant to take off but does not in
the timer. In a top around the base's slow model of release 1.1 the clock-to-output arcs were
about 240 ps short: output setup read up to 260 ps and input hold up to 268 ps better than the
same block timed flat (956 of 958 port figures beyond 20.3 ps). The netlists, parasitics,
constraints, abstracts and GDS of those releases are not affected; their hand-off timing check
does not read the models.

The parasitics are extracted from the final layout with the kit's extraction rules and the
platform's via resistances, as the sign-off extracts them. The kit has one set of rules, so the
slow and fast SPEF are the same extraction. They differ only in their date line.

The constraints stand alone and source no other file. Port budgets count from the mean clock
arrival at the block's registers, which the project's constraints take from a procedure of the
sign-off. In the hand-off SDC each port delay is a number with a ``-reference_pin`` on the clock
pin of the register nearest that mean at both the slow and the fast corner, so the timer adds that
register's clock latency at whatever corner it runs. Times are in picoseconds, and the clocks are
propagated. The driving cell of the inputs is named without its library, so that each corner's
library supplies it.

The three timing models and the reproduction below rest on the macros' typical-only views, which
stand in at every corner under a 10% derate, so they are estimates. The netlist, abstract,
parasitics and GDS do not depend on them.

Reproduction of the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-check-NAME`` times the hand-off netlist, SPEF and SDC of a revision in OpenSTA,
with the kit's Liberty and the macros' typical views and nothing else, in one session for each
mode at SS and FF. The worst setup and hold slack must be within 20.3 ps (2% of the ``clk_dfe``
period) of the signed-off figures of the same revision. The check fails when an input or the
sign-off's figures are missing, or when the SDC reads back with a warning. ``make
handoff-check-refuses`` shows it refusing a missing SDC, a revision without sign-off and an SDC
with the ``m_iq_tdata[0]`` output delay raised by 500 ps.

The base views, checked against the sign-off of run R04 (``make handoff-check-base``), give:

=====  ======  =========  ==========  ==========  ========  ==========  ==========
Mode   Corner  Setup      Signed off  Difference  Hold      Signed off  Difference
=====  ======  =========  ==========  ==========  ========  ==========  ==========
func   SS      +50.4 ps   +50.4 ps    0.0 ps      +29.7 ps  +29.7 ps    0.0 ps
func   FF      +344.0 ps  +344.4 ps   −0.4 ps     +9.2 ps   +9.0 ps     +0.1 ps
shift  SS      +965.4 ps  +965.4 ps   0.0 ps      +37.0 ps  +29.7 ps    +7.3 ps
shift  FF      +992.2 ps  +992.2 ps   0.0 ps      +11.4 ps  +9.0 ps     +2.4 ps
=====  ======  =========  ==========  ==========  ========  ==========  ==========

The ECO revisions, each against its own sign-off (runs R05 to R07), give:

========  =====  ======  ==========  ==========  ==========  ==========
Revision  Mode   Corner  Setup       Difference  Hold        Difference
========  =====  ======  ==========  ==========  ==========  ==========
eco_a     func   SS      +50.4 ps    0.0 ps      +29.7 ps    0.0 ps
eco_a     func   FF      +344.0 ps   −0.6 ps     +9.2 ps     +0.1 ps
eco_a     shift  SS      +965.4 ps   0.0 ps      +36.9 ps    +7.3 ps
eco_a     shift  FF      +992.2 ps   0.0 ps      +11.4 ps    +2.4 ps
eco_b     func   SS      +50.2 ps    0.0 ps      +29.7 ps    0.0 ps
eco_b     func   FF      +343.8 ps   0.0 ps      +8.2 ps     0.0 ps
eco_b     shift  SS      +965.4 ps   0.0 ps      +37.0 ps    +7.3 ps
eco_b     shift  FF      +992.2 ps   0.0 ps      +8.2 ps     0.0 ps
eco_ab    func   SS      +50.2 ps    0.0 ps      +29.7 ps    0.0 ps
eco_ab    func   FF      +344.2 ps   −0.2 ps     +8.0 ps     0.0 ps
eco_ab    shift  SS      +965.4 ps   0.0 ps      +36.7 ps    +7.0 ps
eco_ab    shift  FF      +992.2 ps   0.0 ps      +8.0 ps     0.0 ps
========  =====  ======  ==========  ==========  ==========  ==========

The fast grade's views, ``build/views/fast/`` (``make views-fast``), hold the same files and are
checked by ``make handoff-check-fast`` against the grade's own sign-off (run R12) within 18.1 ps,
2% of its ``clk_dfe`` period:

=====  ======  =========  ==========  ==========  ========  ==========  ==========
Mode   Corner  Setup      Signed off  Difference  Hold      Signed off  Difference
=====  ======  =========  ==========  ==========  ========  ==========  ==========
func   SS      +51.7 ps   +51.7 ps    0.0 ps      +31.4 ps  +31.4 ps    0.0 ps
func   FF      +241.2 ps  +240.6 ps   +0.7 ps     +8.6 ps   +8.7 ps     0.0 ps
shift  SS      +835.5 ps  +835.5 ps   0.0 ps      +33.3 ps  +31.4 ps    +1.9 ps
shift  FF      +872.0 ps  +872.0 ps   0.0 ps      +11.6 ps  +8.7 ps     +2.9 ps
=====  ======  =========  ==========  ==========  ========  ==========  ==========

The dense derivative's views, ``build/views/dense/`` (``make views-dense``), are checked by
``make handoff-check-dense`` against its own sign-off (run R16) within 20.3 ps:

=====  ======  =========  ==========  ==========  ========  ==========  ==========
Mode   Corner  Setup      Signed off  Difference  Hold      Signed off  Difference
=====  ======  =========  ==========  ==========  ========  ==========  ==========
func   SS      +44.2 ps   +44.2 ps    0.0 ps      +28.0 ps  +28.0 ps    0.0 ps
func   FF      +349.3 ps  +349.1 ps   +0.1 ps     +8.1 ps   +8.2 ps     0.0 ps
shift  SS      +941.3 ps  +941.3 ps   0.0 ps      +35.8 ps  +28.0 ps    +7.9 ps
shift  FF      +982.1 ps  +982.1 ps   0.0 ps      +11.4 ps  +8.2 ps     +3.2 ps
=====  ======  =========  ==========  ==========  ========  ==========  ==========

Shift hold reads better than at sign-off because of the kit's clock gates. In shift mode
``scan_en`` holds their test enable high, and with the kit's Liberty OpenSTA then passes no clock
edge through a gate, so the registers behind the lane gates go untimed. The sign-off times them,
and its worst shift hold path ends behind a lane gate. A top level that times the block flat in
shift mode must take the same care.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check-NAME`` (run R14, and R16 for the dense derivative) compares, for each of the
479 data ports with a clock, the worst setup and hold slack through the model in a top with the same slack timed flat on the
hand-off netlist and SPEF. The largest differences, model minus flat:

========  ================  ================  ================  ================  =========
Revision  Setup, SS         Hold, SS          Setup, FF         Hold, FF          Tolerance
========  ================  ================  ================  ================  =========
base      −13.1 ps          +11.8 ps          −5.1 ps           +4.8 ps           20.3 ps
eco_a     −13.1 ps          +11.8 ps          −5.1 ps           +4.8 ps           20.3 ps
eco_b     −13.1 ps          +11.8 ps          −5.1 ps           +4.8 ps           20.3 ps
eco_ab    −13.1 ps          +11.8 ps          −5.1 ps           +4.8 ps           20.3 ps
fast      −5.2 ps           +4.5 ps           −2.6 ps           +2.7 ps           18.1 ps
dense     −9.0 ps           +7.4 ps           −3.8 ps           +3.6 ps           20.3 ps
========  ================  ================  ================  ================  =========

The largest differences in the revisions are at ``scan_in[6]``; the model reads its setup 13.1 ps
worse and its hold 11.8 ps better than flat timing at SS, so a top level that times the block
through the model should allow 12 ps more hold margin at that scan input than the model shows.
The models' clock tree latencies (R14) are 239.6 to 240.0 ps for ``clk_dfe`` and 250.4 ps for
``clk_in`` at SS in the revisions, 269.6 and 266.8 ps in the fast grade, and 230.4 and 240.0 ps
in the dense derivative (R16); the median clock-to-output arc at SS is 352 ps in the revisions,
358 ps in the grade and 344 ps in the derivative.
