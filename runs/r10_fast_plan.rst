R10: the base's layout at the fast grade's clocks
=================================================

Before any layout of the fast grade, the base's final layout was timed at the grade's clocks
(``clk_dfe`` 904.2 ps, ``clk_in`` 1808.4 ps) to find what the grade must fix. The run used the
base's hand-off netlist and slow parasitics (``make views-base``), the grade's functional
constraints and margins, the kit's SS libraries, OCV of 5% (10% on the macros), 30 ps of setup
uncertainty and propagated clocks, at commit e4eed31::

    PATHS_NETLIST=build/views/base/terrapin_cfr.v PATHS_SPEF=build/views/base/terrapin_cfr_slow.spef \
      PATHS_SDC="constraints/terrapin_cfr_fast_func.sdc constraints/terrapin_cfr_fast_margins.sdc" \
      PATHS_OUT=build/fast/plan/classes.txt sta -no_init -no_splash -threads 4 -exit scripts/grade_paths.tcl

``scripts/grade_paths.tcl`` sorts the failing setup endpoints into classes by the unit and
register where their worst path starts and ends, with lane numbers and bit indices dropped, and
gives each class its endpoints, worst slack and the longest chain of cells among its paths.

Result
------

768 endpoints fail, in 37 classes, worst −62.6 ps. That is the base's signed-off +50.4 ps less
the 113 ps that the period lost. Every failing path starts and ends in one lane's datapath; none
reaches a port, a macro or another lane. By unit:

==================  =========  ==========  =======
Unit                Endpoints  Worst (ps)  Depth
==================  =========  ==========  =======
clip_div            285        −62.6       23–28
cordic_mag          176        −59.1       24–29
gain_mult           118        −53.0       14–25
slide_min           120        −48.2       23–28
shaper              17         −47.2       21
rise_pass           52         −35.3       16–22
==================  =========  ==========  =======

Forward recursion (``fall_pass``, ``e_value`` back to ``e_value``), setup slack by lane:
151.4, 173.4, 125.1 and 156.4 ps. Lane 2 is 24.9 ps short of change A's reserve of 150 ps. On
every path into ``e_value``, which change A's hold mux would lengthen, lane 2 keeps only 22.1 ps
(from ``fall_step``).

Port paths pass with the base's clock tree: the inputs by +721.0 ps, the DPD outputs by +248.9
ps and the modulator outputs by +139.5 ps.

What it decided
---------------

The plan in the architecture's chapter Fast speed grade: synthesis at the grade's period as the
first fix of every datapath class, SLVT in repair for what it leaves, every path into
``e_value`` bounded to 754 ps by the grade's margins, and the base's macros, rows, lane bands,
trunk and pins. The reader's findings on that plan are DR-22 to DR-28 of the design review.

The class list and the logs were written to ``build/fast/plan``, which is not committed; the
figures above are copied from them.
