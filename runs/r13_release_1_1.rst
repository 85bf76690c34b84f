R13: release run of 1.1
=======================

The timing models that this run wrote had no clock tree latency; they are replaced by those of
run R14, which repeated this release run with corrected models. The rest of this record stands.

The release candidate, commit 27b5352, was cloned into an empty folder beside the project's
locked limits, with an empty build folder, and built and signed off from its sources alone by
``make signoff`` and then ``make release``, on a machine that held no earlier build. Two earlier
attempts did not finish: one was cut off when its machine stopped, and one, started with
``make -j3 signoff``, stopped at once because the rules of ``eco_ab`` read a file of ``eco_a``'s
build that no rule names (the README now says that ``make signoff`` runs serially). The run
below is the serial one.

``make signoff`` ran in 97 minutes 29 seconds and exited 0. It built the base from synthesis to
GDS, the three ECO revisions on the base's final database, the fast grade from synthesis to GDS
with the base's pins, and the hand-off views of all five, then ran for each the whole sign-off,
the own checks, the scan shift, the equivalence proofs, the hand-off timing check and the
forward-loop report, for the ECO revisions the frozen check's refusal of a moved macro, and for
the grade the loop reserve's refusal of 300 ps.

=========  ==============  =======================================  ====================
Revision   Whole sign-off  Own checks, scan shift, equivalence      Hand-off timing
=========  ==============  =======================================  ====================
base       PASS, 29        pass, 9 chains                           within 7.3 ps
eco_a      PASS, 30        pass, 9 chains, both proofs equivalent   within 7.3 ps
eco_b      PASS, 30        pass, 9 chains, both proofs equivalent   within 7.3 ps
eco_ab     PASS, 30        pass, 9 chains, both proofs equivalent   within 7.0 ps
fast       PASS, 30        pass, 9 chains, both proofs equivalent   within 2.9 ps
=========  ==============  =======================================  ====================

The lock, record and goals checks passed in each run, so every figure lies within 2% of
``runs/signoff.csv``. The revisions' figures equal those of R04 to R09. The grade's equal those
of R12: setup at SS +51.7 ps, hold at FF +8.65 ps, IR drop 1.23%, power 36.7 mW for the whole
workload run, SLVT 1.8%, idle power 8.4% of full load, and the forward loop at least 188.7 ps into
``e_value`` in every lane against the 150 ps reserve.

``make release`` ran the sign-off's release bars on the five configurations in 61 minutes 46
seconds and exited 0::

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

Not judged by these runs: the DRC deck's markers in the 13 or 14 rules that stock blocks also
break, and the windows that the deck's sampling left out. Figures through the macros rest on
their typical-only views and the specification's macro power, so they are estimates.
