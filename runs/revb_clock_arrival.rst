Rev B's clock arrival against rev A's
=====================================

``make flat-timing-revb`` times rev B's hierarchy and holds every register's
clock arrival to rev A's within 1 ps, at SS and FF in both modes. Release 1.1
passed it. Release 1.2's base missed it in the clean-checkout run of commit
6fce03d: 5.223 ps at ``spare_38_flop/CLK`` at SS, 19 clock pins over 1 ps.
The third attempt below closed it at commit 7356d60: 0.703 ps at SS.

==================================================================================== ==========
clock pins                                                                           difference
==================================================================================== ==========
``spare_38_flop/CLK``                                                                5.223 ps
``spare_36_flop/CLK``                                                                4.863 ps
``spare_44_flop/CLK``, ``spare_43_flop/CLK``                                         3.90 ps
``rst_q``, ``anyhit_rst_q``, 7 of ``u_alloc``, 4 of ``u_ret``, spare flops 18 and 19 1.24 ps
==================================================================================== ==========

Rev B's skew and insertion delay across the hierarchy equal rev A's to the
tenth of a picosecond in the run of commit e43c1f0: 91.1 ps and 506.8 ps at
SS, 50.7 ps and 275.2 ps at FF. The 19 pins that moved by over 1 ps arrive
inside that spread, not at its ends. The check holds every pin besides.

Differences are at SS in functional mode, without derates, from the run of
commit 6fce03d, whose arrival files the run of commit e43c1f0 repeats byte for
byte. Rev B's arrivals are all earlier (``spare_38_flop``
468.283 ps in rev A, 463.060 ps in rev B).

Cause
-----

The ECO keeps every clock net's cells, pins and wires (its own check). The
arrivals moved with the wires around them. The flow's extraction of rev A's
top gives ``clknet_leaf_116_clk``, the leaf net of spare flops 36 and 38,
7.90 fF, of which 3.28 fF couple to other nets. In rev B the same net reads
6.70 fF. The nets that it loses are repeater chains of the any-hit bus,
which the ECO removes where it moves the bus from the north edge to the east
edge: ``net9365`` alone coupled 0.66 fF to it, and ``net11298``,
``net15126`` and ``net11388`` ran 9.7, 7.5 and 4.5 um beside it (both
figures from rev A's layout; the lengths count same-layer wires within
0.2 um). The 15 clock pins at 1.24 ps share ``clknet_6_6_0_clk``, which ran
48 um beside ``net3169``; ``clknet_7_11__f_clk`` ran 49 um beside
``net9385``. Between rev A's and rev B's routed layouts 787 nets differ or
are gone.

Trials on the clock wires
-------------------------

Each of these two trials laid the release's top out again from the tree stage
on the layouts of commit dfae7e9, with a non-default rule on every clock net of the top;
the frozen ECO made rev B from it, and ``make flat-timing-revb`` compared the
two.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - spacing x2 on M2 and M3, x3 on M4 to M7
     - as before, and width x2 on M4 to M7
   * - worst difference, SS
     - 5.223 ps
     - 3.784 ps (spare 38)
     - 9.534 ps (spare 38)
   * - worst difference, FF
     - 2.961 ps
     - 2.153 ps
     - 5.292 ps
   * - clock pins over 1 ps, SS func
     - 19
     - 20
     - 29
   * - the 15 pins of the shared group
     - 1.24 ps
     - 1.828 ps
     - 3.880 ps
   * - flow setup and hold, finish, rev B
     - +12.5 ps, +4.5 ps
     - +39.0 ps, +7.1 ps
     - +18.6 ps, +2.9 ps

Spacing took about a quarter off the spare flops' shift and made the shared
group's worse. Double width, which adds area facing the layers above and
below, nearly doubled every shift. So most of the coupling that the ECO
removes lies across the clock wires, in the bus's wires on the neighbouring
layers, where a spacing rule does not reach. In the second trial,
as in the base, every arrival that moved came earlier, and rev B's skew and
insertion equalled rev A's (87.6 ps and 506.8 ps at SS). Neither
trial was adopted.

A third attempt, below, takes the bus's wires away from the clock instead.

The any-hit bus on layers of its own
------------------------------------

The clock wires in the east channel run on M6 and M7: in rev A's layout of
commit e43c1f0, 160 um on M6 and 473 um on M7 of the 861 um of clock wire
between x = 183 um and the die's east edge. The nets that the ECO changes or
removes ran there for 6.9 mm on M3, 6.8 mm on M5 and 5.2 mm on M7. So the bus
ran beside the clock trunk on M7 and across it on M5 and M7 under the M6
branches. The layout tool gives a net a range of routing layers
(``set_net_routing -layers``), which its routers keep and which goes with the
database. The flow gives the nets of the ports ``ah_req_*`` and ``ah_rsp_*``,
and every net of the buffer and inverter chains behind them, the range M2 to
M4, which leaves M5 free between the bus and the clock's M6 and M7.

Each trial laid the release's top out again on the partitions of commit
e43c1f0, from commit 3c5311b with the change; the frozen ECO made rev B from it,
and ``make flat-timing-revb`` compared the two. Differences are the largest
at any clock pin; skew is rev B's across the hierarchy at SS, which equals rev
A's to within a few picoseconds in each trial.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - trial
     - difference, SS
     - difference, FF
     - skew, SS
     - clock nets the ECO routed again
   * - 1: the ports' own nets on M2 to M4 from placement; every clock net on M6 and M7
     - 3.330 ps
     - 1.675 ps
     - 76.2 ps
     - not read
   * - 2: every net of the chains on M2 to M4 from placement; every clock net on M6 and M7
     - 5.404 ps
     - 4.951 ps
     - 130.4 ps
     - 14
   * - 3: as 2, the clock's range on its 145 trunk nets alone, dropped once routed
     - 3.033 ps
     - 2.722 ps
     - 125.4 ps
     - 2
   * - 4: as 3, the bus's range dropped once routed as well
     - 0.853 ps
     - 0.497 ps
     - 127.1 ps
     - 1
   * - 5: the bus's range alone, from placement, dropped once routed
     - 0.788 ps
     - 0.429 ps
     - 129.3 ps
     - 0
   * - 6: the bus's range alone, from the tree stage, dropped once routed
     - 0.462 ps
     - 0.242 ps
     - 92.4 ps
     - 0
   * - 7: the bus's range alone, from global routing, dropped once routed
     - 0.703 ps
     - 0.366 ps
     - 91.9 ps
     - 0

Trial 1 left part of each chain free: repair had split the ports' nets behind
new buffers, and the nets that the ECO removes still ran on M5 and M7 there
(``net12806`` for 59.3 um on M7). A range on a
clock net made the ECO's router take that net up again, since the net's ways
into pins leave the range; the ECO must keep the clock's wires, so the ranges
are dropped once the base is routed (the clock's from trial 3 on, the bus's
from trial 4 on), and rev B's ECO starts from a database like the release's.
In trials 3 and 4 the ECO still routed 2 and 1 leaf clock nets again, for a
cause that was not read; with no range on the clock (trials 5 to 7) it routed
none. Trials 4 and 5 met the 1 ps rule but not the
skew limit: a range set at placement changed the repair's buffers and with
them the tree, whose buffer ``clkbuf_leaf_7_clk`` drove 11 buffers at 81 ps of
slew, and the crossbar's registers arrived 38 ps apart early and late. Set
from the tree stage on (trial 6), the tree is the release's, byte for byte,
and skew is 92.4 ps; but the repair after the tree, on the slower bus, left
flat setup at +4.4 ps. Trial 7 sets the range at global routing alone: the
database up to the tree stage is the release's, flat setup stays at +12.9 ps,
and the top's own setup at finish is +31.7 ps. Its ECO kept all 558 clock
nets' wires and added and moved 219 cells against 989. Trial 7 is adopted
(commit 7356d60): flow/common/net_layers.tcl, called by the global routing
stage and dropped by the routing stage, with ``bus_ports`` and ``bus_layers``
in the top's settings. The 1200 grade, which has no rev B, leaves them unset.

Over the east channel in trial 7's layout, the nets that the ECO changes or
removes run for 19.9 mm on M3, 3.4 mm on M4 and 1.8 mm on M2, and for 0.28 mm
on M5 and 0.44 mm on M7 (ways into pins and nets beyond the chains). The clock
runs there for 204 um on M6 and 508 um on M7.

The clean-checkout run of commit 7356d60 (run record "Sign-off of release
1.2") repeated trial 7's layout byte for byte. ``make flat-timing-revb`` passed
in it at SS and FF in both modes: rev B's arrivals within 0.703 ps of rev A's
at SS (``spare_43_flop/CLK``) and 0.366 ps at FF (``spare_44_flop/CLK``),
skew 91.9 ps and 50.8 ps, insertion 505.8 ps and 274.5 ps, flat setup
+12.9 ps and hold +7.4 ps. Sign-off read the top's setup at +41.5 ps (+27.6 ps
at commit e43c1f0) and hold at +6.9 ps, rev B's at +41.5 ps and +8.6 ps.
