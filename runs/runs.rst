Runs
====

Every run that decided something has a record in this folder. Timing is at SS (0.63 V, 100 C),
at 983.04 MHz for the revisions and 1105.92 MHz for the fast grade, with 5% OCV, 10% on the
macros and 30 ps setup uncertainty. Before the clock tree the clocks are ideal and the
parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
   * - R01
     - 9694823
     - detailed placement
     - 50,872
     - +2.0
     - 0
     - −18.9
     - 0
     - not run
     - 20,209 core
   * - R02
     - 9694823
     - synthesis of one loop
     - +51 a lane
     - not run
     - not run
     - not run
     - not run
     - not run
     - +4.0 a lane

   * - R03
     - 4b7960d
     - detailed placement, scan stitched
     - 51,013
     - +13.0
     - 0
     - −8.6
     - 0
     - not run
     - 20,394 core
   * - R04
     - 70f87f8
     - routed, GDS, whole sign-off
     - 54,224
     - +50.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R05
     - b1bb1e4
     - eco_a: ECO A on R04, routed, GDS, whole sign-off
     - 54,372 (+150)
     - +50.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R06
     - b1bb1e4
     - eco_b: ECO B on R04, routed, GDS, whole sign-off
     - 54,266 (+50)
     - +50.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 20,394 core
   * - R07
     - afc45cf
     - eco_ab: ECO A then ECO B on R04, routed, GDS, whole sign-off
     - 54,408 (+194)
     - +50.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R08
     - afc45cf
     - base under the new locked limits, whole sign-off
     - 54,224
     - +50.4
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R09
     - 47776d2
     - release 1.0: all four revisions from a clean clone, whole sign-offs and release bars
     - 54,224 to 54,408
     - +50.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R10
     - e4eed31
     - the base's routed layout timed at the fast grade's clocks
     - 54,224
     - −62.6
     - not read
     - not timed
     - —
     - —
     - 20,394 core
   * - R11
     - e4eed31, 46b8802
     - fast grade: two routed layouts, refused by the frozen check
     - 57,332 (first)
     - +39.0, +20.7
     - not read
     - +9.4, +9.7 (FF)
     - 0
     - not judged
     - 22,196 die (first), 20,394 core (second)
   * - R12
     - 40e702c
     - fast grade: routed, GDS, whole sign-off
     - 57,459
     - +51.7
     - 0
     - +8.65 (FF)
     - 0
     - 0
     - 20,394 core
   * - R13
     - 27b5352
     - release 1.1: the four revisions and the fast grade from a clean clone, whole sign-offs and
       release bars
     - 54,224 to 57,459
     - +50.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R14
     - 8f5db4b
     - release 1.1 again, with timing models that carry the clock tree: the four revisions and
       the fast grade from a clean clone, whole sign-offs, model checks and release bars
     - 54,224 to 57,459
     - +50.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 20,394 core
   * - R15
     - 7d23825
     - dense derivative: three floorplans judged at placement and global route
     - 50,946 to 55,125
     - +38.7 (global route, trial 2), +28.3 (trial 3)
     - 0
     - −1.5, −5.3 (FF, before repair)
     - 0
     - not judged
     - 15,089 core
   * - R16
     - 7d23825
     - dense derivative: routed, GDS, whole sign-off
     - 55,106
     - +44.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,089 core, 16,234 die
   * - R17
     - see record
     - dense derivative: change A in metal only from the spares, a trial (routed, partial
       sign-off)
     - 55,106
     - +36.5 (router's extraction)
     - 0
     - +8.1 (FF, router's extraction)
     - 0
     - 0
     - 15,089 core, 16,234 die
   * - R18
     - e59bc5e
     - release 1.2, first part: the four revisions, the fast grade and the dense derivative from
       a clean clone, whole sign-offs and own checks; release bars not run
     - 54,224 to 57,459
     - +44.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,089 to 20,394 core
   * - R19
     - e59bc5e
     - release 1.2: the sign-off's release bars on all six configurations, in R18's clone, and
       every final DEF equal to its recorded sum
     - 54,224 to 57,459
     - +44.2
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,089 to 20,394 core
   * - R20
     - 58aadcd
     - dense_eco_a: change A in metal only from the derivative's spares, whole sign-off
     - 55,106
     - +44.2
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,089 core, 16,234 die
   * - R21
     - 58aadcd
     - dense_eco_b: change B in metal only from the derivative's spares, whole sign-off
     - 55,106
     - +44.1
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,089 core, 16,234 die
   * - R22
     - 58aadcd
     - dense_eco_ab: change B in metal only on dense_eco_a, whole sign-off
     - 55,106
     - +42.3
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 15,089 core, 16,234 die
   * - R24
     - ddffa0e
     - release 1.3, first part: the nine configurations from a clean clone, two at once, whole
       sign-offs and own steps (one listed miss, the spare proof's wrong-net refusal); release
       bars not run
     - 54,224 to 57,459
     - +42.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,089 to 20,394 core
   * - R26
     - f5eb42c
     - release 1.3, second part: the release bars of the nine configurations on R24's build, two
       at once, and every final DEF equal to its recorded sum
     - 54,224 to 57,459
     - +42.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,089 to 20,394 core
   * - R27
     - c063eca
     - the nine configurations from a clean clone, two at once, whole sign-offs and every own
       step passing; then the clock pins' offset (``make clock-offset``, at f247371)
     - 54,224 to 57,459
     - +42.3
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 15,089 to 20,394 core

The RTL is frozen at commit 4b7960d, the last change to ``rtl/``, after the whole sign-off of R04
passed on it. A later change to the RTL needs a reason from a report, a review or a failing test.

Records:

* `R01: first synthesis and placement <r01_first_placement.rst>`_
* `R02: trial synthesis of the ECO A loop <r02_eco_a_trial.rst>`_
* `R03: scan flops, the forward-loop margin and the choice of W <r03_scan_window.rst>`_
* `R04: clock trees, routing and the first whole sign-off <r04_routed_signoff.rst>`_
* `R05: ECO A on the routed base <r05_eco_a.rst>`_
* `R06: ECO B on the routed base <r06_eco_b.rst>`_
* `R07: both ECOs on the routed base <r07_eco_ab.rst>`_
* `R08: the base under the frozen outline goal <r08_base_outline_goal.rst>`_
* `R09: release run of 1.0 <r09_release_1_0.rst>`_
* `R10: the base's layout at the fast grade's clocks <r10_fast_plan.rst>`_
* `R11: two fast-grade layouts that the frozen check refused <r11_fast_rejected.rst>`_
* `R12: the fast grade, placed, routed and signed off <r12_fast_routed.rst>`_
* `R13: release run of 1.1 <r13_release_1_1.rst>`_
* `R14: release run of 1.1 with corrected timing models <r14_release_1_1.rst>`_
* `R15: floorplans of the dense derivative, judged at placement and global route <r15_dense_floorplans.rst>`_
* `R16: the dense derivative, routed and signed off <r16_dense_routed.rst>`_
* `R17: change A in metal only on the dense derivative, from its spares <r17_dense_eco_a_spares.rst>`_
* `R18: release run of 1.2, the sign-off from a clean clone <r18_release_1_2_signoff.rst>`_
* `R19: release run of 1.2, the release bars <r19_release_1_2.rst>`_
* `R20: dense_eco_a, change A in metal only on the dense derivative <r20_dense_eco_a.rst>`_
* `R21: dense_eco_b, change B in metal only on the dense derivative <r21_dense_eco_b.rst>`_
* `R22: dense_eco_ab, both changes in metal only on the dense derivative <r22_dense_eco_ab.rst>`_
* `R23: the release bars of the metal-only revisions, two side by side <r23_dense_eco_release_bars.rst>`_
* `R24: release run of 1.3, the sign-off of nine configurations from a clean clone, two at once <r24_release_1_3_signoff.rst>`_
* `R25: the spare proof with the unused spare flops taken out, in R24's clone <r25_spare_proof_take_out.rst>`_
* `R26: release run of 1.3, the release bars of nine configurations, two at once <r26_release_1_3.rst>`_
* `R27: the sign-off of nine configurations from a clean clone of c063eca, and the clock pins' offset <r27_clock_offset.rst>`_

``final_databases.sha256`` holds the sums of the nine final DEFs as signed off (the four
revisions, the fast grade, the dense derivative and its three metal-only revisions), written by ``make record-rebuilt`` or, for
a layout added alone, by ``sha256sum`` of its final DEF.
