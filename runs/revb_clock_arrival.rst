Rev B's clock arrival against rev A's
=====================================

``make flat-timing-revb`` times rev B's hierarchy and holds every register's
clock arrival to rev A's within 1 ps, at SS and FF in both modes. Release 1.1
passed it. Release 1.2's base missed it in the clean-checkout run of commit
6fce03d: 5.223 ps at ``spare_38_flop/CLK`` at SS, 19 clock pins over 1 ps.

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

Each trial laid the release's top out again from the tree stage on the layouts
of commit dfae7e9, with a non-default rule on every clock net of the top;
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
trial was adopted, and the miss stands.

What would close it: the bus's repeater chains run in rev A from the any-hit
partition up the east channel to the north edge's pins, and rev B empties that
corridor. The four spare flops stand in spare clusters of that channel, so
their clock wires lie in the corridor whatever rule they get, and
``clknet_6_6_0_clk`` runs 48 um beside ``net3169`` there. Closing the check
needs rev A's clock wires out of that corridor: the channel's spare flops
moved to the edge of the corridor or out of it, and the clock trunk kept out
of it by a routing blockage for clock nets, or shielding, which the layout
tool does not offer. Either changes the base's layout and needs its sign-off
again. The ECO script is frozen and was not changed.
