Runs
====

``runs.csv`` lists every run of the layout flow that was looked at: the level, the last
stage reached, setup WNS and TNS and hold WNS in ps at the slow corner (hold at both
corners), the global-route overflow, the router's violation count, the standard-cell area
in um2 (macros left out), the commit of the flow and the date. Setup is timed in
functional mode with scan flops, clock gates, 5% derates and 28 ps of uncertainty; before
the clock tree the clock is ideal. The top is timed under the rev B budgets, which bind at
least as tight as rev A's on every port.

The RTL of these runs was the work tree of the day, which moved between runs, so cell
counts differ by a few percent from row to row. A record beside the table gives the runs
that decided something.

Rows whose level ends in ``_1200`` are the 1200 grade's, at 833 ps, and rows whose level
ends in ``_r32`` the 32-ray derivative's (``DERIVATIVE=r32``), at 1.067 GHz under the
release's budgets. Their commit is the flow's; a row of a trial that was not committed names
the commit it started from, and its record says what was changed. Rows of stage ``signoff``
give the sign-off command's setup and hold slack of the grade's run, with the flow's own
overflow and area.

``signoff.csv`` holds the figures that sign-off runs with ``--record`` wrote: those of
release 1.4, the metal fix (``*_metalfix``) included, from ``make signoff`` at commit 633ac5a
with rev B and its fix at commit 42bf2b5 and rev A and its fix at commit cbd916c, the 1200 grade's (``*_1200``) from ``make
signoff-1200`` at commit 42bf2b5, and the derivative's (``*_r32``) from ``make signoff-r32`` at
commit 02c3980 (run record "Sign-off of release 1.4"). Rows of stage ``signoff``
in ``runs.csv`` give the command's setup and hold slack; an empty overflow was not read.
