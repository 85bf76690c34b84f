R09: release run of 1.0
=======================

The release candidate, commit 47776d2, was cloned into an empty folder beside the project's
locked limits, with an empty build folder, and built and signed off from its sources alone by
``make signoff`` and then ``make release``. A first attempt at commit e87eed7 stopped after the
base's views: the views of ``eco_a`` asked for a layout that nothing had built, because the
dependency on a missing layout was worked out before the list of its files existed. Commit
47776d2 fixed that rule, and the run below started again from an empty folder.

``make signoff`` ran in 86 minutes 28 seconds (5,188 s) and exited 0. It built the base from
synthesis to GDS, the three ECO revisions on the base's final database, and the hand-off views of
all four, then ran for each revision the whole sign-off, the own checks, the scan shift, the
equivalence proofs, the hand-off timing check and, for the ECO revisions, the frozen check's
refusal of a moved macro and the forward-loop report.

=========  ==============  =======================================  ====================
Revision   Whole sign-off  Own checks, scan shift, equivalence      Hand-off timing
=========  ==============  =======================================  ====================
base       PASS, 29        pass, 9 chains                           within 7.3 ps
eco_a      PASS, 30        pass, 9 chains, both proofs equivalent   within 7.3 ps
eco_b      PASS, 30        pass, 9 chains, both proofs equivalent   within 7.3 ps
eco_ab     PASS, 30        pass, 9 chains, both proofs equivalent   within 7.0 ps
=========  ==============  =======================================  ====================

The lock, record and goals checks passed in each run, so every figure lies within 2% of
``runs/signoff.csv`` and the ECO goals hold. The figures equal those of R04 to R08: setup at SS
+50.4, +50.4, +50.2 and +50.2 ps, hold at FF +9.0, +9.0, +8.2 and +8.0 ps, IR drop 1.05% and
power 31.2 to 31.3 mW for the whole workload run, with 150, 50 and 194 cells added by the ECOs
and none moved.

``make release`` ran the sign-off's release bars on the four configurations in 52 minutes 16
seconds (3,136 s) and exited 0::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing was open at the release: ``signoff/pending`` is empty. The kit has no antenna rules, no
view is committed for ``rebuilt`` to compare, no macro is a hardened block of the project for
``levels``, and no project fault is listed for ``faults``.

The final DEF of every revision came out identical, byte for byte, to the sums in
``runs/final_databases.sha256``::

    build/final/terrapin_cfr.def: OK
    build/rev/eco_a/final/terrapin_cfr.def: OK
    build/rev/eco_b/final/terrapin_cfr.def: OK
    build/rev/eco_ab/final/terrapin_cfr.def: OK

Not judged by these runs: the DRC deck's markers in the 13 rules that stock blocks also break,
and the windows that the deck's sampling left out. Figures through the macros rest on their
typical-only views and the specification's macro power, so they are estimates.
