Floorplan and power grid
========================

The top is a column of five rows: banks 0 and 1, the middle row, banks 2 and 3. The middle row
holds the any-hit partition in the east and the top's own placement region for the crossbar and
the allocator in the west, beside the candidate and ray ports. Channels of just under 12 um run
between the rows and along both sides. Every bank's pins face the middle row, so the crossbar and
the any-hit partition reach banks 1 and 2 across one channel and banks 0 and 3 over one bank on
M7. The shader core's three M7 bands cross the whole die from north to south.

The scripts are ``flow/stages/floorplan.tcl`` and ``flow/stages/power_grid.tcl``, with the
settings of each level in ``flow/floorplan/``. Every size below is worked out by those scripts
from the synthesized netlist and the partitions' abstracts, so the figures follow the netlist.
The figures quoted here are those of the netlists of this revision.

Outlines
--------

A partition's core area is the area of its standard cells and macros, from the synthesized
netlist, divided by the specification's starting utilization. Taps, scan flops, buffers and the
clock tree come on top. Rows are 0.27 um high and sites 0.054 um wide, and the row and site
counts are whole, so the core snaps exactly. Each partition keeps a margin of 0.54 um between
its core and its edge, which holds its pins clear of its grid straps.

The top's width is a bank's width and two side channels. Its height is one and a half times its
width, which the specification's 3 by 2 outline requires. That height must take four banks, the
middle row and six row channels:

.. code-block:: text

   top width   W = Wb + 2 c
   top height  H = 1.5 W = 4 Hb + Hm + 6 c
   bank area   Wb Hb = A / 0.52

so the bank's height follows from its area, the middle row's height ``Hm`` and the channel
``c``: ``4 Hb^2 + (Hm + 3 c) Hb - 1.5 A / 0.52 = 0``. The bank's settings step the row count
up from 120 and take the first whose row channels come out 0.1 um under 12 um; the top's
snapping uses the rest. This sized the bank at the RTL freeze, and the outline stays frozen
from then on: the finish-order fix of commit 1c2f27b added 40.6 um2 of cells, which fill the
frozen outline to 52.49% (``make check-floorplan``, limit 52% +-0.5) instead of growing it by a
row and twelve sites (run record "Finish order of the bank"). The middle row is 134 rows high: the 33.6 um tag macro and a row of halo
above and below it. The any-hit partition takes that height, and its width follows from its area.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - cells, um2
     - macros, um2
     - utilization
     - core, rows x sites
     - outline, um
   * - ``hitbuf_bank``
     - 2,576.5 at the freeze, 2,617.1 from commit 1c2f27b
     - 1,685.4 (6)
     - 52.0% at the freeze, 52.49% from commit 1c2f27b
     - 174 x 3,231
     - 175.554 x 48.060
   * - ``hitbuf_anyhit``
     - 967.6
     - 280.9 (1)
     - 55.0%
     - 134 x 1,163
     - 63.882 x 37.260
   * - ``hitbuf``
     - 2,562 of its own
     - 5 partitions
     - 48.7% in the crossbar region
     - 1,101 x 3,663
     - 198.882 x 298.350

The top comes out 1.5001 times as tall as wide. Its own cells fill 48.7% of the crossbar region
(2,004 um2 in 4,113 um2), 22% of the return unit's and 17% of the register port's before scan
and repair.

Channels
--------

A channel is a gap between two partitions, or between a partition and the die edge. Partition
positions snap to the tracks of their pins: 0.432 um in x (M3, M5 and the sites). A bank's side
pins alternate between M4 (pitch 0.048 um) and M6 (pitch 0.064 um), so a partition placed as
built snaps to 0.192 um in y, where both layers are on the top's tracks. A pin mirrored about x
lands at twice its offset from the grid, and no height puts both layers of banks 2 and 3 on
track. Their top edges snap so that their M4 pins are on track, and over their height the top's
M6 tracks take the offset of their mirrored M6 pins. The distance-update ports beside them keep
to M4. The side channels are 27 steps of 0.432 um, 11.664 um, and the row channels 11.46 to
11.51 um. The east channel beside the any-hit partition is 11.934 um, since the partition's
west edge snaps up.

Channels hold repeaters, pipeline flops and wires. Two units of the top stand in them by plan:
the return unit in the east channel at mid-height and the register port in the south channel.
Each of the top's units has a placement region: the crossbar and the allocator the middle row
west of the any-hit partition, the return unit 11.46 um of the east channel from the middle
row's south channel to its north one, the register port the south channel. Synthesis names
registers after their unit but not the gates between them, so each gate joins the region of the
registers it connects to (``flow/floorplan/groups.tcl``). A clock gate joins the region of
the registers that it gates, so that its leaf net stays in the unit. The distance-update output
flops stay free, to sit beside their ports. A cell outside a region's group may not sit inside
the region, so the clock tree's buffers whose loads all lie in one region join it, and the gates
that repair rebuilds join the region of most of their neighbours (``flow/common/regions.tcl``).

Banks
-----

The six macros stand in three mirrored pairs at the east end of the bank, flush with the core's
north and east edges: the two candidate-store pairs, then the committed-buffer pair nearest the
return port. In each pair the west macro is mirrored, so both pin edges face a shared gap;
neighbouring pairs touch back to back, so no sliver of rows is left between them. The macro
block is 72.84 um wide and spans 102.17 to 175.01 um of the bank.

The gap is 7.56 um. A macro has 80 inputs that carry data (read and write enables, two 7-bit
addresses, 64 bits of write data); the write mask is tied. Five hold buffers an input is 400 a
macro and 800 a pair, 47 um2 of the smallest hold buffer. The gap keeps 5.40 um of rows between
the halos, 181 um2 over the macro height, so the buffers take a quarter of it and the rest holds
the 292 pin wires of the pair (the write masks are tied) on M3 and M5. The placed bank had 674 hold buffers after the clock
tree.

The macros' halo is 1.08 um beside them and 0.54 um above and below. Under the macros 47 rows
(12.69 um) run the full width of the macro block. ``bank_dreg`` and the commit pipeline take the
full-height rows west of the macros.

Every SRAM stands on a multiple of 0.048 um in y, the M4 pitch, so that its M4 pins lie on M4
tracks. Placed on the row grid instead (13.77 um), the bank's macros left the router no access
point for any of their 1,260 pins.

South pins keep 2 um from a band's edge, where the top's outer M7 power strap stands.

.. list-table:: Bank pins (as built; banks 2 and 3 are mirrored about x)
   :header-rows: 1

   * - edge
     - ports
     - count
     - place
   * - south
     - ``clk``, ``rst_n``, ``scan_*``, ``xb_*``, ``st_*``
     - 214
     - under the top's second free M7 column, 34.5 to 74.7 um, M5
   * - south
     - ``ahq_*``, ``ahs_*``
     - 181
     - under the third free M7 column, 100.8 to 141.0 um, M5
   * - east
     - ``ret_*``
     - 136
     - below the macros, M4 and M6
   * - west
     - ``du_*``
     - 40
     - middle half of the edge, M4 and M6

Any-hit partition
-----------------

The tag macro stands at the west end, mirrored so its pins face the logic, flush with the core's
west edge and 0.036 um above its south edge, on the M4 pitch. The strip of rows above it is a placement blockage. Banks 0 and 1's
request and response ports (362) use the north edge from the macro to 72% of the width; the
shader-side bus (158) the rest of the north edge, at the east end. Banks 2 and 3's ports (362)
use the south edge. Events, clock, reset and scan (21) use the west edge on M6, over the macro.
North and south pins take M3 and M5 in turn.

Top pins
--------

.. list-table:: Top ports by edge
   :header-rows: 1

   * - edge
     - ports
     - count
     - place
   * - west
     - ``cand0`` to ``cand3``, ``ray_beg_*``, ``ray_end_*``
     - 604
     - beside the middle row and its two channels, 119.0 to 179.3 um, M4 and M6
   * - west
     - ``dupd<b>_*``
     - 4 x 42
     - beside bank b, M4 and M6
   * - east
     - ``ret_*``
     - 138
     - beside the middle row, M4 and M6
   * - north
     - ``ah_req_*``, ``ah_rsp_*``
     - 158
     - in the east free M7 column, 178.8 to 198.3 um, M5 and M7
   * - south
     - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``rp_*``, ``scan_*``
     - 124
     - middle half of the edge, M5

The shader core's revised floorplan moves the any-hit bus to the east edge at the height of the
middle row's north channel, 167.8 to 179.3 um, in the same order. That stretch has about 200
places at every second track of M4 and M6, and the any-hit partition's shader-side pins lie 12 to 30 um
west of it, so the move is short.

The M7 bands
------------

The shader core reserves three vertical M7 bands, each a ninth of the die's width (22.098 um),
centred at 1/6, 1/2 and 5/6 of it: 22.098 to 44.196, 88.392 to 110.490 and 154.686 to
176.784 um, full height. Each is a routing obstruction on M7. No strap, via or pin of the top
touches M7 there. The free M7 width is 132.59 um in four columns.

.. list-table:: M7 tracks (0.064 um pitch)
   :header-rows: 1

   * - column
     - width, um
     - tracks
     - power straps
     - tracks left
   * - west, 0 to 22.1
     - 22.10
     - 345
     - 8
     - 265
   * - second, 44.2 to 88.4
     - 44.20
     - 690
     - 16
     - 530
   * - third, 110.5 to 154.7
     - 44.20
     - 690
     - 16
     - 530
   * - east, 176.8 to 198.9
     - 22.10
     - 345
     - 8
     - 265

A power strap of 0.544 um and its spacing take about 10 tracks.

How the wires reach the banks
-----------------------------

.. list-table:: Routes between the top's units and the partitions
   :header-rows: 1

   * - wires
     - count
     - route
     - share of the tracks
   * - crossbar to bank 1 (bank 2)
     - 214
     - up (down) from the crossbar region across one row channel, M3 and M5
     - 214 of 2,100 vertical tracks under the column
   * - crossbar to bank 0 (bank 3)
     - 214
     - across the channel, then M7 over bank 1 (bank 2) in the second free column
     - 214 of 530, 40%
   * - any-hit partition to bank 1 (bank 2)
     - 181
     - one row channel; jogs of up to 25 um on M2, M4 and M6 from the bank's pins to the
       partition's north (south) pins
     - at most 362 wires across a cut of the channel, of about 660 horizontal tracks
   * - any-hit partition to bank 0 (bank 3)
     - 181
     - M7 over bank 1 (bank 2) in the third free column, then the same channel
     - 181 of 530, 34%
   * - any-hit shader bus to the north edge
     - 158
     - east along the channel above the middle row, then M7 over banks 1 and 0 in the east column
     - 158 of 265, 60%
   * - returns of banks 0 and 1 (2 and 3)
     - 272
     - down (up) the east channel to the return unit, M3 and M5
     - 272 of about 540, 50%
   * - distance updates
     - 4 x 40
     - west from each bank's west edge across the side channel
     - 40 wires to 42 ports along a 48 um edge

The any-hit partition's north edge takes 520 pins over 63.8 um, which has 3,100 vertical tracks
on M3 and M5: 17%. Design review finding DR-9 had 380 to 520 long nets on 780 tracks of a 16 um
strip; the middle row gives them four times the edge.

Taps
----

Taps are ``TAPCELL_ASAP7_75t_R`` every 25 um, alternating between rows, so every site lies within
25 um of a tap along both wells against the rule's 30 um. The tap placer leaves some short row
pieces without a tap, where a halo's edge cuts a row beside a partition: at the top 144 such
pieces, in the side channels next to the row channels. ``flow/floorplan/taps.tcl`` puts a tap in
the middle of each such piece.

Power grid
----------

The specification's static IR-drop limit is 2.5% per rail at the typical corner, 0.7 V, which
is 17.5 mV. The sign-off runs measure against that supply (their IR logs give 0.7 V for VDD). The
drops of the levels add, so the limit is shared: 1.75% (12.25 mV) for the top and 0.75%
(5.25 mV) inside a partition, VDD and VSS apart. The SS corner's 0.63 V is a timing corner
only and plays no part in these limits.

.. list-table:: Straps
   :header-rows: 1

   * - level
     - layer
     - width, um
     - pitch per net, um
     - share of the layer
   * - every row
     - M1, M2
     - 0.018
     - rails
     -
   * - partitions
     - M5
     - 0.120
     - 2.16
     - 11%
   * - partitions, over macros
     - M5
     - 0.120
     - 1.08
     - 22%
   * - partitions
     - M6 (supply pins)
     - 0.544
     - 2.88
     - 38%
   * - top rows
     - M5
     - 0.120
     - 4.32
     - 6%
   * - top rows
     - M6
     - 0.544
     - 5.76
     - 19%
   * - top, free width only
     - M7
     - 0.544
     - 5.7 to 5.9, by column
     - 19% of the free tracks
   * - top
     - M8
     - 2.0
     - 6.0
     - 67%
   * - top
     - M9
     - 2.0
     - 6.0
     - 67%

A partition's grid ends in its M6 straps, which are its supply pins. The top's M7 straps cross
them and land with vias of cut pitch 0.34 by 0.08 um, which keeps the V6 cuts 45 nm apart. M8 to
M9 vias have a cut pitch of 0.114 um. M8 and M9 straps are 1.0 um apart, the wide-metal spacing.

.. figure:: pictures/hitbuf_grid.png
   :width: 360

   The top's grid above M6: M7 straps in the free columns, M8 and M9 over the whole die, and the
   bump points of the IR-drop analysis as small squares, three on each M9 strap under a bump.
   Cells, signal wires and M1 to M6 are hidden. Drawn by ``make pictures`` at commit 4f5242f
   from the layouts that the flow of commit 90adbe6 built.

The M6 pitch is set by the bands. Under a band there is no M7, so a partition's current there
runs sideways in M6 to the nearest M7 strap, up to 11 um from the band's middle. Over a row of
macros that current is six times that of logic (4 mW in 281 um2). Each M7 column places its outer
straps 0.5 um from the band edges, so M6 is fed from both sides. No M7 strap crosses a partition's side edge or
stands outside it closer than 0.45 um, since the channel's M6 straps end 0.1 um outside the
partition. A column that would break this widens its outer margins a site at a time. The
release's columns already keep it.

Each rail has 16 um bumps on a 50 um grid; the ground grid is offset by 25 um in x and y, and
both together are centred on the die: 24 bumps a rail. No point of the die may lie farther
than 37 um in x or in y from a bump of each rail, the release's reach (36.95 and 36.68 um).
Where the chessboard leaves a rail farther from an edge, one more line is tried on that axis,
and where that does not fit, both rails share the axis's lines at the full pitch while the
other axis keeps them apart (``flow/floorplan/bumps.tcl``). The power-grid stage writes them as
signoff's power sources, three points on each M9 strap under a bump
(``reports/power_sources.toml``).

.. list-table:: Static IR drop, estimates
   :header-rows: 1

   * - level
     - fed at
     - power, mW
     - VDD
     - VSS
     - budget
   * - ``hitbuf_bank``
     - its M6 pins
     - 36.8
     - 0.36%
     - 0.27%
     - 0.75%
   * - ``hitbuf_bank``
     - the top's M7 straps only
     - 36.8
     - 0.54%
     - 0.64%
     - 0.75%
   * - ``hitbuf_anyhit``
     - the top's M7 straps only
     - 9.0
     - 0.29%
     - 0.28%
     - 0.75%
   * - ``hitbuf``
     - the bumps
     - 175
     - 0.94%
     - 0.99%
     - 1.75%

These come from the layout tool's static analysis on the placed databases after the clock tree, with
an activity of 0.2 on every net and each SRAM at 4 mW; the top takes each partition as its total
power drawn at its M6 pins. They are estimates: the SRAM model is typical-only, and the workload's
activity replaces 0.2 at sign-off. The supply voltage that this analysis took is not recorded with its
figures, so they are compared with the shares as percentages only. With M6 at 4.32 um per net the bank read 0.84% fed at the M7
straps, and with M5 at 4.32 um the hold buffers in the macro gaps read 0.61% fed at the pins.

Routing
-------

The floorplans were taken through global and detailed routing with the flow's stages. The
figures depend on two things outside the floorplan. First, the top's registers must stay in
their units' regions after the scan swap makes each flop anew, and the gates that repair adds
must join them (``group_units`` and ``group_free_cells`` in ``flow/floorplan/groups.tcl``).
Second, scan chains must run band by band; ordered by x alone, a chain hops up and down the
whole height at every flop.

.. list-table:: Routing figures
   :header-rows: 1

   * - level
     - case
     - global route
     - detailed route
   * - ``hitbuf``
     - register port's flops loose in the west channel
     - 37,276 gcell edges short of tracks
     - not run
   * - ``hitbuf``
     - units kept in their regions, chains ordered by x
     - 8 edges short; 17% of the die over 100% of what detailed routing fills
     - not run
   * - ``hitbuf``
     - units kept in their regions, chains band by band
     - routes; the tightest spot 116%, 1% of the die over 100%
     - not run
   * - ``hitbuf``
     - clock gates in their registers' regions, chains band by band
     - 1 track short, where the south channel meets bank 3 beside the middle band
     - not run
   * - ``hitbuf``
     - partition pins on tracks, clock buffers in their loads' regions
     - 1 gcell edge 1 track over the adjusted capacity, with free tracks
     - 0 violations
   * - ``hitbuf_bank``
     - chains ordered by x
     - overflow 3,115 tracks after repair
     - 2,242 violations
   * - ``hitbuf_bank``
     - chains band by band
     - overflow 450 tracks after repair
     - 1,197 violations, about 1,050 at the SRAMs' pin edges
   * - ``hitbuf_anyhit``
     - chains ordered by x
     - overflow 206 tracks after repair
     - 322 violations, 291 at the SRAM's pin edge

The top's one edge over the adjusted capacity lies in the east channel at bank 1's south-east
corner. The run record "Top global-route overflow at bank 1's corner" gives its cause and the
changes that were tried and did not clear it.

The violations at the pin edges are corner, end-of-line and metal spacing on M4 between the wire
that lands on a pin and the SRAM's own M4 supply bars, which end 0.024 um inside the pin column.
Lowering the west macro of each pair by one M4 pitch, so that the two pin columns of a gap use
different tracks, did not change their number, and is not kept.

Checks
------

``make check-floorplan LEVEL=NAME`` (with ``DERIVATIVE=r32`` for the derivative) holds a level's layout to these targets: the starting
utilization (on the floorplan), channel widths and the cells in channels, macro keep-outs, tap
distance, the edge of every port, macro and partition orientation, routing layers, the M7 bands,
and the scan chains (at most 1,600 flops, one clock each, every flop on a chain). Each check
prints one line a figure and fails on a miss. ``make check-floorplan-cases`` runs each check on
its bad input in ``tests/cases/floorplan``, where it must fail.

Derivative r32
--------------

The 32-ray derivative is built by the same scripts with ``DERIVATIVE=r32`` into
``build/flow_r32``. Its top places the release's any-hit partition as built. The bank's six
64-word register files (8.36 x 28.0 um) stand as the release's do, in three mirrored pairs on
the M4 pitch, flush with the core's north-east corner. The core's north edge lies 0.014 um
above them, and that strip is blocked over the macros alone.

.. list-table:: Derivative outlines
   :header-rows: 1

   * - level
     - core, um
     - core, um2
     - die, um
     - die, um2
     - starting utilization
   * - ``hitbuf_bank``
     - 152.982 x 38.610 (143 rows x 2,833 sites)
     - 5,906.6
     - 154.062 x 39.690
     - 6,114.7
     - 52.0% (1,666.2 um2 of cells, 1,404.5 um2 of register files)
   * - ``hitbuf_anyhit`` (the release's)
     - 62.802 x 36.180
     - 2,272.2
     - 63.882 x 37.260
     - 2,380.2
     - 55.4%
   * - ``hitbuf``
     - 176.310 x 265.140
     - 46,746.8
     - 177.390 x 266.220
     - 47,224.8
     - 57.1% of the crossbar region (1,888.4 um2 in 88.78 x 37.26 um)

The bank's outline is the sizing rule's result on the derivative's netlist, frozen in
``flow/settings/hitbuf_bank_r32.tcl`` after a trial placement and global route of the top
(run record "Derivative r32: trial placement of the top"). The middle row keeps the any-hit
partition's height, so the crossbar region narrows from 110.38 to 88.78 um and its share rises
from 49.3% to 57.1%; the trial routed with no edge short of tracks and met timing. Side
channels are 11.664 um and the others 11.574 to 11.988 um.

The M7 bands are 19.71 um wide: 19.71 to 39.42, 78.84 to 98.55 and 137.97 to 157.68 um. The
bank's south pins stand under the derivative's second and third free columns, 41.4 to 76.7 um
(214 pins) and 100.6 to 135.7 um (181 pins) of the top's width. The third and
fourth columns of M7 straps start 0.27 and 0.86 um further east than the 0.5 um margin, to keep
clear of the any-hit partition's west edge and the banks' east edge.

The die is 20% smaller, while the IR run draws about as much power, so the bumps follow the
rule above. The chessboard's three columns a rail would leave 51 um at one side, and a fourth
does not fit, so both rails share four columns at 13.7, 63.7, 113.7 and 163.7 um and take turns
on eleven rows 25 um apart. VDD has 24 bumps and VSS 20, where the release's rule would give 15
a rail. The estimate of the top's share on the trial grid is 0.850% on VDD and 0.650% on VSS
against 1.75% (run record "Derivative r32: bump plan and trial grid").

.. figure:: pictures/hitbuf_r32.png
   :width: 360

   The derivative's top after the finish stage. Drawn by ``make pictures DERIVATIVE=r32`` at
   commit 3b2dc7b.
