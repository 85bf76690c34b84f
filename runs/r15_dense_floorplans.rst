R15: floorplans of the dense derivative, judged at placement and global route
=============================================================================

The derivative's core of 1607 sites by 644 rows (64.86% starting utilization, die 16,233.7 µm²)
was built with the base's synthesized netlist and pins spread over the shorter edges, and each
floorplan below was judged at global placement or global route before routing. The channel of
trial 2 was taken out of the flow again, and commit 7d23825 holds trial 3's settings. The figures
come from the stages' logs and summaries and from ``scripts/region_density.py`` on the layouts.

Trial 1: the base's keep-outs and padding
-----------------------------------------

The first trial changed only the utilization and kept the base's 10 µm keep-outs at the macros'
pin edges, its one-site padding on each side of every cell and its placement density. It did not
fit: the placement after scan stitching stopped with::

    [INFO LPN-0111] In region top-level: the cells, with padding, take 9762.93 um^2, and the rows
    have 9675.71 um^2 beside taps, fixed cells and blockages: 87.22 um^2 are lacking
    [ERROR GPL-0301] Utilization 100.901 % exceeds 100% in region top-level.

The padding takes about 1,480 µm² (the same cells without it take 8,288 µm²) and the twelve
10 µm keep-outs 2,704 µm², together over a quarter of the rows. Neither is needed at that
size in the base's layout, whose 10 µm strips hold 2.4% cells and take at most 18.3% of M4.

Trial 2: 3 µm keep-outs with a channel of limited density
---------------------------------------------------------

The keep-outs were cut to 3 µm with a further 5 µm at a density limit of 60%, padding 0 and a
target density of 0.75. Placement and routing closed on the first try, and the spares were then
added (run R16 describes them). The channel did not work as meant: the placer left it almost
empty, and the rest of the lane bands took the cells.

=====================  ========  =========================
Region (final layout)  Room µm²  Standard cells
=====================  ========  =========================
pin-edge keep-outs     845       7.3%
pin-edge channels      1,323     5.9%
west port strip        1,737     80.9%
east port strip        615       78.2%
parser band            684       77.9%
rest of the bands      7,434     84.6%
=====================  ========  =========================

A whole-sign-off trial of this layout with ``--only equiv,rtl,...`` also showed a fault of the
first spare set: five spare flops had taken their clock from a gate on a few registers (a table's
gate, or one that synthesis added), and the equivalence proof could not decide their next state::

    ERROR equiv  5 of 6 items passed
      error registers: 5 of 11918 registers' next states are undecided: spare_tile_2_3_8,
      spare_tile_3_2_8, spare_tile_3_3_8, spare_tile_8_3_8, spare_tile_9_3_8

Spare flops now take their clock only from flops behind a lane gate or on the ungated clock.

Trial 3: 3 µm keep-outs alone
-----------------------------

Without the channel the cells spread into the rows beside the keep-outs, and the rest of the core
fell from 84.6% to 74.1%. Judged at global route, with the same spares:

==============================  ===================  ===================
Figure                          Trial 2 (channel)    Trial 3 (keep-outs)
==============================  ===================  ===================
first routes' overflow          468 tracks, 332      373 tracks, 274
                                gcell edges          gcell edges
overflow after the extra        0 on every layer     0 on every layer
iterations
tightest spot                   94%                  86%
setup WNS at SS, global route   +38.7 ps             +28.3 ps
hold WNS at FF, before repair   −1.5 ps              −5.3 ps
setup / hold WNS after routing  +46.7 / +7.4 ps      +39.6 / +9.0 ps
==============================  ===================  ===================

Trial 3 gives the router more room and the better hold, for 7 ps less setup at SS, which is
well inside the margin. It became the floorplan of run R16.

Not judged here: the sign-off on trials 2 and 3 beyond the equivalence trial, and the overflow of
each layer before the extra iterations, which the router reports only as a total.
