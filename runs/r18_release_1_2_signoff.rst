R18: release run of 1.2, the sign-off from a clean clone
========================================================

Commit e59bc5e, the first commit with the dense derivative's recorded sign-off figures and final
DEF sum, was cloned into an empty folder beside the project's locked limits, with an empty build
folder, and built and signed off by ``make signoff``, which exited 0 after 15,276 s (4 hours
15 minutes, beside a CI run for part of it). The release bars (``make release``) were not
run in this session; R19 records them.

``make signoff`` built the base from synthesis to GDS, the three ECO revisions, the fast grade and
the dense derivative, and the hand-off views of all six, then ran for each the whole sign-off and
the project's own checks, scan shift, equivalence, hand-off timing and model checks:

=========  ==============  ===========================================================
Revision   Whole sign-off  Own checks, scan shift, equivalence, hand-off and models
=========  ==============  ===========================================================
base       PASS, 29        pass, 9 chains, hand-off within 20.3 ps, models within 20.3 ps
eco_a      PASS, 30        pass, 9 chains, both proofs equivalent, hand-off, models
eco_b      PASS, 30        pass, 9 chains, both proofs equivalent, hand-off, models
eco_ab     PASS, 30        pass, 9 chains, both proofs equivalent, hand-off, models
fast       PASS, 30        pass, 9 chains, both proofs equivalent, hand-off and models
                           within 18.1 ps, loop at least 188.7 ps, 300 ps reserve refused
dense      PASS, 30        pass (with spares and pins), 9 chains, proof equivalent,
                           hand-off and models within 20.3 ps, loop at least 205.6 ps
=========  ==============  ===========================================================

Each refusal case of the own checks was seen to fail for its reason (the frozen check refuses a
macro moved by 1 µm in each ECO revision, the model check refuses the typical model at SS). The
derivative's own refusals (outline, spares, pins) and its outline check's refusal of the base's
outline ran as well. The forward-loop figures of the revisions and the grade equal those of R14,
and the derivative's those of R16.

Not run in this session: ``make release`` (the sign-off's release bars on the six
configurations and the comparison of every final DEF with ``runs/final_databases.sha256``). It
ran in the next session in the same clone, and passed (R19).
