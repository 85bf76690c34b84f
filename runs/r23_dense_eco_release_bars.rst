R23: the release bars of the derivative's metal-only revisions, two side by side
================================================================================

The sign-off's release bars (``signoff run ... --release``) ran on the layouts of R20 to R22 at
commit ce6a490, through ``make release-config-NAME`` of ``signoff.mk``, which records each part's
wall time and peak memory. ``dense_eco_a`` and ``dense_eco_b`` ran side by side, and
``dense_eco_ab`` after them alone.

==============  ===========================  =========  ======================  =================
Revision        Verdict                      Wall time  Peak, all processes     Largest process
==============  ===========================  =========  ======================  =================
dense_eco_a     SIGNOFF PASS, 30 passed      2,262 s    21.4 GB                 7.2 GB
dense_eco_b     SIGNOFF PASS, 30 passed      2,413 s    21.5 GB                 7.2 GB
dense_eco_ab    SIGNOFF PASS, 30 passed      1,637 s    19.2 GB                 7.6 GB
==============  ===========================  =========  ======================  =================

Antenna, rebuilt, levels and faults were not applicable. Every figure of the three runs equals
that of the revision's whole sign-off (R20 to R22), the testbench's simulation time
apart, so two parts at once change no figure. Side by side each took about 1.5 times the wall
time of a run alone (1,448 and 1,702 s, with other work beside those too), and each peaked at
21.5 GB at most, so the two stayed within 43 GB of the machine's 47 GB, which bears out the limit
of two parts at once in ``signoff.mk``.

Not run: ``make signoff`` and ``make release`` over all nine configurations from a clean clone
(release 1.3).
