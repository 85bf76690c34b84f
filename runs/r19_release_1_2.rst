R19: release run of 1.2, the release bars
==========================================

What ran
--------

This run continues R18 in the same clone of commit e59bc5e: ``make signoff`` had built and signed
off the four revisions of 1.0, the fast grade and the dense derivative from an empty build folder
and exited 0 after 15,276 s. The session that ran it ended before ``make release``. In this
session ``make release`` ran in that clone, at the same commit and on the same build folder, with
an empty ``HOME``, and exited 0 after 8,499 s (2 hours 21 minutes 39 seconds). The first attempt
was stopped at the end of the previous session, 645 s into the base's release run, before its
verdict, in the base's release folder, which the run here emptied and wrote again. The final
DEFs were then compared with their recorded sums (below).

``make release`` ran ``signoff run CONFIG --release`` on the six configurations, one after
another, each into ``build/signoff/release_NAME``, and then ``make check-rebuilt``::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/final/terrapin_cfr.def: OK
    build/rev/eco_a/final/terrapin_cfr.def: OK
    build/rev/eco_b/final/terrapin_cfr.def: OK
    build/rev/eco_ab/final/terrapin_cfr.def: OK
    build/fast/final/terrapin_cfr.def: OK
    build/dense/final/terrapin_cfr.def: OK
    make release exit 0 in 8499 s

Each release report has ``release`` set and an empty ``not_run`` list. Each run's record check
compared its figures with ``runs/signoff.csv`` and passed. ``signoff/pending`` is empty. The kit has
no antenna rules, no view is committed for ``rebuilt`` to compare, no macro is a hardened block
of the project for ``levels``, and no project fault is listed for ``faults``; the base freezes
nothing.

Figures
-------

Read from each release run's ``report.json``. They equal those of R04 to R07, R12, R14 and R16:

=========  ==========  ==========  ==========  ========  ===========  ================  ========
Revision   Setup SS    Hold SS     Hold FF     IR drop   Placed       Die (µm²)         Run (s)
           (func)      (func)      (func)                cells
=========  ==========  ==========  ==========  ========  ===========  ================  ========
base       +50.4 ps    +29.7 ps    +9.0 ps     1.05%     54,224       21,721.3          1,346
eco_a      +50.4 ps    +29.7 ps    +9.0 ps     1.05%     54,372       21,721.3          1,384
eco_b      +50.2 ps    +29.7 ps    +8.2 ps     1.05%     54,266       21,721.3          1,424
eco_ab     +50.2 ps    +29.7 ps    +8.0 ps     1.05%     54,408       21,721.3          1,415
fast       +51.7 ps    +31.4 ps    +8.65 ps    1.23%     57,459       21,721.3          1,343
dense      +44.2 ps    +28.0 ps    +8.2 ps     1.52%     55,106       16,233.7          1,467
=========  ==========  ==========  ==========  ========  ===========  ================  ========

The run time is the last check's time in each run (``rtl``). The shift mode's worst hold equals
the functional mode's in every configuration. The whole workload run reads 31.2 mW (base, ECO
revisions and dense) and 36.7 mW (fast), macros included. The ECO goals read as in R05 to R07:
150, 50 and 194 cells added or resized, none moved.

The layouts are the same files as in R04 to R07, R12 and R16, so their pictures stand
(``r04_routed.png``, ``r05_eco_a.png`` to ``r07_eco_ab.png``, ``r12_fast_routed.png``,
``r16_dense_routed.png``).

What 1.2 is
-----------

Release 1.2 is commit e59bc5e. Its later commits change no file that ``make signoff`` or ``make
release`` builds a layout or a sign-off from: ea6a1b6 corrects the report stage's count of scan
chains (a figure of the flow's own summary, which read 0 in every layout at e59bc5e), cd22382 adds
the trial of change A in metal only on the derivative (R17), whose target and configuration are
outside ``make signoff`` and ``make release``, and the rest are documents and records.

Not run or not judged here: the trial of R17 has no whole sign-off. The DRC deck's markers in the
rules that stock blocks also break, and the windows that the deck's sampling left out, are not
judged. Figures through the macros rest on their typical-only views and the specification's
macro power, so they are estimates. The timing models were checked in R18 against the block's
flat timing under the project's own boundary constraints; no real top level was timed.
