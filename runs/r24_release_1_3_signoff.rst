R24: release run of 1.3, the sign-off of nine configurations from a clean clone, two at once
============================================================================================

What ran
--------

Commit ddffa0e was cloned into an empty folder beside a copy of the project's locked limits, with
an empty build folder and an empty ``HOME``, and ``make -j 2 signoff`` ran there on the 15-core,
47 GB machine with no other run beside it. It started at 23:08:51 UTC on 2026-12-24 and exited
with status 2 after 13,692 s (3 hours 48 minutes 12 seconds), because one part failed one step, the
listed miss below. Every other step of every part passed.

The run first built, one after another, what several configurations read: synthesis, the macro
views, the revisions' patched sources and syntheses, the base to GDS, ``eco_a``, the dense
derivative and ``dense_eco_a``. That took 533 s. Then ``signoff.mk`` ran the nine configurations as
parts, two at once, each part a serial make of its own layout (where no other part starts from
it), its hand-off views, ``signoff run CONFIG --out build/signoff/NAME`` and its own steps. The
three metal-only revisions each waited for the base's revision of the same change, whose proof
folder their proof reads. The fan-out took 13,159 s; its parts add up to 24,922 s one after
another. The summary line, as printed::

    signoff part base             2905 s  peak  21.5 GB (largest process 6.7 GB)  base pass
    signoff part eco_a            2538 s  peak  22.2 GB (largest process 8.0 GB)  eco_a pass
    signoff part eco_b            2837 s  peak  19.7 GB (largest process 8.1 GB)  eco_b pass
    signoff part eco_ab           3003 s  peak  20.9 GB (largest process 7.6 GB)  eco_ab pass
    signoff part fast             2732 s  peak  20.2 GB (largest process 8.0 GB)  fast pass
    signoff part dense            3250 s  peak  21.7 GB (largest process 7.2 GB)  dense pass
    signoff part dense_eco_a      2558 s  peak  18.7 GB (largest process 8.5 GB)  dense_eco_a fail: equivalence-spares-refuses-net-dense_eco_a
    signoff part dense_eco_b      2607 s  peak  18.7 GB (largest process 7.2 GB)  dense_eco_b pass
    signoff part dense_eco_ab     2492 s  peak  18.5 GB (largest process 7.7 GB)  dense_eco_ab pass
    signoff summary: 8 of 9 configurations passed (failed: dense_eco_a); fan-out wall 13159 s with 2 at once, 24922 s of parts one after another; largest part peak 22.2 GB (eco_a)

A part's peak is that of its own process tree, in GiB (``scripts/measure.py``). The machine's
used memory, read by ``free`` every 15 s outside the project for the whole run, peaked at 39,476
MiB (38.6 GiB) at 23:25:40 UTC, while ``base`` and ``eco_a`` ran side by side, and averaged
13,420 MiB; a peak shorter than 15 s could have been missed. Release 1.2's ``make signoff``, with
six configurations one after another, took 15,276 s (R18).

Whole sign-offs
---------------

Each ``signoff run`` gave SIGNOFF PASS, with an empty ``not_run`` list in its ``report.json``::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures read from each run's ``report.json`` (functional mode; the shift mode's worst hold at FF
equals the functional one in every configuration). They equal those of R19 for the six
configurations of release 1.2 and those of R20 to R22 for the metal-only revisions:

=============  =========  =========  ========  =======  ========  =========  =========
Configuration  Setup SS   Hold SS    Hold FF   IR drop  Placed    Die (µm²)  Power
                                                        cells                (mW)
=============  =========  =========  ========  =======  ========  =========  =========
base           +50.4 ps   +29.7 ps   +9.0 ps   1.05%    54,224    21,721.3   31.23
eco_a          +50.4 ps   +29.7 ps   +9.0 ps   1.05%    54,372    21,721.3   31.24
eco_b          +50.2 ps   +29.7 ps   +8.2 ps   1.05%    54,266    21,721.3   31.24
eco_ab         +50.2 ps   +29.7 ps   +8.0 ps   1.05%    54,408    21,721.3   31.26
fast           +51.7 ps   +31.4 ps   +8.65 ps  1.23%    57,459    21,721.3   36.72
dense          +44.2 ps   +28.0 ps   +8.2 ps   1.52%    55,106    16,233.7   31.16
dense_eco_a    +44.2 ps   +28.0 ps   +8.2 ps   1.52%    55,106    16,233.7   31.18
dense_eco_b    +44.1 ps   +27.9 ps   +8.2 ps   1.52%    55,106    16,233.7   31.17
dense_eco_ab   +42.3 ps   +27.9 ps   +8.2 ps   1.52%    55,106    16,233.7   31.18
=============  =========  =========  ========  =======  ========  =========  =========

The power is the whole workload run's, macros included. The latency is 156 cycles in all nine.

Own steps
---------

Read from each part's log (``build/signoff/parts/NAME.log``):

* scan shift: all 9 chains passed in all nine configurations;
* hand-off timing within 20.3 ps of the sign-off in 4 cases (18.1 ps for ``fast``), and the model
  check's 958 port figures within the same bound at SS and FF, in all nine; the model check's
  refusal of the typical model at SS ran in ``base``;
* equivalence: both steps equivalent (exit 0) in each ECO revision and each metal-only revision,
  both proofs of ``fast`` and the final-netlist proof of ``dense``; the base's part runs no proof
  (its proofs of the synthesized and placed netlists are steps of ``make ci``);
* the frozen check's refusal of a macro moved by 1 µm in the six revisions that freeze a layout;
  the derivative's refusals (outline, clock tree, Vt mix, idle power, reset, spares, pins) and
  the outline check's refusal of the base's outline; the fast grade's refusal of a 300 ps loop
  reserve;
* new flops on existing leaf clock nets of their domain: 4 of 4, 16 of 16 and 20 of 20 in
  ``dense_eco_a``, ``dense_eco_b`` and ``dense_eco_ab``, and the check's refusal of a new flop on
  another domain's leaf;
* forward-loop slack into ``e_value``, lanes 0 to 3, in ps: ``dense_eco_a`` 240.6, 138.4, 161.6,
  165.5; ``dense_eco_ab`` 240.6, 138.4, 161.0, 164.9; ``dense_eco_b`` 284.6, 217.0, 205.0, 238.4;
  equal to R20 to R22.

Listed miss: in the part ``dense_eco_a``, ``equivalence-spares-refuses-net-dense_eco_a`` failed as
in R20. Its bad input (``spare_lane0_3_0``: A1 moved to the net of its B1) made the spare proof fail,
but undecided (exit 2), where the target asks for not equivalent. Its other refusal, an unused
spare flop that a gate reads, passed. No other step of any part failed.

Final databases
---------------

``sha256sum -c runs/final_databases.sha256`` in the clone, after the run, gave OK for all nine
final DEFs: the base, ``eco_a``, ``eco_b``, ``eco_ab``, ``fast``, ``dense``, ``dense_eco_a``,
``dense_eco_b`` and ``dense_eco_ab``. The run's layouts are therefore those signed off in R04 to
R07, R12, R14, R16 and R20 to R22, and their pictures stand in those records; this run drew no new
one.

Not run
-------

``make release`` (the release bars of the nine configurations, two at once, and ``make
check-rebuilt``) did not run in this session: at the two-at-once pace of R23 it takes about
three hours, which did not fit before the session's end. It is to run in the same clone on the
same build folder, as R19 followed R18. Release 1.3 is not declared until it passes and the miss
above is either mended or listed in the declaration.

The miss was mended afterwards: at 5fc6833 the spare proof takes the unused spare flops out of its
copy, and in this clone the three spare proofs and both refusals then passed (R25).
