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
