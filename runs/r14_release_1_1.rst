R14: release run of 1.1 with corrected timing models
====================================================

Why
---

The timing models of the hand-off views (``terrapin_cfr_slow.lib``, ``_typical.lib`` and
``_fast.lib`` of each revision) were written in sessions that left the clocks ideal, because
``::clock_tree_built`` was not set there, and whose constraints kept the driving cell on every
input, the clock ports included (``set_drive 0`` does not take its place in the timer). Every
model of release 1.0 (R09) and of release 1.1 as first declared (R13) therefore had a clock tree
latency of 0. Read on the final databases of R13::

    check_views.py, base, release 1.1 at 27b5352
    clock tree latency of clk_dfe: SS 0.0 TT 0.0 FF 0.0 ps
    clock-to-output, 408 arcs: median SS 111.9 TT 73.4 FF 51.4 ps, FF at most 52% of SS
    FAIL 4 arcs not ordered SS > TT > FF or without latency

    model check, base slow model of 27b5352 in a top, against the base timed flat at SS
    model check setup: largest difference +260.2 ps (m_iq_tdata[77]: flat +574.5 model +834.7 ps)
    model check hold: largest difference +268.1 ps (s_axis_tdata[94]: flat -192.9 model +75.2 ps)
    FAIL 956 port figures beyond 20.3 ps

Commit 8c2f05a writes the models from a copy of the constraints without ``set_driving_cell`` and
stops the session unless every input is driven ideally; commit 8f5db4b propagates the clocks,
stops the session unless they are, checks that every model's delays are ordered SS > TT > FF
with a non-zero clock tree latency, and adds ``make model-check-NAME``, which times every data
port through the model and flat (integration notes, section Hand-off views). Nothing else
changed: the layouts, constraints and sign-off configurations are those of R13.

What ran
--------

Commit 8f5db4b was cloned into an empty folder beside the project's locked limits, with an empty
build folder, and built and signed off by ``make signoff`` and then ``make release``.

``make signoff`` ran in 6,712 s (111 minutes 52 seconds) and exited 0. It built the base from
synthesis to GDS, the three ECO revisions on the base's final database, the fast grade from
synthesis to GDS, and the hand-off views of all five, then ran for each the whole sign-off, the
own checks, the scan shift, the equivalence proofs, the hand-off timing check, the timing model
check and the forward-loop report, for the ECO revisions the frozen check's refusal of a moved
macro, for the base the model check's refusal of the typical model given as the slow one, and
for the grade the loop reserve's refusal of 300 ps.

=========  ==============  =====================================  ==========  ===================
Revision   Whole sign-off  Own checks, scan shift, equivalence    Hand-off    Timing model check
                                                                  timing      (SS, FF)
=========  ==============  =====================================  ==========  ===================
base       PASS, 29        pass, 9 chains                         within 7.3  within 13.1, 5.1 ps
eco_a      PASS, 30        pass, 9 chains, both proofs            within 7.3  within 13.1, 5.1 ps
                           equivalent
eco_b      PASS, 30        pass, 9 chains, both proofs            within 7.3  within 13.1, 5.1 ps
                           equivalent
eco_ab     PASS, 30        pass, 9 chains, both proofs            within 7.0  within 13.1, 5.1 ps
                           equivalent
fast       PASS, 30        pass, 9 chains, both proofs            within 2.9  within 5.2, 2.7 ps
                           equivalent
=========  ==============  =====================================  ==========  ===================

Hand-off timing and the model check are in ps; their tolerances are 20.3 ps (18.1 ps for the
grade). The sign-off figures equal those of R13 (and R04 to R12): setup at SS +50.4, +50.4,
+50.2, +50.2 and +51.7 ps, hold at FF +9.0, +9.0, +8.2, +8.0 and +8.65 ps, and the lock, record
and goals checks passed in each run. The forward loop into ``e_value`` reads as in R13: at least
102.5 ps in ``eco_a`` and ``eco_ab`` after change A, 135.0 ps in ``eco_b``, and 188.7 ps in the
grade against the 150 ps reserve.

The new models, from ``make views`` (``check_views.txt`` of each revision)::

    base    clock tree latency of clk_dfe: SS 239.6 TT 179.1 FF 145.8 ps
            clock tree latency of clk_in:  SS 250.4 TT 188.3 FF 152.5 ps
            clock-to-output, 408 arcs: median SS 352.3 TT 252.0 FF 195.1 ps
    fast    clock tree latency of clk_dfe: SS 269.6 TT 200.6 FF 163.0 ps
            clock tree latency of clk_in:  SS 266.8 TT 200.7 FF 162.6 ps
            clock-to-output, 408 arcs: median SS 358.3 TT 262.1 FF 207.7 ps

The ECO revisions' latencies lie within 0.4 ps of the base's. The model check of the base at SS::

    model check setup: largest difference -13.1 ps (scan_in[6]: flat +998.3 model +985.2 ps)
    model check hold: largest difference +11.8 ps (scan_in[6]: flat -109.4 model -97.6 ps)
    model check: 958 port figures within 20.3 ps of the flat timing
    model check refuses the typical model at SS: FAIL 682 port figures beyond 20.3 ps

``make release`` ran the sign-off's release bars on the five configurations in 3,954 s (65
minutes 54 seconds) and exited 0::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty. The kit has no antenna rules, no view is committed for ``rebuilt``
to compare, no macro is a hardened block of the project for ``levels``, and no project fault is
listed for ``faults``.

The final DEF of every revision and of the grade came out identical, byte for byte, to the sums
in ``runs/final_databases.sha256``::

    build/final/terrapin_cfr.def: OK
    build/rev/eco_a/final/terrapin_cfr.def: OK
    build/rev/eco_b/final/terrapin_cfr.def: OK
    build/rev/eco_ab/final/terrapin_cfr.def: OK
    build/fast/final/terrapin_cfr.def: OK

The layouts are the same files as in R04 to R07 and R12, so their pictures stand
(``r04_routed.png``, ``r05_eco_a.png`` to ``r07_eco_ab.png``, ``r12_fast_routed.png``).

Not judged by these runs: the DRC deck's markers in the 13 or 14 rules that stock blocks also
break, and the windows that the deck's sampling left out. Figures through the macros rest on
their typical-only views and the specification's macro power, so they are estimates. The model
check compares the models with the block's flat timing under boundary constraints of its own
(port delays of 0, the mode's clocks, loads, derates and the ports' false paths); it does not time
a real top level.
