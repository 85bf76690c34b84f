R27: the sign-off of nine configurations from a clean clone of c063eca, and the clock pins' offset
====================================================================================================

What ran
--------

Commit c063eca was cloned into an empty folder beside a copy of the project's locked limits, with
an empty build folder and an empty ``HOME``, and ``make -j 2 signoff`` ran there on the 15-core,
47 GB machine from 15:21:40 UTC on 2026-12-25. Beside it ran only single timing sessions, four
threads each: the preliminary offset figures below and trials of their script, which read the
clone's views and sign-off folders and wrote outside the clone. It exited 0 after 7,553 s (2 hours 5 minutes 53 seconds). c063eca differs from
f5eb42c, at which release 1.3 is declared, only in documents, records and one added step of
``dense_eco_a``'s part (``make dense-eco-refuses-no-spare``); the layouts and the sign-off's
inputs are those of the release.

The shared inputs took 216 s, then the nine parts ran two at once. The summary, as printed::

    signoff part base             1467 s  peak  19.7 GB (largest process 6.2 GB)  base pass
    signoff part eco_a            1480 s  peak  21.0 GB (largest process 8.8 GB)  eco_a pass
    signoff part eco_b            1488 s  peak  19.5 GB (largest process 8.4 GB)  eco_b pass
    signoff part eco_ab           1473 s  peak  19.4 GB (largest process 8.8 GB)  eco_ab pass
    signoff part fast             1624 s  peak  23.1 GB (largest process 8.8 GB)  fast pass
    signoff part dense            1711 s  peak  17.7 GB (largest process 8.2 GB)  dense pass
    signoff part dense_eco_a      1529 s  peak  18.1 GB (largest process 8.5 GB)  dense_eco_a pass
    signoff part dense_eco_b      1462 s  peak  21.4 GB (largest process 7.7 GB)  dense_eco_b pass
    signoff part dense_eco_ab     1230 s  peak  18.4 GB (largest process 8.3 GB)  dense_eco_ab pass
    signoff summary: 9 of 9 configurations passed; fan-out wall 7337 s with 2 at once, 13464 s of parts one after another; largest part peak 23.1 GB (fast)

Every step of every part passed, the three refusals of the spare proof and of the ECO stage
included. A part's peak is that of its own process tree, in GiB. The machine's used memory, read
by ``free`` every 15 s for the whole run (505 samples), peaked at 39,213 MiB (38.3 GiB) at
15:29:55, while ``base`` and ``eco_a`` ran side by side, and averaged 13,970 MiB.

A first start of the same run at 14:55 was stopped after 26 minutes, with ``base`` and ``eco_a``
past their sign-off runs, because no copy of the locked limits stood beside that clone, so that
the lock check was not applicable; the clone was made again with the copy and an empty ``HOME``.

Sign-off
--------

Each ``signoff run`` gave SIGNOFF PASS, with ``verdict`` PASS and an empty ``not_run`` list in its
``report.json``::

    SIGNOFF PASS terrapin_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_a: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS terrapin_cfr_dense_eco_ab: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-rebuilt`` in the clone afterwards gave OK for all nine final DEFs against
``runs/final_databases.sha256``. All 201 figures of ``runs/signoff.csv`` equal those of the nine
``report.json`` files to the six significant digits that the file keeps: worst setup at SS +42.3
ps (``dense_eco_ab``) and worst hold at FF +8.0 ps (``eco_ab``), as in R24.

Offset of the two clock pins
----------------------------

The clone was then moved to f247371 (``git pull --ff-only``), which adds ``make clock-offset``
and changes nothing that a layout or a sign-off reads, and ``make clock-offset
clock-offset-refuses`` ran there on the views and sign-off folders above. It exited 0 after 328 s
and rebuilt nothing. For each configuration, one timing session a corner on the hand-off netlist
and parasitics, with the hand-off constraints of functional operation, finds the least setup and
hold slack of the register paths from ``clk_in`` to ``clk_dfe`` and back. No path runs from
``clk_dfe`` to ``clk_in`` in any configuration. The offsets, as printed (ps; ``ahead`` is the hold
slack, ``behind`` the setup slack)::

    offset base SS ahead 110.3 behind 203.9 TT ahead 70.2 behind 464.7 FF ahead 49.2 behind 606.7
    offset eco_a SS ahead 110.3 behind 203.9 TT ahead 70.2 behind 464.7 FF ahead 49.2 behind 606.7
    offset eco_b SS ahead 110.2 behind 204.0 TT ahead 70.1 behind 464.8 FF ahead 49.2 behind 606.7
    offset eco_ab SS ahead 110.2 behind 203.5 TT ahead 70.1 behind 464.4 FF ahead 49.2 behind 606.5
    offset fast SS ahead 72.5 behind 194.9 TT ahead 43.8 behind 409.9 FF ahead 27.2 behind 531.1
    offset dense SS ahead 99.2 behind 233.9 TT ahead 60.7 behind 484.4 FF ahead 40.2 behind 619.0
    offset dense_eco_a SS ahead 99.2 behind 233.9 TT ahead 60.7 behind 484.4 FF ahead 40.2 behind 619.0
    offset dense_eco_b SS ahead 99.0 behind 199.8 TT ahead 60.4 behind 458.0 FF ahead 39.9 behind 602.5
    offset dense_eco_ab SS ahead 98.9 behind 219.7 TT ahead 60.4 behind 473.2 FF ahead 39.9 behind 612.5
    offset table refuses: FAIL base FF: a crossing slack is negative, so no offset is allowed
    offset table refuses: FAIL build/views/base/crossing_refused/func_FF.log: no line for clk_in->clk_dfe hold

Every hold limit is the capture toggle of one lane into the gearbox's ``toggle_seen``; every setup
limit is the same toggle into ``hold_off`` of the lane's registers, into the parser (``fast``) or
into ``spare_tile_9_3_8``, a spare flop that change B took (``dense_eco_b``). The base's hold at
FF, as the timer reports it::

    Startpoint: u_lane2.u_in_capture.toggle$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_in)
    Endpoint: u_lane2.u_gearbox.toggle_seen$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_dfe)
     139.3  139.3   clock network delay (propagated)
      42.0  181.3 ^ u_lane2.u_in_capture.toggle$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      11.5  192.8 v _064460_/Y (INVx1_ASAP7_75t_R)
      19.3  212.1 v hold4109/Y (BUFx4_ASAP7_75t_R)
     151.1  151.1   clock network delay (propagated)
       8.0  159.1   clock uncertainty
       3.7  162.8   library hold time
            49.2   slack (MET)

The sign-off's reports do not list these paths, since other paths are worse in each group. To show
that the timer gives the sign-off's figures, each session also finds the worst register-to-register
setup and hold path into ``clk_dfe``, and ``scripts/clock_offset.py`` prints it beside the first
register-to-register path of group ``clk_dfe`` in the sign-off's own report of that corner. In all
nine configurations the four comparisons that the reports allow (setup at SS, hold at SS, TT and
FF) have the same start, end and slack, for example in the base::

    # func SS setup: here +50.4 ps u_lane0.u_lane_regs.threshold[0]$_SDFFE_PP1P_ -> u_lane0.u_front.u_clip_div.g_stage[1].remainder_in[1]$_DFF_P_; signed off +50.4 ps (same path)
    # func FF hold: here +9.2 ps u_lane1.u_lane_regs.hold_off[3]$_SDFFE_PP0P_ -> u_lane1.u_env.u_shaper.u_table.address[1]$_DFF_P_; signed off +9.2 ps (same path)

At TT and FF the sign-off's setup reports hold only port and reset paths, so setup there is not
compared (18 of 54 comparisons).

How the timer was chosen
~~~~~~~~~~~~~~~~~~~~~~~~

A first script read both modes. In shift mode the sign-off reports, for the fast grade at FF, a
hold of 10.1 ps from ``beat[30]`` of the capture to the data input of the gearbox's scan flop
``first[30]``, a check that the scan flop's library makes only under ``scan_en`` = 0. The project's
timer, and the other open timer of the machine, drop that check under the case ``scan_en`` = 1 and
report 27.2 ps there, while the router's timer keeps it (10.2 ps) but gives 50.0 ps for the base's
worst register setup at SS, which the sign-off reports as 50.4 ps, and 200.2 ps for the crossing's
setup at SS, against 203.9 ps from the project's timer. The step therefore
reads functional mode only, with the project's timer, whose figures equal the sign-off's above; the
integration notes give no offset for shift mode. The same script first read every release of the
kit's libraries, as the flow's own scripts do; it now reads the earliest of each, as the sign-off
does.

The two clocks' mean arrivals at the registers, from each ``report.json``, differ by 11.9, 10.6 and
8.2 ps at SS, TT and FF in the base (``clk_in`` later), by at most 11.9 ps in any configuration,
and by 3.1 ps the other way in the fast grade at SS.
