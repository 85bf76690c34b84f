Integration notes
=================

Terrapin-CFR is delivered as one hard block, ``terrapin_cfr``, for the radio unit's front-end
ASIC, which holds two instances for its eight transmit chains. This chapter lists what the
surrounding design must provide and what it may rely on. The port behaviour is specified in the
chapter Interface.

Clocks
------

``clk_dfe`` and ``clk_in`` must come from one PLL, with every rising edge of ``clk_in`` on a
rising edge of ``clk_dfe``. The block times every path between the two clocks and has no
synchronizer on data, so a phase offset between them at the block's pins is a timing fault, not a
metastability hazard. Both clock pins are on the south edge. Their insertion delays inside the
block are balanced to each other at the gearbox.

Resets
------

``rst_dfe_n`` and ``rst_in_n`` may be asserted at any time and must be held low for at least 4
cycles of their own clock. They are released inside the block by two-flop synchronizers, so the
release may be asynchronous. The resets may be applied alone or together. After ``rst_dfe_n`` all
lanes are muted and every register holds its reset value. The shaping tables keep their contents
through a reset, and their contents after power-up are undefined.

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
   the unmute are not taken, so that the envelope can rise from the floor. Lanes unmuted on one
   beat restart on the same beat.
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
only. The models are written with the clock ports driven ideally, because a driving cell on a
clock port would be counted into every arc of the model.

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

Shift hold reads better than at sign-off because of the kit's clock gates. In shift mode
``scan_en`` holds their test enable high, and with the kit's Liberty OpenSTA then passes no clock
edge through a gate, so the registers behind the lane gates go untimed. The sign-off times them,
and its worst shift hold path ends behind a lane gate. A top level that times the block flat in
shift mode must take the same care.
