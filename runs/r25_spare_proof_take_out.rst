R25: the spare proof with the unused spare flops taken out, in R24's clone
==========================================================================

Why
---

In R20 and again in R24, ``make equivalence-spares-refuses-net-dense_eco_a`` failed: its bad
input, the final ``dense_eco_a`` netlist with the A1 input of ``spare_lane0_3_0`` (an AO32 of
lane 0) moved to the net of its B1, left the spare proof undecided (exit 2) where the target asks
for not equivalent. The prover's diagnosis named the 64 unused spare flops as registers without
partner, 63 compare points resting on them not compared in full, and no run that carried the
difference to a port. The unused spare flops were left in the proof's copy for the prover, while
``scripts/proof_netlist.py`` already refused a copy unless each of them had its data input on its
group's tie net, its scan enable on the ``scan_en`` tree and its output on scan inputs alone, that
is, unobservable with ``scan_en`` held at 0, as the proof holds it. Its option
``--take-out-unused`` takes them out after those checks and ties the pins that they fed to 0.

Commit 5fc6833 makes that option the proof's default. Its diff against ddffa0e, R24's commit,
changes that option and its comments in the tools' make include, and documents; no layout, no
sign-off configuration and no other step.

What ran
--------

First in the working build, then in R24's clone moved to 5fc6833 (``git pull --ff-only``), on
R24's build folder, with an empty ``HOME``: ``make`` of the five steps whose recipe changed, each
with the same files taken as built (``-o``) as a part of ``make signoff`` takes, one after
another. In the clone this took 400 s, from 03:19:40 UTC on 2026-12-25:

================================================  ==============================================
Step                                              Result in the clone
================================================  ==============================================
``equivalence-dense_eco_a``                       both steps equivalent (exit 0); 4 spare flops
                                                  renamed, 64 unused taken out, 63 pins tied
``equivalence-dense_eco_b``                       both steps equivalent (exit 0); 16 renamed, 52
                                                  taken out, 51 pins tied, 12 clock gates renamed
``equivalence-dense_eco_ab``                      both steps equivalent (exit 0); 20 renamed, 48
                                                  taken out, 47 pins tied, 12 clock gates renamed
``equivalence-spares-refuses-net-dense_eco_a``    pass: not equivalent (exit 1), the difference
                                                  at the output port ``m_env_tdata[12]``
``equivalence-spares-refuses-flop-dense_eco_a``   pass: the copy is refused before the proof,
                                                  ``spare_lane0_6_9``'s QN drives a NOR2 input
================================================  ==============================================

The working build gave the same verdicts. ``sha256sum -c runs/final_databases.sha256`` in the
clone afterwards gave OK for all nine final DEFs, so no layout was built again.

With this, every step of every part of R24's ``make signoff`` has passed on that build: the eight
parts that passed in R24, whose inputs 5fc6833 does not change, and the five steps above, the
only ones whose recipe it changes. The other steps of the part ``dense_eco_a`` (its whole sign-off,
own checks, scan shift, hand-off and model checks, loop slack) passed in R24 and read nothing
that changed. ``make signoff`` itself was not run again at 5fc6833.

The second bad input
--------------------

The second bad input tried by hand in R20, lane 0's ``rose`` spare (``spare_lane0_7_0``) with its
data input moved to the net of its own scan input, was written again by hand into a copy of the
final ``dense_eco_a`` netlist and proved in the working build with the spares taken out (``make
spare-proof-of-bad-input``, 116 s). The proof failed on it, but still undecided (exit 2): the
prover now names ``u_lane0.u_env.u_fall.rose`` as the register that differs, but only under a
pairing of registers that it guessed, and found no run that carries the difference to a port.
This input is not a committed test. It stays a weakness of the spare proof: a wrong net on a new
flop's own input is caught by the proof only as undecided, which fails the proof's target all the
same, since only exit 0 passes.

Not run
-------

``make release`` was not run.
