Architecture
============

Terrapin-CFR is a four-lane crest-factor-reduction and envelope-tracking shaper for a 5G radio
unit. Each lane clips the peaks of one complex baseband stream with a peak-windowing gain, sends
the clipped I/Q to the DPD block, and derives from the clipped magnitude a supply target for the
envelope-tracking modulator, limited in rise and fall rate and aligned to the RF. The block is
built flat in ASAP7 as the level ``terrapin_cfr``, with the lanes kept as the named instances
``u_lane0`` to ``u_lane3`` for floorplanning, reports and ECOs. What is seen at the ports is
specified in the chapter Interface.

Clocking
--------

=========  ============  ===========  ==================================================
Clock      Frequency     Period       Domain
=========  ============  ===========  ==================================================
clk_dfe    983.04 MHz    1017.25 ps   lanes, macros, parser, outputs
clk_in     491.52 MHz    2034.51 ps   input capture flops only
=========  ============  ===========  ==================================================

Both clocks come from one PLL and share every rising edge of ``clk_in``. The constraints use
periods of 1017.2 and 2034.4 ps (904.2 and 1808.4 ps in the fast grade), slightly shorter than the
exact ones, to keep the ratio exactly 2:1, and time every path between the two clocks, so the block
has no asynchronous clock and no data synchronizer. The input flops sit on ``clk_in`` at the west
edge. A toggle flop on ``clk_in``, sampled on ``clk_dfe``, tells the gearbox which ``clk_dfe`` edge
lies in the middle of the ``clk_in`` period. The gearbox loads a beat only on that edge, so the
crossing has a full ``clk_dfe`` period of setup and half a ``clk_in`` period of hold. The hold
check is therefore moved by one cycle in the constraints, and an assertion in the gearbox shows
that the load enable is never high on a common edge.

Hold at the crossing is the thin margin of the clocking plan. The two trees share no buffer, so
5% OCV on each insertion delay of about 300 ps and the 8 ps hold uncertainty leave about 25 ps at
FF even when the trees are balanced. The clk_in tree is kept short at the capture flops and
balanced to the clk_dfe tree at the gearbox, and free rows in the capture strip are kept for hold
buffers.

Resets
------

``rst_dfe_n`` and ``rst_in_n`` may fall and rise at any time. Each passes a two-flop synchronizer
in its own domain, on entry as on release. Their outputs are used as synchronous resets, because
ASAP7 scan flops have no asynchronous reset. A synchronized reset also forces every clock gate of
its domain open, so that it reaches flops below a gate that is closed, for example in a muted lane.
The minimum low time of four cycles of the domain's clock covers the two synchronizer stages, the
gate's latch and the edge that resets the flops.

Lane pipeline
-------------

One sample a cycle enters a lane and one leaves, with no stall. The table gives each unit's
function, its cycles in the RTL and its cells in a synthesis of the lane at ``W = 16`` with the
hierarchy kept (run R01).

==============  ===============================================================  ======  ======
Unit            Function                                                         Cycles  Cells
==============  ===============================================================  ======  ======
in_capture      clk_in flops for the beat, gated by tvalid; tvalid and tuser     1       147
gearbox         beat to two slots on clk_dfe at the mid-period edge              2       200
cordic_mag      vectoring CORDIC, 16 iterations, two a stage                     9       1,975
clip_div        threshold over magnitude, two quotient bits a stage              8       1,782
slide_min       W-slot delay line and tree of W − 1 minimums                     3       1,300
boxcar          8-slot running sum                                               1       370
mag_wait        magnitude held for its gain                                      13-19   510
gain_mult       I×G, Q×G and magnitude×G                                         2       1,940
iq_delay        scheduling of the 128x64, beat valid flags                               860
shaper          table read, value + slope × fraction, clamp                      6       744
rise_pass       seed, backward recursion, reversal in the 64x64                  86      759
env_align       read-back offset of the reversal, 0 to 15 slots                  0-15    140
fall_pass       forward recursion                                                2       203
out_stage       output flops, reply queue and timing                             1       359
lane_regs       registers, lane state, acceptance, lane clock gate                       336
==============  ===============================================================  ======  ======

The lane's own padding and flags add about 480 cells, so a lane is about 12,100 cells and the
shared parser 773. Most delay lines cost two cells a bit, because the kit's flops have only an
inverted output. ``mag_wait`` and the padding of the clipped magnitude shrink as ``W`` grows, so
that every latency stays fixed.

The latency budget follows from the rise limit. A backward pass over reversed 32-slot windows,
seeded from the first 16 slots of the next window, cannot start on a window before 47 slots past
its first slot, and takes 32 more cycles to reach that slot, so the reversal costs 79 cycles of
delay before memory and pipeline stages. The gain needs ``D = W/2 + 3`` slots of lookahead, so the
envelope at ``align = 0`` leaves about ``140`` cycles after capture at ``W = 24``. The I/Q latency
is that envelope latency plus 15 slots, because the envelope must be able to lead the I/Q by up
to 15 slots. The block fixes it at 156 cycles for every ``W`` from 12 to 24, below the limit of
160, by padding the shorter paths with delay registers and memory delay.

The two recursions are single-cycle loops. Each forms ``a + step`` a stage ahead so that the
compare ``a + step >= q`` runs beside ``q - step``, and a 2:1 select closes the loop. The forward
loop keeps at least 150 ps of setup slack at the slow corner in the base, because ECO A adds a
term inside it.

Memories
--------

Each lane has three macros of the ASAP7 platform, each behind a wrapper whose simulation model is
the project's own, because the platform ships no usable model for them. Every macro input comes
from a flop and every output goes into one.

================  ====================  ===============  ===========================================
Instance          Macro                 Size             Contents
================  ====================  ===============  ===========================================
u_iq_ram          fakeregfile_128x64    8.36 × 33.6 µm   I/Q pairs while gain and envelope are formed
u_rev_ram         fakeregfile_64x64     8.36 × 28.0 µm   target windows around the backward pass
u_table_ram       fakeram7_64x28        14.63 × 6.0 µm   64 shaping segments (value, slope)
================  ====================  ===============  ===========================================

The 128x64 holds two samples a word. Words 0 to 63 hold raw pairs until their gain is ready and
words 64 to 127 hold scaled pairs until the envelope has caught up. Even cycles serve the first
half and odd cycles the second, on both ports, so the two delays are set independently. The
64x64 holds two targets a word, each with its valid bit. Words 0 to 31 are the two ping-pong
windows that reverse targets into the backward pass and words 32 to 63 the two windows that
reverse its results back into time order. The 64x28 is read every cycle while the lane runs and
written only while it is muted. It hangs, with its port flops and its own gate, on the lane's
ungated branch.

Configuration and replies
-------------------------

Mute and unmute are decoded in each lane from its capture flops, so every lane acts on them a
fixed number of beats after the request, whichever lane the parser serves first. Other requests
wait in a one-beat holding register per lane, and the parser serves the lanes round-robin, one
request a cycle. Because a lane accepts requests at least two beats apart, every holding register
is served before its next request can arrive.

Each reply leaves at the request's own slot time, 156 cycles after capture. The reply word waits
in a two-entry queue with the capture time of its request, on the lane's ungated branch, so that
replies to requests made during a drain still leave after the lane's gate has closed. Two entries
are enough because a lane has at most two requests outstanding. The plan's original rate of one
request every two beats would have needed about 38 entries a lane.

Muting and idle power
---------------------

Each lane has one clock gate high in its clk_dfe tree, ahead of its datapath. The ungated branch
keeps the gearbox and configuration intake, the lane registers and state, the table with its
port, the reply queue and the output stage. With all lanes muted, the datapath clocks stop and
only the ungated branches, the capture flops and the clock trunk toggle. Below the lane gate,
synthesis adds clock gates on registers with enables. The idle target is standard-cell power with
all lanes muted at most 15% of full load, both taken from the testbench workload.

Floorplan
---------

The die is a 2:1 rectangle, twice as tall as wide, sized so that the synthesized cells and macros
fill 48% of the core. The four lanes are horizontal bands, lane 0 in the south, each running west
to east as its data does, with the parser between lanes 1 and 2. Neighbouring lanes are mirrored
top to bottom, so that the macros of lanes 0 and 1, and of lanes 2 and 3, stand back to back along
their shared band edge and the logic keeps whole rows on the other side.

::

          west (s_axis)                                                  east (m_iq, m_env)
    north +----------------------------------------------------------------------+
          | lane 3  capture cordic div min box [iq] mult [tab] rise [rev] fall out |
          | lane 2  capture cordic div min box [iq] mult [tab] rise [rev] fall out |
          | parser                                                                 |
          | lane 1  capture cordic div min box [iq] mult [tab] rise [rev] fall out |
          | lane 0  capture cordic div min box [iq] mult [tab] rise [rev] fall out |
    south +----------------------------------------------------------------------+
            clk_dfe clk_in rst_dfe_n rst_in_n scan_en scan_in scan_out

The core is sized from the synthesized netlist before scan. At ``W = 18`` its cells and macros
take 9,695 µm² (run R03), so a 48% core is 20,200 µm², which the 2:1 outline and the row grid
give as a core of 101.0 × 202.0 µm (47.99%) and four lane bands of about 50 µm. Swapping the
flops for scan flops raises the placed utilization to 53%.

In each band the 128x64 stands about mid-lane with its pins facing west, towards the gearbox and
the multipliers. The 64x28 sits east of the multipliers and the 64x64 near the east end, pins west
towards the recursions. Macros keep orientation R0 or MX, so that their M4 pins keep horizontal
access, and about 10 µm of free rows face each pin edge for hold buffers and pin access. The
macro placement script finds the macros by instance and applies these rules.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps over the rows and
macros, and a mesh on M8 and M9, which signals never use.

Clock tree
----------

clk_dfe enters in the south and climbs a trunk near the middle of the die to a spine that feeds
the parser, the four lane control blocks and the four lane gates, each placed near its band's
centre. The trunk and spine are fixed before the tree builder balances the leaves below them with
a skew bound of 30 ps, so that it does not trade skew for timing. The lane gates sit about a third
of the way down the tree (82 of 246 ps at SS in run R04), and the port registers stay within 8 ps
of the mean arrival. The macros' clock pins are given 60 ps of negative latency before the tree
is built, so they are clocked ahead of the flops that drive them, which covers the macros' 50 ps
hold without delay cells. clk_in has a short local tree at the capture flops whose root carries
delay cells, so that it meets clk_dfe at the gearbox within about 11 ps.

Timing
------

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 5% OCV on
cells and nets and the uncertainty of 30 ps for setup and 8 ps for hold. The macros have only a
typical timing view, so they carry a 10% derate, and every figure that rests on them is an
estimate. Synthesis maps to RVT and LVT. SLVT is used only where repair needs it, and its share
of the cells is held under 35%.

The port budgets count from the mean clock arrival at the registers. The modulator outputs keep
1017.2 − 560 − 30 = 427 ps inside the block for clock-to-output, wire and buffer, so the
``m_env`` flops stand next to the east edge. The DPD outputs keep 582 ps and the inputs
2034.4 − 815 − 30 = 1189 ps up to the capture flops.

ECO revisions
-------------

The two changes of the chapter Interface, section Revisions, are made as ECOs on the routed base.
The base's RTL and scripts stay frozen, so that make still rebuilds the base, and each change is
a patch in ``eco/`` that make applies to a copy of the sources.

======  =====================================================  =====  =====================================
Change  RTL                                                    Flops  Clock and scan
======  =====================================================  =====  =====================================
A       ``fall_pass``: flop ``rose`` a lane, and a hold of     4      ``rose`` on the lane's datapath
        ``e_value`` beside the base's step, which is kept             gate with ``e_value``, scanned
        whole as the wire ``stepped``                                 ahead of ``e_value[15]``
B       ``shaper`` brings out its ceiling compare;             16     ``clipped`` with ``overrun`` on the
        ``lane_regs`` keeps the flag ``clipped``, set by the          lane's ungated branch,
        compare on edges where the datapath clock runs and            ``reply_clipped[n]`` with
        cleared by a status read; ``cfr_parser`` holds it             ``reply_status``, ``clipped_word[k]``
        beside the status as ``reply_clipped``; ``out_stage``         on the gate of reply word ``k``,
        keeps it beside each reply word as ``clipped_word``           each scanned ahead of that
        and drives it on bit 3                                        register
======  =====================================================  =====  =====================================

The flag of change B is set from the lane's datapath, which the lane gate stops while the lane is
muted, and cleared by a status read, which the ungated branch answers in every lane state. It
therefore sits on the ungated branch, beside ``overrun``, so that a read while draining or muted
clears it, and its set term requires the lane to be unmuted (``~muted``), so that a compare
frozen behind the stopped datapath clock cannot set it again while muted. Each new flop takes the clock net of the
named register beside it and enters that register's scan chain right ahead of it, so the two
changes touch different chain links and either can be applied with or without the other.

An ECO runs on the base's final database in these steps:

#. The patched RTL is synthesized with the base's settings and the base synthesis's record of how
   each operator was built, so that unchanged logic comes out as in the base.
#. The fan-in cones of the changed and new registers are copied from that netlist into the base's
   final netlist by register name. A cone stops at every net whose function, over random register
   states, equals a net of the base, and takes that net instead, so the base's own logic is
   reused. The equivalence proof at the end decides whether this was right.
#. The routed database takes the new netlist: cells whose function is unchanged keep their place
   and wires, dead gates are swept, and new cells are placed next to their connections with every
   other cell held in place. Change A's cells fall east of each lane's forward pass, change B's by
   the lane registers, reply words and parser, in the free rows that the base's utilization leaves.
#. Timing is repaired with the base's margins, and every repair cell counts as added. Then the
   touched nets are routed again incrementally, fill is replaced, and the final database,
   netlist, parasitics and GDS are written.

``eco_ab`` runs both scripts, A first, on the base. The limits of each revision are those of the
base, with at most 250 cells added or resized and at most 2% of the placed cells moved. Macros,
pins, the power grid and the clock tree stay as in the base, except that the new flops join
existing leaf clock nets.

Fast speed grade
----------------

The fast grade is the base clocked at 1105.92 MHz (``clk_dfe`` 904.22 ps, nine times 122.88 MHz)
with ``clk_in`` at 552.96 MHz (1808.45 ps) from the same PLL, so that a top level can take either
grade in the same place. Function, RTL, testbench, outline, pins and macros are the base's;
synthesis, floorplan rows, placement, scan, clock trees, repair and routing are done again for the
grade. The port budgets stay the same in absolute time (815 ps into the inputs, 405 ps to the DPD,
560 ps to the modulator), so each output path loses 113 ps inside the block and each input path,
timed on ``clk_in``, loses 226 ps.

The base at the grade's clocks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run R10 timed the base's final layout (its hand-off netlist and slow parasitics) at SS with the
grade's constraints and propagated clocks, and listed the failing setup endpoints by class: the
unit and register where a path starts and ends, over all four lanes. 768 endpoints in 37 classes
fail, worst −62.6 ps, which is the base's signed-off +50.4 ps less the 113 ps of period. All of
them start and end in one lane's datapath; none reaches a port, a macro or another lane.

==================  ========================================  =========  =======  =====
Unit                Classes (start to end register)           Endpoints  Worst    Depth
==================  ========================================  =========  =======  =====
clip_div            threshold, divisor, remainder to           285        −62.6    23–28
                    remainder, quotient and gain
cordic_mag          x, y, sum and difference to x and y        176        −59.1    24–29
gain_mult           gain and the delayed sample to the         118        −53.0    14–25
                    partial products, partials to outputs
slide_min           history to the tree nodes                  120        −48.2    23–28
shaper              table read data to increment               17         −47.2    21
rise_pass           rise step to offset, position to target    52         −35.3    16–22
fall_pass           forward recursion (below)                  0          +125.1   14
==================  ========================================  =========  =======  =====

Depth counts the cells on the worst path of a class. The forward recursion meets the grade's
period in every lane (setup slack 151.4, 173.4, 125.1 and 156.4 ps in lanes 0 to 3), but lane 2
is 24.9 ps short of the 150 ps that change A needs. Change A puts its hold mux ahead of every
input of ``e_value``, so the reserve counts on every path into it, and there the worst lane keeps
only 22.1 ps (from ``fall_step``). Port paths pass with the base's tree: inputs +721.0 ps, DPD
outputs +248.9 ps, modulator outputs +139.5 ps. Hold does not depend on the period here,
because the two clocks keep their common edges, and the base holds +9.0 ps at FF.

Three classes pass in the base's layout but need watching in a new one. The synchronized reset
reaches the registers of all four lanes through a buffer tree of about 350 ps at SS, and its path
into ``e_value`` must keep the reserve too. The scan inputs keep their chain clock's data budget
in functional mode (405 ps on ``clk_dfe``, 815 ps on ``clk_in``), and their hold into the first
flop of a chain needs repair after the tree. The crossing from ``clk_in`` to ``clk_dfe`` loses
113 ps of setup with the shorter ``clk_dfe`` period.

Plan by class
^^^^^^^^^^^^^

#. All datapath classes (clip_div, cordic_mag, gain_mult, slide_min, shaper, rise_pass): the
   paths are 14 to 29 cells deep and at most 62.6 ps, 7% of the path, short. Synthesis at the
   grade's period sizes and restructures the adders, compares and multiplier trees and takes LVT
   where RVT is too slow; its estimate meets 904 ps for 5% more cells and 2.4% more cell area
   than the base (52,487 cells, 9,927 µm² with macros). This is the first fix for every class.
#. What synthesis leaves: SLVT in timing repair after the tree, on the failing paths only, held
   under the 35% cap by the flow. A swap from RVT or LVT to SLVT saves 15 to 20% of a cell's
   delay, so 60 ps on a 25-cell path needs about half of its cells; with the shared cones of the
   768 endpoints that bounds the share at about 10% of the cells, a third of the cap.
#. Forward recursion: the grade's margins bound every path into ``e_value`` to 904.2 − 150 =
   754 ps, so synthesis and repair build each lane's loop and its inputs, the reset among them,
   with change A's reserve. A check of the grade's hand-off views fails a lane under 150 ps on
   the loop or on any path into it.
#. Placement: macros, their pin-edge rows and the lane bands stay in the base's order, because
   no failing class crosses a band or reaches a macro or a pin. The outline is the base's (1870
   sites by 748 rows of core), so the 5% more cells raise the core's utilization from 48.0% to
   49.1%. Every signal pin is placed from the base's final layout, on its layer and in its place,
   because a new pin placement follows the new netlist and moves most pins.
#. Clock tree: the base's trunk, spine and 30 ps skew bound. No useful skew, because each failing
   class is one stage of a pipeline whose neighbouring stages fail as well, so skew would only
   move the miss between them, and the port classes need none. The reset synchronizer is the one
   register where an early clock would pay, and it is kept as a fallback for the reset class.
   The grade's insertion delay follows its own denser placement, so a top level balances its
   clocks from the grade's own timing views, not from the base's.
#. Ports: the inputs keep 1808.4 − 815 − 30 = 963 ps up to the capture flops, the DPD outputs
   904.2 − 405 − 30 = 469 ps and the modulator outputs 904.2 − 560 − 30 = 314 ps for
   clock-to-output, wire and buffer, from the mean clock arrival. The output flops stay at the
   east edge as in the base.
#. Hold at FF: SLVT speeds up short paths at FF too, so repair fixes hold at SS and FF after
   every setup repair, with the base's margins on top of the 8 ps hold uncertainty (10 ps after
   the tree, 5 ps after routing), and the result is recorded against the base's +9.0 ps. The
   SLVT share is counted by the project's own check on the final layout, after the repairs of
   routing. The crossing's toggle and the macros'
   inputs, whose clock leads their port flops by about 30 ps at FF against a 50 ps hold, are
   recorded beside it.
#. Idle power: the ratio of all-muted to full-load standard-cell power rises with leakage, which
   the SLVT and LVT cells raise. The faster clock scales the switching power of both windows
   alike and leaves the ratio. At TT, where power is judged, the standard cells leak about 35 µW
   against 44 mW at full load, so even 35% SLVT would keep the ratio near 8%. The workload runs
   at the grade's period for this check.
#. RTL: no change is planned. If a class could not close by implementation, the fallback is one
   more pipeline stage in clip_div or cordic_mag as a patch on a copy, with one stage taken out
   of the magnitude wait, so that the latency stays at the specified 156 cycles.

What the grade's layout gave
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run R12 built the grade as planned, with the frozen RTL. Synthesis at the grade's period gave
52,506 cells; placement missed by 13.9 ps with ideal clocks on 14 endpoints (the reset into
``e_value`` and the gain into the multiplier's low partials), which repair after the tree closed.
The routed layout passed the whole sign-off with +51.7 ps of setup at SS and +8.65 ps of hold at
FF (against the base's +9.0 ps), 57,459 cells, SLVT on 1.8% of the cells and no router or DRC
violation; placement filled 54.3% of the core. The forward loop keeps 188.7 ps into ``e_value`` in its
worst lane (lane 1) against the 150 ps reserve. Run R11 holds the two layouts that were rejected
before it: one on a core sized by utilization, whose outline the sign-off refused, and one whose
pins the pin placer had moved.

Dense derivative
----------------

The dense derivative is the base laid out again in a quarter less area, for a front-end ASIC that
carries two instances. Function, RTL, testbench, synthesized netlist, constraints of both modes,
clocks (983.04 and 491.52 MHz), port budgets, port names, pin sides, pin order, pin layers and
the 12 macros are the base's. Floorplan, pin places along the shorter edges, placement, scan,
clock trees, repair and routing are done again, and the derivative carries spare cells. It builds
into ``build/dense`` with ``make dense`` and signs off with its own configuration,
``signoff/terrapin_cfr_dense.toml``.

Outline
^^^^^^^

The core is sized by the floorplan script from the netlist at 65% in place of 48%, with the base's
aspect ratio and margins. The cells and macros of the synthesized netlist take 9,786.8 µm²
(7,375.8 µm² of cells and 2,411.0 µm² of macros), so a 65% core is 15,057 µm², which the site and
row grid give as 1607 sites by 644 rows.

=========================  ==========================  ==========================
Figure                     Base                        Derivative
=========================  ==========================  ==========================
core                       100.980 × 201.960 µm        86.778 × 173.880 µm
rows, rows a lane band     748, 187 (50.49 µm)         644, 161 (43.47 µm)
starting utilization       47.99%                      64.86%
die                        105.300 × 206.280 µm        91.098 × 178.200 µm
die area                   21,721.3 µm²                16,233.7 µm² (−25.3%)
=========================  ==========================  ==========================

The die is 16.3 µm² inside the 16,250 µm² goal. Four more rows, the smallest step that keeps the
lane bands equal, would give 16,332 µm² and break it. The
project's outline check (``check_floorplan.tcl``) measures the utilization on the floorplan's own
DEF against the configuration's 65% ± 1 and the aspect ratio against 2.0, and
``make dense-outline-refuses-base`` shows it refusing the base's floorplan given as the
derivative's (``FAIL utilization 47.99% is not 65% +- 1``).

The base's layout at the new area
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan is worked from the base's final layout and its global route (run R04), measured with
``scripts/region_density.py`` and ``make route-demand`` (the router's global route of the
clock-tree database, with the flow's layers and adjustment).

The base's standard cells fill 48.8% of the room left by the macros, and evenly: the port strips
(10 µm along the west and east edges) 59.1% and 56.4%, the rows between the lane pairs 56.0%, the
rest of the lane bands 56.8%. The 10 µm keep-outs at the macros' pin edges hold 2.4%, the taps
and a few hold buffers. Routing takes 13.2% of the tracks over the die, M4 being the fullest layer
at 20.1%. A strip of 10 µm west of each macro's pin edge takes at most 18.3% of M4 (the 128x64)
and 23.4% of M6. The tightest spot of the global route lies inside the west edge of a 128x64,
over the macro, where the macro's own obstruction leaves only M5 to M7: 93% of what detailed
routing can fill. It is horizontal traffic between the lane's west half and its recursions
crossing the macro column, not the macro's pins.

Scaled to the derivative, the same cells and nets in 74.7% of the area give:

* Cell density. The cells after repair and the clock tree take about 8,760 µm² in the base. The
  derivative's rows outside the macros and 3 µm keep-outs hold 11,793 µm², so the standard cells
  fill about 74% of them, 75% with the spares, and the base's even spread gives each region about
  that figure. Placement keeps no padding between cells and a target density of 0.75, so that
  the placer spreads the cells over the whole core.
* Keep-outs. Twelve keep-outs of the base's 10 µm take 2,704 µm², which would raise the fill of
  the rest to about 88%. The first trial (run R15) kept them with the base's one-site placement
  padding and did not fit in the rows at all.
* Routing. Wire length falls with the die's side (×0.86) and tracks with its area (×0.75), so
  usage rises by about 15%: to about 15% over the die and 23% on M4. The pin-edge strips fill
  more than that, because cells now come within 3 µm of the pins.
* The macro column. The 128x64 keeps its 33.6 µm in a band of 43.47 µm, so the height beside it
  falls from 16.9 to 9.9 µm, and the horizontal tracks across the column (M4 beside the macro, M6
  over the band) from about 1,141 to 885 a band. The lane's nets that cross the column are the
  same, so the base's tight spot of 93% becomes about 120% at equal routes. It is relieved only
  by the placer moving the crossing nets' cells along the column, and the routing stage refuses
  any overflow at global route, before repair and detailed routing.

Floorplan
^^^^^^^^^

The lane bands, the parser's rows between lanes 1 and 2, the back-to-back macro pairs and the
macro columns keep the base's order, so that each lane runs west to east as its data does. The
macros stand at the same shares of the core's width (0.48, 0.72 and 1.00), which puts the 128x64,
64x28 and 64x64 at x = 39.58, 57.29 and 80.57 µm, each with its M4 pins facing west.

At each pin edge the derivative keeps 3 µm of free rows in place of 10 µm. The 128x64's edge has
700 M4 tracks for its 200 pins, and the 64x28's 125 for 65, so the escape takes 29% and 52% of
the tracks before other nets. The pins escape west on M4 above the cells, and the free rows keep
the first via of each pin clear of cell pins. The 7 µm given back at each of the 12 macros,
1,893 µm² in all, is what keeps the rest of the core near 75%. A channel of limited density
beside the keep-out (5 µm at 60%) was tried in run R15 and dropped, because the placer left it
nearly empty (5.9% filled) and pushed the rest of the core to 84.6%.

The input ports stay on the west edge and the outputs on the east edge, each lane's pins inside
its own band, and the clocks, resets and scan on the south edge. Each pin keeps its layer, shape
and order, and its share of its edge (of the core's edge on the west and east, where the lane
bands are, of the die's on the south), on the nearest free track no closer to the pin before it
than the base's two tracks. The sign-off's frozen check holds the ports and their order on each
edge, and ``check_pins.py`` the layers and shapes. A few ``m_env`` pins of lanes 0, 1 and 3 now
face the 64x64, which stands against the east edge, so their flops sit beside the macro's ends;
the modulator outputs keep their class's slack (below).

Path classes
^^^^^^^^^^^^

A smaller die shortens every wire at equal topology, so no class is expected to lose slack by
distance. What it can lose is the detours and buffers of a congested region. The classes that
the outline moves, with the base's worst setup slack at SS from its hand-off views
(``make class-slack-base``):

===================================  =========  ===========================================
Class                                Base (ps)  In the derivative
===================================  =========  ===========================================
lane registers into the macros       +227.8     12% shorter from the lane logic to the pins
macro outputs to the lane registers  +747.0     read data lands in flops beside the pin edge
input ports to the capture flops     +946.3     the west strip, filled to about 77%
lane registers to the DPD outputs    +360.7     the east strip, 14% shorter in y
lane registers to the modulator      +251.3     the tightest port budget (560 ps)
synchronized resets to the flops     +243.5     a tree over 75% of the base's area
forward recursion into ``e_value``   +135.1     the reserve of 150 ps for change A
register to register (worst)         +50.4      the base's signed-off WNS
===================================  =========  ===========================================

The forward recursion is a single-cycle loop whose cells stay together in either outline, but
its worst input (``fall_step`` from the lane registers) crosses the lane, through the congestion
of the macro column. The reserve of 150 ps is checked on every path into ``e_value`` of each lane
by ``make loop-slack-dense``. Change A spent up to 184 ps of it in the base (lane 1, run R05), so
the derivative's slack into ``e_value`` is recorded beside the reserve.

Clock tree, hold and the power grid
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock tree keeps the base's trunk and spine, the lane gates near their bands' centres, the
skew bound of 30 ps, the macros' clock advance of 60 ps at SS (about 30 ps at FF) and the short
``clk_in`` tree with its delay cells at the root. The sinks are the same 11,844 flops and 68
spare flops on 75% of the area, so the leaves are shorter and the insertion delay is expected
near the base's 237 ps at SS. The ``clk_in`` root delay is set by the tree builder against the
``clk_dfe`` insertion of this layout, so the gearbox crossing keeps the base's balance.

Hold must meet with the 8 ps uncertainty at SS and FF, in both modes. Repair uses the base's
margins on top of it (10 ps after the tree, 5 ps after routing), and the result is recorded
against the base's +9.0 ps at FF. The hold buffers that the base placed in the pin-edge keep-outs
go into the rows beside them, at the local density of about 75%. The macros' inputs depend on
the clock advance, which is read at FF after the tree.

The power grid keeps the base's rails, straps and pitches, so every row and macro is reached the
same way. The same power in 74.7% of the area raises the current density by a third. The grid of
the smaller die has 66 feed points in place of 98, so each feeds 1.5 times the current. The
base's static drop is 1.05%, so the derivative's is expected between 1.4% (set by the rails
between straps, ×1.34) and 1.6% (set by the mesh and its feeds, ×1.49), below the 3% limit for
each rail.

Spare cells
^^^^^^^^^^^

Spare cells let a late functional change be made in metal only on the routed database. They are
placed by ``flow/spares.tcl`` after the first global placement, where each unit's cells have their
places, and before the scan chains are stitched.

* Lane sets. Each lane has a set of 71 cells beside its forward pass (the centre of the cells of
  ``u_laneN.u_env.u_fall``), with half again as many of each cell, by function and drive, as change
  A added to the worst lane in run R05: 35 AO32x1, 2 AO32x2, 9 OA332x1, 2 each of OA331x1,
  OA22x2, OA211x2, OA222x2, AOI211x1 and NOR2x1, 3 AO22x1, 5 INVx1, 3 BUFx2 and 2 scan flops. They
  are LVT, because change A sits on a single-cycle loop, and an LVT spare can stand for a cell of
  either threshold.
* General mix. One group of INV, BUF, NAND2, NOR2, AOI21, OAI21, AO22, AOI22 and a scan flop
  stands at the middle of the free sites of each of 60 tiles (5 columns by 12 rows), 540 cells,
  about 1% of the cells. A tile partly over a macro keeps its group in its own free rows, not at
  the macro's edge. The kit has no 2:1 multiplexer cell, so AO22 with an inverter on the select
  takes its place. The mix is RVT, as synthesis maps the logic.
* Ties. Each group of at most ten spares has its own TIELO cell, and every input of a logic spare
  is tied low to it; outputs are open. The spares and their tie nets are marked do-not-touch, so
  that repair neither sizes nor removes them.
* Flops. A spare flop has its data input tied and takes the clock of the nearest flop that is
  clocked through no gate but a lane gate, so after the tree it hangs on a leaf of that lane's
  gate or of the ungated clock. A spare flop behind a narrower gate (a table's, or one that
  synthesis put on a few registers) would hold a state that depends on that gate's enable, which
  the sign-off's equivalence proof could not decide (run R15). Change A's flop ``rose`` belongs on
  the lane gate with ``e_value``, and each lane set's flops are there.
* Scan. The spare flops are scan flops with their enable on ``scan_en`` and are stitched into
  the chains of their band, so they are tested, the chains stay balanced and every flop of the
  layout is in a chain. A spare flop taken into a change keeps its place in its chain.

The spare cells and their ties take about 1.25% of the cell area. ``make dense-own-spares`` checks
each lane's set against change A's cells in run R05 within 10 µm of the forward pass, the mix's
share, the ties, the open outputs, and each spare flop's clock, tie and chain, and
``make dense-own-refuse-spares`` shows it refusing a layout without lane 2's AO32 spares.

Change A in metal only takes every cell from its lane's set: the compare ``rise > e_value`` and
the hold select are the AO32, OA332 and smaller cells of R05, and ``rose`` is a lane-set flop,
already on the lane gate and in a chain. The farthest spare of a set lies about 3 µm from the
centre of the forward pass, whose cells lie within about 5 µm of it, so the wires to the spares
are of the length of R05's own. The loop then needs what change A spent in R05 (up to 184 ps),
which the derivative's slack into ``e_value`` must cover. Run R17 made change A this way on the
routed derivative: 148 cells, 145 of them from the lane sets, no cell of the layout added or
moved, and the loop keeps at least 131.3 ps.

What the derivative's layout gave
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Run R15 judged three floorplans. The base's 10 µm keep-outs and one-site padding did not fit in
the rows, and a density-limited channel beside 3 µm keep-outs stayed nearly empty while the rest
of the core filled to 84.6%, so the derivative keeps 3 µm keep-outs alone, and the rest of the
core filled to 74.1%. Run R16 routed that floorplan with no overflow on any layer after the global
router's extra iterations, the tightest spot over a 128x64 at 90% (93% in the base), and no router
violation. The whole sign-off passed with +44.2 ps of setup at SS and +8.2 ps of hold at FF
(against the base's +9.0 ps), 55,106 cells of which 916 are spares and ties, SLVT on 0.9% of the
cells, a static drop of 1.52% and idle power of 7.6% of full load. Every path class that crosses
the die kept or gained slack, and the forward loop keeps at least 205.6 ps into ``e_value`` in
every lane, against the reserve of 150 ps and the 184 ps that change A spent in the base's worst
lane. Change A made in metal only from the spares (run R17) spent at most 85.7 ps of it.

Metal-only revisions of the dense derivative
--------------------------------------------

The derivative carries both changes as revisions made in metal only on its routed database (run
R16): ``dense_eco_a`` with change A, ``dense_eco_b`` with change B, and ``dense_eco_ab``, which
makes change B on ``dense_eco_a``'s database. The RTL stays frozen, and each revision takes the
patched sources and the synthesis of the base's revision of the same change. No cell of the
derivative is added, moved, resized or removed, fill and taps included. Every new cell is made
from spares that are already placed and tied, so a revision changes the metal and via layers
alone, and the base layers of the derivative can be reused as they are. The revisions build with
``make dense-eco-a``, ``dense-eco-b`` and ``dense-eco-ab`` into ``build/dense/eco_a``, ``eco_b``
and ``eco_ab``.

Stage
^^^^^

One scripted stage, ``flow/eco_spares.tcl``, makes each revision:

#. The fan-in cones of the changed and new registers are copied whole from the change's
   synthesized netlist into the start's final netlist, down to registers and ports. The router's
   netlist update then proves which copied nets equal nets of the layout, keeps those, and places
   each cell that it still needs next to its connections without legalizing it. The base's
   revisions let the copy stop at any net of the layout with the same response to random register
   states. In the derivative that took, in lane 3, a net that differs from the wanted one only in
   rare states, which the sign-off's equivalence check found, so the derivative's revisions leave
   the choice to the netlist update's proof.
#. Each new flop takes the nearest free spare flop. The spare keeps its place in its scan chain,
   the new flop's loads move to the spare's output, and its data and clock pins join the new
   flop's nets. The clock pin joins the leaf that the changed netlist gives the new flop, which is
   the leaf of the register beside it, because the netlist update may otherwise hang it on any net
   of the same clock, a clock tap included.
#. Each new gate takes the nearest free spare of its function and drive. Where none stands within
   15 µm, it is made as a small cone of the functions of the general mix (INV, BUF, NAND2, NOR2,
   AOI21, OAI21, AO22 and AOI22), each cell of the cone from the nearest free spare of its kind.
   The cones are fixed in the stage, from one cell (an AO32 whose A2 and A3 share a net is an
   AO22) to nine (an OA332).
#. A spare is free while every input is on its group's tie net, and a spare flop while its data
   input is, so a spare that an earlier change took is never taken again.
#. Every flop of the start takes its scan input from its start net again, and the hold buffers
   that the netlist update swept off those links come back in place with their supply pins, so
   the derivative's nine chains and their order hold. A cell that the change takes out of use
   stays in its place with its inputs on the nearest spare tie net and its output open.
#. A spare flop whose clock pin moved to a later leaf is timed on its scan input with the
   placement's wire estimate. A link under the flow's hold margin of 10 ps takes the nearest free
   buffer between the chain and the flop.
#. The router's incremental session routes the nets whose pins changed and nothing else. The
   stage then compares every cell's kind, place and orientation with the start and writes the
   spares taken, the cells swept and what stays free.

Where the spares lack a cell that a change needs, the stage stops before it writes anything,
names each kind that it lacks and where, and never adds a cell. ``make dense-eco-refuses-no-spare``
shows it on a bad input, a copy of the derivative's final database whose 68 spare flops all hold
their data input off the tie net: change A's stage stops with one lacking ``SDFHx1`` named for each
of its four new flops, and writes nothing (a step of ``dense_eco_a``'s part of ``make signoff``).

Change A
^^^^^^^^

The netlist update keeps 144 gates and the four ``rose`` flops, 148 cells. Each gate has a spare
of its own function and drive in its lane's set (AO32, OA332, OA331, OA222, OA22, OA211, AOI211,
AO22, NOR2 and INV), and three stand nearer in the mix (an INV and a NOR2 in tile 10,3, an AO22 in
tile 5,4). The spares stand a median of 3.6 µm and at most 8.9 µm from where the netlist update
put the cell, so the wires are of the length of the base's own change. Each ``rose`` is one of its
lane set's spare flops, already on the lane's datapath gate. Its clock pin moves to the leaf of
``e_value[15]`` (lane 3's was on that leaf already), and it stays in its chain.

=========  ======  ======  ======  ======  ===
Taken      Lane 0  Lane 1  Lane 2  Lane 3  Mix
=========  ======  ======  ======  ======  ===
AO32x1     23      22      22      21
OA332x1    4       5       5       5
others     9       8       11      10      3
=========  ======  ======  ======  ======  ===

Each lane set keeps at least 12 AO32x1, 4 OA332x1 and one scan flop, and the mix keeps 59 or 60
of each kind.

Change B
^^^^^^^^

The netlist update keeps 34 gates and the 16 flops. It sweeps the four gates that held
``m_iq_tdata[3]`` at 0 during a reply, and nine hold buffers of the scan links whose loads the
copied chain had moved. The hold buffers come back as in the derivative, and the four gates stay
in place with their inputs tied. Of the gates, 13 are inverters that take a mix INV, four are
OA332 cells of the output stages that take an OA332 of the nearest lane set, and 17 (AND2, AND4,
AND5, OR2, AO21, AO32, OAI22 and the like) are made as cones of 41 cells, two of them from lane 3's set and the rest from the mix. The mix holds one
spare of each kind a tile, so the cells of one cone spread over neighbouring tiles, a median of
10.4 µm and at most 26.9 µm from their place.

Drawn from the mix alone, the reply select of lane 3's output stage (``m_iq_tdata[3]``, from the
countdown through the select of ``clipped_word``) became a cone of nine mix cells over four
tiles and missed setup at SS by 23 ps. A cone that put the shared inputs last missed by 87 ps,
because its inverters came from farther tiles. The output stages' OA332 cells therefore take the
LVT OA332 spares of the nearest lane set, which change A leaves four of in every lane, and the
path keeps the derivative's slack.

The 16 flops come from 16 tiles, one flop a tile (tiles are named by row, then column). The
flops on a clock gate's own leaf, the reply words', take their spares first and near the gate,
since that leaf has no buffer near its flops and so the least room for skew:

==========================  ==========  ========  =======================================
Flop                        Tiles       Wire      Leaf it joins (register beside it)
==========================  ==========  ========  =======================================
``u_laneN.u_out_stage``     1,2 2,2     0.2 to    the gate of reply word ``k``
``.clipped_word[k]``        3,2 4,2     14.5 µm   (``word[12]``, ``word[29]``)
                            7,2 8,2
                            10,2 10,3
``u_laneN.u_lane_regs``     2,3 4,3     8 to      the lane's ungated branch (``overrun``)
``.clipped``                8,3 9,2     18 µm
``u_parser``                1,3 3,3     14 to     the shared tap and its clones
``.reply_clipped[n]``       7,3 9,3     18 µm     (``reply_status``)
==========================  ==========  ========  =======================================

Wire is the distance from the spare to where the netlist update put the flop. A spare flop of
the mix hangs on a lane-gate or ungated leaf, and each of the 16 moves to the leaf of its
register, in most cases in another domain. Taken nearest to the flop's connections alone, one
reply-word flag stood 14 µm from its gate and the own clock tree check read 30.4 ps of skew
against its bound of 30 ps. Taken near the gate, with the most contested flop first, the skew is
28.7 ps. A moved flop's scan input comes straight from the flop ahead of it in the chain, and
where its new leaf arrives later, hold on that link at FF fell to −0.7 ps in a first run. The
stage times the scan input of every new flop, and six links now take a mix buffer. Change B
takes 80 spares in all (16 flops, 27 INV, 10 NAND2, 6 AO22, 6 BUF, 5 NOR2, 4 AOI21, 2 OAI21 and
4 OA332), and the mix keeps at least 34 INV, 50 NAND2 and 44 flops.

Both changes
^^^^^^^^^^^^

``dense_eco_ab`` starts from ``dense_eco_a``'s database, in which change A's spares are no
longer free. Change B's own synthesis with change A in it gives 28 gates, of which 16 take a
spare of their own kind (12 INV, three OA332 and, for lane 3's reply select, an OA222 of lane 3's
set) and 12 are made as cones of 28 mix cells, and its 16 flops take the spares of
``dense_eco_b``. No spare is taken twice: change A's mix cells are the INV and NOR2 of tile 10,3
and the AO22 of tile 5,4, and change B takes none of them. Together the two changes take 214
spares. Each lane set then keeps at least 12 AO32x1, 3 OA332x1 and one flop, and the mix at least
38 INV, 55 NAND2 and 44 flops.

Timing
^^^^^^

The router's extraction gives setup at SS of +36.5, +36.4 and +31.6 ps in ``dense_eco_a``,
``dense_eco_b`` and ``dense_eco_ab`` against the derivative's +36.5 ps, and hold at FF of +8.1 ps
in all three, as in the derivative. The own clock tree check reads 22.3, 28.7 and 28.7 ps of skew
against the derivative's 22.3 ps, the late end being the reply-word flags on their gates' leaves.

Change A spends the forward loop's slack as in run R17, and its spares are LVT and within 9 µm
of the loop, against the RVT and LVT cells that the base's change placed in free rows. Each revision's run record gives the loop's slack into
``e_value`` by lane against the derivative's (R16) and the base's change (R05), and the slack
through the longest new wires at SS and FF.

The sign-off judges each revision with the derivative's locked limits and its own
configuration, ``signoff/terrapin_cfr_dense_eco_a.toml`` and so on, whose frozen table holds the
ports, pins, pin order, outline and base layers against the derivative's final DEF. The
project's two-step equivalence proof runs on a copy of the final netlist in which each spare that
took a new flop has the new flop's name, and each clock gate the name that the change's synthesis
gives the gate of the same registers, so that registers and gates pair by name. The unused spare
flops are taken out of that copy, and the scan inputs that they fed are tied to 0: their data
inputs are tied and they show only on scan inputs, which the proof holds off with ``scan_en`` at
0, and the copy is refused unless each unused spare flop is seen to be wired so. Left in, they had
no partner, and a spare on a wrong net then left the proof undecided instead of not equivalent
(R20, R25).
