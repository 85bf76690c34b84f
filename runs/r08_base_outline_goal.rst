R08: the base under the frozen outline goal
===========================================

The locked limits gained the frozen outline as a goal, a die area of 21,700 to 21,725 µm², and
the comment that the cell count of 102,000 is a ceiling at twice the estimate. The base's layout
did not change. ``signoff run signoff/terrapin_cfr.toml --record`` at commit afc45cf gave SIGNOFF
PASS, 28 checks passed, with the goals 4 of 4 (die 21,721.3 µm²), and wrote the same figures to
``runs/signoff.csv`` as R04, so the file did not change.

The project's row about the planned size was dropped from ``signoff/pending``, because the
limits now state that the ceiling is meant to be twice the estimate and the window sets the size
(R03).
