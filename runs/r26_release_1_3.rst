R26: release run of 1.3, the release bars of nine configurations, two at once
=============================================================================

What ran
--------

This run continues R24 and R25 in the same clone, on the same build folder, with the same ``HOME``
(empty at R24's start; it then held only a ``.local`` folder of 16 KiB) and no other run on the
15-core, 47 GB machine. R24 ran ``make -j 2 signoff`` there at ddffa0e; R25 moved the clone to
5fc6833 and ran again the five steps whose recipe that commit changed. Here the clone was moved to
f5eb42c (``git pull --ff-only``), whose diff against 5fc6833 holds documents and records only, and
``make -j 2 release`` ran from 04:01:05 UTC on 2026-12-25. It exited 0 after 8,778 s (2 hours 26
minutes 18 seconds).

``make release`` ran ``signoff run CONFIG --release --out build/signoff/release_NAME`` on the nine
configurations as parts of ``signoff.mk``'s fan-out, two at once, with no order between them, since
each reads only what ``make signoff`` built. It then checked that ``runs/final_databases.sha256``
lists every final DEF and ran ``make check-rebuilt``. The summary and the sums, as printed::

    release part release_base     1580 s  peak  20.1 GB (largest process 6.7 GB)  release_base pass
    release part release_eco_a    1715 s  peak  20.2 GB (largest process 8.7 GB)  release_eco_a pass
    release part release_eco_b    1887 s  peak  17.9 GB (largest process 8.0 GB)  release_eco_b pass
    release part release_eco_ab   1814 s  peak  22.4 GB (largest process 7.7 GB)  release_eco_ab pass
    release part release_fast     1916 s  peak  21.1 GB (largest process 7.7 GB)  release_fast pass
    release part release_dense    1863 s  peak  20.9 GB (largest process 7.6 GB)  release_dense pass
    release part release_dense_eco_a   1861 s  peak  21.3 GB (largest process 7.1 GB)  release_dense_eco_a pass
    release part release_dense_eco_b   2009 s  peak  19.9 GB (largest process 7.2 GB)  release_dense_eco_b pass
    release part release_dense_eco_ab   1531 s  peak  17.9 GB (largest process 8.2 GB)  release_dense_eco_ab pass
    release summary: 9 of 9 configurations passed; fan-out wall 8777 s with 2 at once, 16176 s of parts one after another; largest part peak 22.4 GB (release_eco_ab)
    sha256sum --check runs/final_databases.sha256
    build/final/terrapin_cfr.def: OK
    build/rev/eco_a/final/terrapin_cfr.def: OK
    build/rev/eco_b/final/terrapin_cfr.def: OK
    build/rev/eco_ab/final/terrapin_cfr.def: OK
    build/fast/final/terrapin_cfr.def: OK
    build/dense/final/terrapin_cfr.def: OK
    build/dense/eco_a/final/terrapin_cfr.def: OK
    build/dense/eco_b/final/terrapin_cfr.def: OK
    build/dense/eco_ab/final/terrapin_cfr.def: OK
    make -j 2 release exit 0 in 8778 s

A part's peak is that of its own process tree, in GiB. The machine's used memory, read by
``free`` every 15 s outside the project for the whole run (585 samples), peaked at 39,539 MiB
(38.6 GiB) at 04:36:24 UTC, while ``base`` and ``eco_a`` ran side by side, and averaged 21,221
MiB; a peak shorter than 15 s could have been missed. The last part, ``dense_eco_ab``, ran alone.
Release 1.2's ``make release``, six configurations one after another, took 8,499 s (R19); here
nine took 8,778 s, against 16,176 s for the same parts one after another.

Release bars
------------

Each release run's verdict, as its log ends::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` has ``release`` set and an empty ``not_run`` list, and each run's record
check, which compares its figures with ``runs/signoff.csv``, passed (23 items for the base, the
grade and the derivative, 25 for each revision). ``signoff/pending`` is empty. The kit has no
antenna rules, no view is committed for ``rebuilt`` to compare, no macro is a hardened block of
the project for ``levels``, and no project fault is listed for ``faults``; the base freezes
nothing.

Every figure of each release report was compared, by a script outside the project, with the
``report.json`` of the same configuration's whole sign-off in R24. In all nine, one figure
differs, ``rtl_simulation_s``, the simulator's own run time (0.43 to 0.78 s); the other 109 to 116
figures are equal. So the table of R24 stands for this run too:

=============  =========  =========  ========  =======  ========  =========  =========  ========
Configuration  Setup SS   Hold SS    Hold FF   IR drop  Placed    Die (µm²)  Power      Part
                                                        cells                (mW)       (s)
=============  =========  =========  ========  =======  ========  =========  =========  ========
base           +50.4 ps   +29.7 ps   +9.0 ps   1.05%    54,224    21,721.3   31.23      1,580
eco_a          +50.4 ps   +29.7 ps   +9.0 ps   1.05%    54,372    21,721.3   31.24      1,715
eco_b          +50.2 ps   +29.7 ps   +8.2 ps   1.05%    54,266    21,721.3   31.24      1,887
eco_ab         +50.2 ps   +29.7 ps   +8.0 ps   1.05%    54,408    21,721.3   31.26      1,814
fast           +51.7 ps   +31.4 ps   +8.65 ps  1.23%    57,459    21,721.3   36.72      1,916
dense          +44.2 ps   +28.0 ps   +8.2 ps   1.52%    55,106    16,233.7   31.16      1,863
dense_eco_a    +44.2 ps   +28.0 ps   +8.2 ps   1.52%    55,106    16,233.7   31.18      1,861
dense_eco_b    +44.1 ps   +27.9 ps   +8.2 ps   1.52%    55,106    16,233.7   31.17      2,009
dense_eco_ab   +42.3 ps   +27.9 ps   +8.2 ps   1.52%    55,106    16,233.7   31.18      1,531
=============  =========  =========  ========  =======  ========  =========  =========  ========

Functional mode; the shift mode's worst hold at FF equals the functional one in every
configuration. The latency is 156 cycles and the rate 4 samples a cycle in all nine. The power is
the whole workload run's, macros included.

The layouts are the same files as in R04 to R07, R12, R16 and R20 to R22 (the sums above), so
their pictures stand in those records; this run drew no new one.

The metal-only revisions' parts again
-------------------------------------

R24's part ``dense_eco_a`` failed one step, and the three metal-only revisions' proofs are the
only steps that read the option changed at 5fc6833. So after ``make release``, in the same clone at
f5eb42c, the parts of ``dense_eco_a``, ``dense_eco_b`` and ``dense_eco_ab`` ran again whole, two at
once, through ``signoff.mk``'s fan-out as ``make -j 2 signoff`` runs them (``make -f signoff.mk
-j2 fanout FANOUT_TARGET=signoff-config FANOUT_PARTS="dense_eco_a dense_eco_b dense_eco_ab"``),
from 06:27:54 UTC. R24's part logs were copied aside first, since a part writes its log again::

    recheck part dense_eco_a      2272 s  peak  17.7 GB (largest process 7.1 GB)  dense_eco_a pass
    recheck part dense_eco_b      2114 s  peak  20.7 GB (largest process 7.4 GB)  dense_eco_b pass
    recheck part dense_eco_ab     1796 s  peak  19.2 GB (largest process 8.5 GB)  dense_eco_ab pass
    recheck summary: 3 of 3 configurations passed; fan-out wall 3911 s with 2 at once, 6182 s of parts one after another; largest part peak 20.7 GB (dense_eco_b)

Every step of each part ran: its whole sign-off, own checks and their refusals, scan shift, both
proof steps, the hand-off timing check, the timing model check and the loop report, and in
``dense_eco_a`` both refusals of the spare proof. The hand-off views were up to date from R24 (their
inputs did not change), so the views step ran only their check. From the parts' logs::

    SIGNOFF PASS terrapin_cfr_dense_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    spare proof refuses a spare on a wrong net: Verdict: NOT-EQUIVALENT (exit 1), difference for PO: m_env_tdata[12]
    spare proof refuses an unused spare flop that a functional pin reads: FAIL spare_lane0_6_9: unused spare flop's QN (scan_link_1_1034) drives spare_lane1_5_9/B (NOR2x1_ASAP7_75t_L), not a scan input

Both proof steps ended equivalent (exit 0) in each of the three; scan shift passed all 9 chains;
new flops on existing leaf clock nets 4 of 4, 16 of 16 and 20 of 20; the forward loop into
``e_value``, lanes 0 to 3, read as in R24 (``dense_eco_a`` 240.6, 138.4, 161.6, 165.5 ps;
``dense_eco_b`` 284.6, 217.0, 205.0, 238.4 ps; ``dense_eco_ab`` 240.6, 138.4, 161.0, 164.9 ps). The
three whole sign-offs' figures equal the release bars' above but for ``rtl_simulation_s``. The
machine's used memory, sampled as above, peaked at 37,282 MiB (36.4 GiB).

The ECO stage's refusal, added after the release
------------------------------------------------

The ECO stage stops where the spares lack a cell that a change needs, but no run had shown it
stopping. After the release, ``make dense-eco-refuses-no-spare`` was added as a step of
``dense_eco_a``'s part, and run in the working build at commit 901a414 plus that change. Its bad
input, written by ``tests/eco_spares_taken.tcl``, is a copy of the derivative's final database
whose 68 spare flops all hold their data input on a net of their own, as an earlier change leaves
a spare flop that it took. Change A's stage on it, as printed (9 s)::

    eco test: 68 spare flops taken off their tie nets, 756 spare gates left as they were
    ECO stage refuses change A with no free spare flop: 4 lines, 4 flops lacking, nothing written
    eco: lacks 1 free spare cell of SDFHx1 near 73.4 19.0 um
    eco: lacks 1 free spare cell of SDFHx1 near 77.8 77.8 um
    eco: lacks 1 free spare cell of SDFHx1 near 64.8 107.3 um
    eco: lacks 1 free spare cell of SDFHx1 near 66.1 158.0 um

The step was seen to fail twice: with ``ECO_REFUSAL_FLOPS=3`` it failed on the count ("named 4
lacking spare flops, not 3"), and the same stage on the unchanged start, run by hand into a
folder of its own, carried change A (exit 0), where the step's first test fails, with a final DEF
equal to ``dense_eco_a``'s recorded sum. The release run did not include this step.

What 1.3 is
-----------

Release 1.3 is commit f5eb42c. Its ``make signoff`` ran at ddffa0e (R24), whose only difference
from f5eb42c outside documents and records is the spare proof's option in the tools' make include
(5fc6833). R24 signed off all nine configurations and passed every own step but the spare proof's
refusal of a spare on a wrong net, which that option mends. The steps that read the option ran
again at 5fc6833 (R25) and passed. ``make release`` ran at f5eb42c (this run), and after it the
three metal-only revisions' parts, ``dense_eco_a`` among them, ran again whole at f5eb42c with every
step passing (above). Commits after f5eb42c change no file that ``make signoff`` or ``make
release`` builds a layout or a sign-off from; one adds the ECO stage's refusal above as a new step
of ``dense_eco_a``'s part.

Not run or not judged here: no single ``make signoff`` from a clean checkout ran at f5eb42c with
every step passing; the release rests on R24, R25 and this run in one clone, as described above.
The DRC deck's markers in the rules that stock blocks also break, and the windows that the deck's
sampling left out, are not judged. Figures through the macros rest on their typical-only views and
the specification's macro power, so they are estimates. The timing models were checked against
the block's flat timing under the project's own boundary constraints; no real top level was
timed.
