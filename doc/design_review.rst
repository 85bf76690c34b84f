Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. A second reading of the plan and the requirements added five cases
(DR-12 to DR-16), and a review of the ECO plan, by a reader with no part in it, added DR-17 to
DR-21. The plan of the fast speed grade (the architecture's chapter Fast speed grade) was read by
a reader with no part in it, who worked the forward recursion under the SLVT cap, the port
budgets at the shorter period, hold at FF after the Vt change and the idle ratio through it; that
reading added DR-22 to DR-28. The plan of the dense derivative (the architecture's chapter Dense
derivative) was read by a reader with no part in it, who worked pin access and overflow at a
128x64's pin edge, repair buffers in the fuller rows, hold at FF, the IR drop and change A from the
spares; that reading added DR-29 to DR-35. The plan of the metal-only revisions of the derivative (the architecture's chapter
Metal-only revisions of the dense derivative) was read by a reader with no part in it, who worked
changes A and B on the same tiles, a new flop whose nearest spare flop is on another gating
domain, an output-stage flag against the 405 ps port budget and a status read on the beat after
a clip; that reading and the revisions' own runs added DR-36 to DR-44. Each finding below gives the failing case, its severity, the change made or the
reason for none, and the testbench run or flow run that covers it. Runs are named as the testbench
names them (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 28 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Rise step 512, targets 4,096 up to slot 63 and 36,864 from slot 64, the first of a window.
       The backward pass of the earlier window never sees slot 64, so the output jumps 64 steps.
     - high
     - Each window's backward pass is seeded by a recursion over the first 16 targets of the
       next window, and ``ceiling - floor <= 16 * rise_step`` is a programming rule.
     - ``test=review``: a target step at every position of a window, rise limit checked on
       ``m_env``.
   * - DR-02
     - A table write to a muted lane never happens, because the table, its port and the beat
       intake sit below the closed lane gate.
     - high
     - The lane gate covers the datapath only. Intake, registers, lane state, the table with its
       port and gate, and the output stage hang on the ungated branch.
     - ``test=review``: table written on a muted lane, then unmuted, envelope against the model.
   * - DR-03
     - A table write two beats after a mute reaches the table while draining samples still read
       it, and its reply finds no free output slot.
     - high
     - A lane is live, draining or muted. Writes other than unmute are refused while draining,
       replies keep their own slot time, and an unmute during the drain cancels the mute.
     - ``test=drain``: a request at each beat of the drain, and unmutes during and after it.
   * - DR-04
     - After a reset or restart, unwritten words of the 64x64 enter the forward loop and keep
       ``m_env_tdata`` unknown.
     - medium
     - Each target carries a valid bit into the memory. Invalid slots enter the recursions as the
       floor.
     - ``test=review``, and the four-state reset run of the project's own checks on the RTL
       and the final netlist (run R04): no unknown control output after reset.
   * - DR-05
     - ``rst_dfe_n`` while a lane is muted never clears the flops below the closed gate.
     - medium
     - The synchronized reset forces every gate of its domain open. The minimum low time covers
       the synchronizer, the gate latch and one edge.
     - ``test=resets`` and ``test=review``: reset at its minimum length with lanes muted. The
       four-state reset run (R04) applies it from an unknown start.
   * - DR-06
     - A status read followed by a gap beat: a capture gate closed by tvalid holds the request,
       which is taken twice.
     - medium
     - Only the 64 data flops are gated by tvalid. The tvalid and tuser flops run every cycle.
     - ``test=review``: request then gap, exactly one reply.
   * - DR-07
     - Four lanes unmuted on one beat restart up to three cycles apart, because the parser serves
       them in turn.
     - medium
     - Mute and unmute are decoded in each lane from its capture flops and act a fixed number of
       beats after the request.
     - ``test=review``: four lanes unmuted on one beat restart on the same beat.
   * - DR-08
     - I = Q = -32,768 needs a 17-bit magnitude (76,312). With T = 20,000, the sample
       (-30,000, -10,000) truncated toward minus infinity has magnitude 20,000.46.
     - medium
     - The magnitude keeps the CORDIC's units and 17 bits, products round toward zero, and the
       clip bound allows only the CORDIC's error.
     - ``test=extremes``: both cases under the clip assertion.
   * - DR-09
     - The 427 ps left to ``m_env`` inside the block would be eaten by a 390 ps clock insertion.
     - not adopted
     - Port budgets count from the mean clock arrival, so insertion is outside the 427 ps. The
       output flops stand at the east edge on the balanced tree.
     - Port budgets and slack in the sign-off run.
   * - DR-10
     - The clk_in and clk_dfe trees share no path, so hold at the crossing has about 25 ps at FF.
     - medium
     - The gearbox loads only on the mid-period edge, with a one-cycle hold multicycle and an
       assertion. Free rows in the capture strip are kept for hold buffers.
     - The gearbox assertion in every testbench run, and hold at FF in the sign-off run of R04
       (+9.0 ps worst over the design).
   * - DR-11
     - ECO A needs a 16-bit compare and select a lane, 224 to 264 cells over four lanes.
     - medium
     - The forward loop is formed so that the patch reuses its logic, and a trial synthesis of
       the changed loop is counted before the base is frozen.
     - Run R02: 51 cells a lane, 204 over four lanes.
   * - DR-12
     - Floor 10,000, ceiling 26,000, rise step 1,000. One target of 60,000 at slot 52 of a window.
       With the clamp after the backward pass, the seed of the earlier window sees an unclamped
       60,000, the clamp then cuts slot 32 to 26,000, and the output rises 16 steps in one slot.
     - high
     - The clamp moved to the shaper output, ahead of the reversal memory and the seed recursion.
     - ``test=ramp``: the case as stated, rise limit checked on ``m_env``.
   * - DR-13
     - A status read in cycle 40 of a drain is answered in cycle 195, after the lane gate closed,
       so its slot never reaches the output. Keeping the gate open instead lets polling keep a lane
       live.
     - high
     - Replies and their timing sit on the ungated branch and leave in order after the gate closes.
     - ``test=drain``: requests at each beat of a drain, replies after the gate closed.
   * - DR-14
     - After an unmute the first valid target can follow the last floor value by many rise steps,
       because the slots before it are invalid and ``m_env_tvalid`` is low there.
     - high
     - ``m_env_tvalid`` stays high through the drain and from the first slot of the unmute beat.
       Eight beats after an unmute are not taken, so 16 ramp slots precede the first sample.
     - ``test=ramp`` and ``test=review``: floor at the first positions and rise limit
       across an unmute.
   * - DR-15
     - With one request every two beats a live lane has about 38 replies outstanding, and the
       plan stores none of them.
     - high
     - At most two requests outstanding a lane, at least two beats apart. A request that breaks
       this is discarded and sets the overrun status bit.
     - ``test=config`` and ``test=drain``: breaches of both rules, status overrun.
   * - DR-16
     - Both ECOs may be approved together, and no revision contains both.
     - medium
     - The revision ``eco_ab`` runs the script of change A and then that of change B on the base.
       The two changes add flops beside different registers and enter the scan chains at
       different links, and ``eco_ab`` has its own equivalence proof and sign-off.
     - ``make eco_ab``, its sign-off (run R07) and ``make equivalence-eco_ab``.
   * - DR-17
     - The clip flag is set from the datapath, which the lane gate stops while muted, and cleared
       by a status read, which the ungated branch answers while the lane drains or is muted. On
       the datapath gate a read while muted would report the flag and leave it set.
     - high
     - The flag sits on the lane's ungated leaf beside ``overrun``, so every read clears it, and
       its set term is masked while the lane is muted, when the compare is frozen.
     - ``test=clip``, states part: reads while draining and while muted, then a read that must see 0.
   * - DR-18
     - Synthesis with clock gating turns the hold of ``e_value`` in change A into new clock
       gates. The copied D cones then equal the base's, the ECO netlist keeps the base's
       behaviour, and the new gates could not join the frozen tree anyway.
     - high
     - The cone copy compares each changed register's clock gate with the start layout's and
       stops on a difference. Built with the base's recorded choices, ``e_value`` stays on its
       datapath gate with the hold as a select on D.
     - ``make eco_a`` (the cone copy's clock check) and the equivalence proofs of ``eco_a`` and
       ``eco_ab``.
   * - DR-19
     - The first text of change B had a status read report the flag as after edge ``c + 1`` and
       clear it at ``c + 2``. The RTL accepts the read at ``c + 1``, so a clip at ``c + 1`` only
       would show in the next reply, one reply later than that text.
     - medium
     - The specification follows the RTL and the other status bits: the reply holds the flag as
       after edge ``c``, and a clip at ``c + 1`` stays for the next read.
     - ``test=clip``, timing part: single clips from two edges before to three edges after the read's
       capture, at four alignments.
   * - DR-20
     - With floor above ceiling, the clamp at the lane gate's extra edge after a mute
       (``c_m + 157``) set the flag of a lane that was already muted, against the rule that only
       a live or draining lane sets it.
     - low
     - The set term uses the lane's muted state instead of the gate's enable, at no cell cost.
     - ``test=clip``, states part: a read at ``c_m + 156`` and one while muted both report 0. This
       check failed on the first RTL of change B.
   * - DR-21
     - With floor above ceiling, the clamps of the restarted pipeline ahead of slot 0 after an
       unmute set the flag, although they belong to no slot of the stream.
     - low
     - Kept, because floor above ceiling already clips every invalid slot, and the specification
       states the edges ``c_u + 2`` to ``c_u + 51`` at which these clamps act.
     - ``test=clip``, states part: a read at ``c_u + 4`` sees the flag.
   * - DR-22
     - Fast grade: the plan kept change A's 150 ps reserve on the loop's own path from ``e_value``
       back to ``e_value``. Change A puts its hold mux ahead of every input of ``e_value``, and
       in the base's layout at the grade's clock lane 2 kept only 22.1 ps on the path from
       ``fall_step`` (run R10).
     - high
     - The grade's margins bound every path into ``e_value`` to 754 ps (904.2 − 150), and the
       grade's loop report fails a lane under 150 ps on the loop or on any path into it.
     - ``make loop-slack-fast`` on the grade's hand-off views (R12: lanes 0 to 3 keep 204.5,
       188.7, 205.0 and 208.7 ps into ``e_value``) and ``make loop-reserve-refuses``, which
       must fail at a 300 ps reserve.
   * - DR-23
     - Fast grade: the plan let the flow place the pins again for the new netlist. The pin
       placer follows the netlist, so the first grade layout moved 479 pins and changed the
       order of 450, and the sign-off's frozen check refused it (run R11).
     - high
     - Every signal pin is placed from the base's final DEF, on its layer, side and place, and
       the pin stage fails if a pin is missing there.
     - The grade's sign-off, ``frozen`` (R12), and the early sign-off of the grade in CI, which
       reads the placed DEF.
   * - DR-24
     - Fast grade: the plan listed only the failing datapath classes. Three classes that pass in
       the base but come close in a new layout were missing: the reset's buffer tree of about
       350 ps into ``e_value``, the functional hold of the scan inputs into each chain's first
       flop (−37.4 ps before repair in the first grade layout), and the crossing from
       ``clk_in`` to ``clk_dfe``, which loses 113 ps of setup.
     - medium
     - The three classes were added to the plan. The reset is bounded with the other paths into
       ``e_value``, the scan inputs get hold repair after the tree, and the crossing is timed as
       every path.
     - ``make loop-slack-fast`` for the reset into ``e_value``; the grade's sign-off ``slack``
       for the scan inputs and the crossing (R12).
   * - DR-25
     - Fast grade: the grade's denser placement gives a longer clock insertion than the base's
       (the reader's case took about 168 ps for ``clk_in`` at FF against the base's 150.9 ps; the
       signed-off grade has 161.3 ps), so a top level balanced to the base's arrivals captures the
       grade's ``s_axis`` late, which the top pays in hold.
     - medium
     - The integration guide gives each grade's clock arrivals from its own sign-off, and a top
       level balances its clocks from the views of the grade that it takes.
     - ``make handoff-check-fast``: the grade's hand-off views and SDC reproduce its signed-off
       slack within 18.1 ps (R12); the integration guide's section on the fast grade.
   * - DR-26
     - Fast grade: the plan's RTL fallback, one more pipeline stage in clip_div or cordic_mag,
       would raise the latency from 156 to 157 cycles and shift every slot of the bench's
       model.
     - medium
     - The fallback takes one stage out of the magnitude wait as well, so the latency stays 156
       cycles. It was not needed: the grade closed with the frozen RTL.
     - Not run, as no RTL change was made; the grade's sign-off ``bench`` and ``gatesim`` run the
       frozen RTL and the grade's final netlist at 156 cycles (R12).
   * - DR-27
     - Fast grade: the idle-power check ran its workload at the base's period, so the grade's
       switching power, which scales with the clock, would have been read at 983.04 MHz.
     - low
     - The idle check passes the grade's clock period to the workload runs.
     - ``make fast-own-checks`` (idle 3.906 mW of 46.716 mW, 8.4%, R12).
   * - DR-28
     - Fast grade: the plan's hold margin after routing (5 ps) was not stated against the
       target's 8 ps uncertainty, and the SLVT share was checked only after the clock tree,
       before the repairs of routing.
     - low
     - The plan states the margins on top of the 8 ps, and the project's own Vt count runs on the
       final layout.
     - ``make fast-own-checks`` (SLVT 1.8% of cells on the final layout, R12); the grade's
       sign-off ``slack`` (hold +8.65 ps at FF) and ``electrical``.
   * - DR-29
     - Dense derivative: the 128x64 keeps its 33.6 µm in a band of 43.47 µm, so the horizontal
       tracks across the macro column (M4 beside it, M6 over the band) fall from about 1,141 to
       885 a band while the lane's crossing nets stay, and the base's tight spot of 93% becomes
       about 120% at equal routes, the overflow at the SRAMs that the specification names.
     - high
     - The plan states the case. No floorplan change was made, because the routing stage refuses
       any overflow at global route, before repair and detailed routing, and the placer spreads
       the crossing nets' cells along the column. The tight spot is measured on every layout.
     - The routing stage's check at global route: no overflow on any layer after the extra
       iterations, tightest spot 90% over lane 1's 128x64; ``make dense-route-demand``, M6 over
       the 128x64 edge 29.7% (R16).
   * - DR-30
     - Dense derivative: the plan's room of 12,638 µm² counted the 3 µm keep-outs, so the cells
       fill about 74% of the free rows, 75% with the spares, not 70%; the 10 µm case is 88%, and
       the area given back is 1,893 µm². Repair and hold buffers have no rows kept free.
     - high
     - The plan's budget is corrected. Placement keeps no padding and a target density of 0.75;
       no rows are kept free, and the repair figures are recorded by region.
     - ``scripts/region_density.py`` on the final layout: 75.0% of the free rows, the west strip
       77.7%; repair closed setup at +44.2 ps and hold at +8.2 ps (R16).
   * - DR-31
     - Dense derivative: change A spent up to 184 ps of the forward loop in the base (lane 1,
       R05), more than the 150 ps reserve, and the lane sets had no AO32x2, of which change A
       used one a lane, so half again of each cell was not met by drive.
     - high
     - Each lane set carries 35 AO32x1 and 2 AO32x2, and the spare check counts cells by function
       and drive. The derivative's slack into ``e_value`` is recorded against change A's spend in
       each lane, and change A was made in metal only from the spares as a trial.
     - ``make dense-own-spares`` (by function and drive); ``make loop-slack-dense``: at least
       205.6 ps into ``e_value`` in every lane (R16); ``make dense-eco-a``: change A from 148
       spares, no cell added or moved, the loop at least +131.3 ps, spending at most 85.7 ps (R17).
   * - DR-32
     - Dense derivative: the plan gave no pass rule for hold and no figure of the macros' clock
       advance at FF, and the hold buffers that the base placed in its 10 µm keep-outs must go
       into the fuller rows; the ``clk_in`` root delay must follow the new ``clk_dfe`` insertion.
     - medium
     - The plan states hold with the 8 ps uncertainty at SS and FF in both modes as the rule, the
       advance at FF (about 30 ps) and the ``clk_in`` balance set against the layout's own tree.
     - The sign-off's ``slack``: hold +28.0 ps at SS and +8.2 ps at FF; mean arrivals of
       ``clk_dfe`` and ``clk_in`` 228.4 and 239.2 ps at SS (R16).
   * - DR-33
     - Dense derivative: 16 of the 60 tile centres of the general mix fall on a macro or a
       keep-out, so those groups were placed at the macros' edges, some in the fullest rows
       beside the 64x64s' pin edges.
     - medium
     - Each group is placed at the middle of its tile's free sites, so that a tile over a macro
       keeps its group in its own rows.
     - The spare picture of R16; ``make dense-own-spares`` (60 tiles, 540 spares, 0.98%).
   * - DR-34
     - Dense derivative: the IR estimate scaled the base's drop by the current density alone,
       although the smaller grid has 66 feed points in place of 98, and it gave one figure for two
       rails.
     - low
     - The plan gives 1.4 to 1.6% from the two effects, for each rail.
     - The sign-off's ``ir``: 1.52% on VSS and 0.91% on VDD (R16).
   * - DR-35
     - Dense derivative: the pins keep their shares of the shorter edges, so a few ``m_env`` pins
       of lanes 0, 1 and 3 now face the 64x64 that stands against the east edge, and their flops
       cannot stand at the edge.
     - low
     - None; the modulator outputs have the most slack left of the tight port classes, and the
       pins keep the base's order.
     - ``make class-slack-dense``: lane registers to the modulator outputs +254.9 ps against the
       base's +251.3 ps (R16).
   * - DR-36
     - Metal-only revisions: copied cones stopped at nets of the layout with the same response to
       random register states, and in lane 3 of change B that took a net that differs from the
       wanted one only in rare states. The sign-off's equiv and rtl failed on
       ``u_lane3.u_out_stage.m_iq_tdata[3]``.
     - high
     - The derivative's revisions copy the cones whole and leave the choice of equal nets to the
       router's netlist update, which proves it.
     - The sign-off's ``equiv`` and ``rtl`` on each revision; ``make equivalence-dense_eco_b``
       (R21).
   * - DR-37
     - Change B drawn from the mix alone: the reply select of lane 3 became a cone of nine mix
       cells over four tiles and missed setup at SS by 23 ps, and a cone with the shared inputs
       last missed by 87 ps.
     - high
     - The output stages' OA332 cells take the LVT OA332 spares of the nearest lane set, of which
       change A leaves four a lane.
     - The sign-off's ``slack`` (R21, R22); the router's extraction of each run.
   * - DR-38
     - A new flop whose nearest spare flop is on another gating domain: its clock pin moves to a
       leaf that arrives up to 30 ps later at FF, and its scan input comes straight from the flop
       ahead of it in the chain, so hold on that link fell to −0.7 ps.
     - medium
     - The stage times the scan input of every new flop and puts a spare buffer on a link under
       the 10 ps hold margin (six links in change B). The link out of a moved flop is not timed by
       the stage.
     - The sign-off's ``slack`` and ``corners`` in the shift mode at FF; ``make
       scan-shift-dense_eco_b``.
   * - DR-39
     - A reply-word flag taken 14 µm from its clock gate, because two gates side by side wanted
       one spare flop, put the own clock tree check at 30.4 ps of skew against its bound of 30 ps.
     - medium
     - Flops on a clock gate's own leaf take their spares first, near the gate, the most contested
       first; the skew is 28.7 ps and 1.3 ps short of the bound.
     - ``make own-checks-dense_eco_b`` and ``own-checks-dense_eco_ab`` (clock tree).
   * - DR-40
     - Cells that the netlist update swept and the stage put back in place had no supply pins
       joined (the sign-off's grid and ir failed on them), and once joined they showed as a
       regular VDD and VSS net in the DEF.
     - medium
     - The stage joins their supply pins as special connections.
     - The sign-off's ``grid``, ``ir`` and ``lvs`` (R21, R22).
   * - DR-41
     - Changes A and B on the same tiles in ``dense_eco_ab``: a spare could be taken twice, and
       change B could lose the tiles it takes in ``dense_eco_b``.
     - low
     - A spare is free only while its inputs are on its tie net. Change A's mix cells are the INV
       and NOR2 of tile 10,3 and the AO22 of tile 5,4, which change B does not take, and its 16
       flops take the same spares as in ``dense_eco_b``.
     - ``make own-checks-dense_eco_ab`` (spare check with both spare lists); the spare lists of
       R20 and R22.
   * - DR-42
     - An output-stage flag against the 405 ps budget of the DPD outputs.
     - low
     - None; the flag enters the D of the registered ``m_iq_tdata[3]``, so the port path is the
       register and its output buffer as before. At SS the ports keep +406 ps or more and the
       register's D +197 ps.
     - The sign-off's ``slack`` and ``constrained``.
   * - DR-43
     - A status read on the beat after a clip, where the flag is set on the edge before the read
       and cleared by it.
     - low
     - None; change B's testbench places clips 0, 1 and 2 cycles before a captured read and one
       at the clearing edge, in all lanes and two rounds, and checks the next read.
     - ``+test=clip`` in the sign-off's ``bench`` and ``gatesim`` on the final netlist, and its
       ``equiv``.
   * - DR-44
     - Change B's testbench leaves bit 3 of a reply uncompared where the model marks it unknown
       (a slot that reads an unwritten table entry), so most random and workload replies do not
       check the flag, and the count of replies with the flag set is printed but not required.
     - low
     - None in this release; ``+test=clip`` checks the flag on written tables. Listed as a weakness
       of the testbench.
     - ``+test=clip``.
