Top routing and clock tree after the region change
==================================================

The top with its units in their regions overflowed 33,992 tracks at global route
(``top_regions.rst``). Of that, 28,339 was on M7, over banks 2 and 3 in the second and
third free columns. The router named 2,194 nets that had to leave the area of bank 3 and
the channel above it over 1,946 tracks.

Those nets were traced through their repeaters to the cells that drive and load them. Of
the 1,228 net pieces that crossed bank 3 from north to south, 965 carried scan links:
a flop's output into the scan input of a flop at the other end of the die. 534 started at
the register port's flops in the south channel, 263 at the crossbar's and 40 at the
allocator's in the middle row. Partition pins (command words, any-hit buses and events)
were at the ends of 141, 64 of them events (``st_*``), and most of these fed a scan link
too. The cause was the chain order, which sorted by x before the band, so each chain ran the
full height at every flop. With the chains ordered band by band, the same floorplan on the
day's netlist overflowed 7 tracks, and setup at global route was +7.4 ps.

Clock gates
-----------

Synthesis makes the register port's clock gates (``clockgate$_N``) without a unit name, so
they joined no region. The placer left 14 of them in the row channel between banks 3 and
2, 50 um from their flops in the south channel. Their leaf nets crossed bank 3 on M7, and
the flops behind them had up to 140 ps of clock slew and up to 654 ps of insertion. Each
clock gate now joins the region of the registers that it gates (``group_clock_gates`` in
``flow/floorplan/groups.tcl``).

The tree builder also padded delay with BUFx4 on long nets in the south channel: one drove
86 fF to two clock gates at 113 ps. The tree is now built of BUFx12 and BUFx8.

Both runs below start from the same netlist and chain order; only the two changes differ.
Latency and skew are the tree builder's figures, across the hierarchy, with each
partition's own tree from its timing model. "Apart by the timer" is the spread of register
clock arrivals with the 5% derates and no reconvergence credit. Slow corner, placement
parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tree latency (ps)
     - 186.5 to 558.0
     - 196.8 to 532.3
   * - tree skew, and what routing may add (ps)
     - 108.4, 33.4
     - 93.3, 30.5
   * - registers apart by the timer (ps)
     - 185.8
     - 162.0
   * - latest register, partitions' trees included (ps)
     - 586.0
     - 559.4
   * - worst clock slew at a register, slow (ps)
     - 145.2
     - 127.4
   * - clock pins over 60 ps at typical (est.)
     - 370, worst 140.0
     - 420, worst 117.6
   * - setup WNS after the tree (ps)
     - +14.2
     - +17.3
   * - setup WNS at global route (ps)
     - +25.4
     - +11.5
   * - global-route overflow (tracks)
     - 1
     - 1
   * - buffers after the tree, at global route
     - 12,478, 16,359
     - 12,291, 16,088

The typical figures use the typical cell libraries with the partitions' slow views, which
only give their pin loads, so they are estimates. The one overflowed track is at
(112.9, 11.4) um, where the south channel meets the west corner of bank 3 beside the
middle band. The picture is ``build/flow/hitbuf/pictures/global_route.png``.

Where the tree stands
---------------------

The top's flops come 460 to 514 ps after the ``clk`` port, the register port's to 559 ps.
The partitions' pins come at 203 to 254 ps, and their flops 212 to 257 ps later in a bank
and 160 to 205 ps later in the any-hit partition. The builder lines the top's flops up with
the latest flop in each partition, which puts the partitions' earliest flops about 45 ps
ahead of the top's. A trial that put one BUFx4 before each bank's ``clk`` pin and two before
the any-hit partition's, after the tree, moved the earliest register from 398 to 404 ps and
the spread by the timer from 145.6 to 130.6 ps, and setup from +13.5 to +17.5 ps. The latest
register stayed at 535 ps. That step belongs in the clock tree stage and is not in the flow.

Not done: the register port's counters still see up to 118 ps of clock slew at typical
(est.), against 60 ps. Their leaf nets run along the 11.5 um south channel. The spread by
the timer, 162 ps, is over the 100 ps budget, and insertion at the latest register, 559 ps,
is under 595 ps. Detailed routing was not run.

The floorplan check fails on logic cells in channels: 9 before and 18 after, all gates that
timing repair after the tree rebuilt (``remap*``). They join no region, since the stages
after the scan swap do not group new gates.

The any-hit shader-side ready (``ah_req_ready``) meets setup at global route by 42.3 ps:
four repeaters take 94 ps over the 142 um from the north edge to the partition's pin.
