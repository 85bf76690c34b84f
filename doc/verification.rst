Verification
============

The block is tested against a reference model written from the chapter Interface before the
RTL. The model (``model/terrapin_model.sv``) is a SystemVerilog class that takes the port values
at every ``clk_dfe`` edge and returns the outputs that the block must drive from that edge, bit for
bit. The testbench (``tb/terrapin_tb.sv``) drives the block and the model with the same stimulus
and compares every output of every lane on every cycle.

Testbench checks
----------------

Every run makes these checks on every cycle:

* ``m_iq_*`` and ``m_env_*`` equal the model's, wherever the model's envelope is defined (an
  envelope that depends on a table entry never written is skipped);
* no output bit is unknown once reset has acted, and data and ``tuser`` are 0 while their tvalid
  is low;
* the clip bound: 1.6467602 · sqrt(I'² + Q'²) ≤ T + 2.23 for every valid sample that is not a reply;
* the fall limit on ``m_env`` always, and the rise limit whenever the programming rules hold;
* every accepted request gets exactly one reply, 156 cycles after capture, with its opcode and
  address, and no other edge carries a reply.

The RTL adds the gearbox assertion that the load enable is never high on a common edge, which
backs the hold multicycle of the capture-to-gearbox crossing, and an assertion that the table is
never written while its lane runs.

Runs
----

==========================  =================================================================
Run                         Contents
==========================  =================================================================
``test=workload``           all lanes configured with clipping thresholds, full-rate traffic,
                            all muted, live again; prints ``samples_per_cycle``,
                            ``latency_cycles`` and the full-load and idle windows for power
``test=resets``             each reset alone and both together, in each phase of the clk_in
                            and clk_dfe pair, at the minimum length, mid-traffic, with replies
                            outstanding, and requests on the first beats after release
``test=config``             refused writes, unknown opcodes and addresses, rate breaches,
                            overrun set and cleared, table rewrites
``test=extremes``           full-scale and zero samples, thresholds 0 to 131071, steps 0 and
                            65535, floor equal to and above ceiling, align 0 and 15, the rise
                            rule broken
``test=review``             DR-01, DR-02, DR-04, DR-05, DR-06, DR-07 and DR-08
``test=drain``              DR-03 and DR-13: requests at every beat of a drain, unmutes during
                            and after it, replies after the gate has closed, two outstanding
                            requests and a third
``test=ramp``               DR-12 and DR-14: the clamp ahead of the backward pass, the ramp
                            from the floor after an unmute
``test=random``, seeds 1-3  gaps, idle data, random requests, mutes and a clk_in reset
==========================  =================================================================

The revisions add their own runs to this list. ``eco_a`` adds ``test=rise_hold``, which checks
slots 0 and 1 after a restart, the slots after the unmute ramp, a rise followed by targets at the
floor on a sample 0 and on a sample 1, and a drain that starts after a rise, against explicit
envelope values. Every run of ``eco_a`` and ``eco_ab`` also checks that ``m_env`` never falls on
the slot after a rise. ``eco_b`` adds ``test=clip``. Its timing part places single clips from
two edges before to three edges after the capture of a status read at four alignments. After a
reset of both domains, its states part covers reads while draining and while muted, the flag
across a mute, a drain and an unmute, each reset alone, and floor above ceiling from the restart
to the edge at which the datapath clock stops. Both parts check every status reply against the
expected flag as well as against the model. The two parts share one run because the sign-off
takes at most 12 runs, and ``eco_ab`` has the base's ten, ``test=rise_hold`` and this one.

All ten runs of the base take about 0.4 s of simulation in the sign-off's build of the
testbench, and pass in the simulator in four-state mode as well.

Mutants and coverage
--------------------

The sign-off's mutant draw catches 29 of 30 mutants over all modules and 20 of 20 in control
logic. The survivor holds the enable of the 128x64 high during a restart
(``rtl/iq_delay.sv``, ``ram_enable``). Words written then are written again before any of them is
read, and reads during a restart reach no valid slot, so no test at the ports can see it. All runs
together cover every line and branch of the RTL, and in each revision every line and branch of
its patched RTL, with the same survivor (runs R05 to R07).

The fast speed grade runs the frozen RTL and the released testbench unchanged. Its sign-off ran
the same ten runs, coverage and mutant draw with the same survivor, and its netlist runs on the
grade's synthesized and final netlists, from the grade's description of the design with its
clocks (run R12, and again in the release runs R13, R14, R18, R19, R24 and R26). The workload run of the
grade's idle-power check passes the period to the testbench as ``+period_ns=0.9042``; no change
of the testbench, the model or the run list was needed for the grade.

The dense derivative runs the frozen RTL and the released testbench unchanged, and its sign-off
ran the same runs, coverage and mutant draw with the same survivor, and the bench on the base's
synthesized netlist and the derivative's final netlist (run R16, and again in the release runs
R18, R19, R24 and R26). Its spare cells add 68 scan
flops with their data inputs tied, which the equivalence checks leave unpaired and the scan shift
test shifts through in their chains. The trial of change A made from the spares (run R17) ran the
bench of change A on its final netlist in the sign-off's ``gatesim`` check, with the patched
testbench of ``eco_a``.

The derivative's metal-only revisions ``dense_eco_a``, ``dense_eco_b`` and ``dense_eco_ab`` run
the patched RTL and testbench of the base's revision of the same change unchanged: the sign-off
runs the bench, coverage and mutant draw on the patched sources and the bench on the revision's
final netlist (runs R20 to R22, and again in the release runs R24 and R26). The project's own two-step proof (``make
equivalence-dense_eco_a`` and so on) proves the change's synthesized netlist against its patched
RTL, then the final netlist against that netlist on a copy in which the spares that took new
flops carry the new flops' names and the clock gates the names that the change's synthesis gives
them; both steps end EQUIVALENT for all three. Change B's testbench leaves bit 3 of a reply
uncompared where the model marks it unknown, so the flag is checked by ``+test=clip`` on written
tables and not by the random and workload runs (design review, DR-44). ``make
scan-shift-dense_eco_a`` and so on shift all nine chains of each final netlist, whose chains are
the derivative's. ``make dense-eco-refuses-no-spare`` runs change A's stage on a start whose spare
flops are all taken, and passes only if the stage stops, names the four lacking flops and writes
nothing.

Hand-off timing models
----------------------

The timing models of the hand-off views are checked against the block itself, not against the
testbench. ``make views-NAME`` fails a model with a zero clock tree latency or with delays that
are not ordered SS > TT > FF, and ``make model-check-NAME`` times every data port through the
model in a top and flat on the hand-off netlist and SPEF, at SS and FF, and fails a port whose
setup or hold slack differs by more than the hand-off tolerance. Both run in ``make signoff`` for
every revision and the grade; ``make views-refuses`` (in CI) and ``make model-check-refuses`` show
them refusing bad models. The models of releases 1.0 and 1.1 as first declared had no clock tree
latency and fail both checks (the integration notes, section Hand-off views); those of run R14
pass them.

The models hold port arcs only, so the register paths between ``clk_in`` and ``clk_dfe`` are
timed on the hand-off netlist and SPEF instead: ``make clock-offset`` finds the least setup and
hold slack of those paths in functional operation at SS, TT and FF, one corner a session, for
every configuration, and writes the offset of the two clock pins that the integration notes give
(section Clocks). Beside each figure it prints the worst register path into ``clk_dfe`` and the
sign-off's own report of it; in run R27 all 36 such paths that the sign-off's reports hold had the
same start, end and slack. ``make clock-offset-refuses`` shows its table refusing a negative slack
and a missing line.

Open items
----------

* In ``eco_a`` and ``eco_ab`` the test of change A keeps its random peaks below table entry 13,
  because with a table entry never written the four-state simulation leaves the backward pass
  unknown where the model still decides the value. The ``m_iq`` comparison of the change-B
  testbench skips a bit that the model itself leaves unknown, which happens only for an unwritten
  table entry.
* Runs from a random start state: in the simulator with a random start, the gearbox and table
  assertions fire in the two edges before the first reset has passed its synchronizer, so the
  testbench runs on the RTL start from zero. The sign-off's netlist runs (three random starts and
  all ones, on the synthesized and the final netlist) carry no assertions and passed in R04.
* Scan shift is tested on the placed and the final netlist by its own simulation, not by this
  testbench. ``scan_out`` is not compared here, because it belongs to the layout's chains.
  The four-state reset run of the project's own checks holds ``scan_out`` known after reset,
  which the gate on ``scan_en`` at each scan output gives.
* Only ``W = 18`` is simulated at the top level, because the testbench may not override
  parameters. The clip chain alone was simulated at every ``W`` from 12 to 24 during its design.
* Reset pulses shorter than the minimum are not applied.
* The model executes every accepted table write, including one captured fewer than five
  ``clk_dfe`` edges before the domain enters reset, which the block may lose (chapter Interface,
  section Resets). The runs pass; whether any of them writes the table in those edges was not
  looked for, so the case is not known to be compared.
