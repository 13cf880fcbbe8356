Top global-route overflow at bank 1's corner
============================================

The top's global route ends one track over the adjusted capacity on one gcell edge, where
the east channel meets bank 1's south-east corner. Detailed routing completes there with no
violation. The cause was traced and eighteen changes of the top's placement and routing set-up
were tried. None cleared the overflow: each moved it to another corner of the same channel or
added edges. The flow is unchanged, and the overflow stays open.

Every run below was made on a copy of the top's results (``make hitbuf-global_route
FLOW_DIR=<copy> FLOW_CPUS=6-8 THREADS=3``) with the flow files of commit 740e5c6 and the
partitions' views as the flow had built them. The first run, with no change, gave the committed
figures exactly (29,294 cells, setup +12.4 ps and hold +10.2 ps at global route), so the
thread count does not move them.

The overflowed edge
-------------------

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (188.1, 177.8) (190.4, 180.1) um: 101% of what detailed
   routing can fill; 0.0% of the die is above 100%.
   violation type: Vertical congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (189.2400, 178.4100) - (189.8100, 178.9800) on Layer -

The gcell is 0.57 um square, in the east channel 2 um east of bank 1 (which ends at x 187.218
um) and 0.2 um below it (it starts at y 179.136 um). Its capacity counts the vertical layers
M3, M5 and M7 after the 25% reserve. A gcell of the channel without straps has 27 tracks. This
one has 18, because the top's M7 VSS strap (0.544 um wide, centred at x 189.029 um) and an M5
VDD strap (at 189.46 um) both cross it.

Of the 19 nets on the edge, 14 are return bits that end at the return unit's and-or gates up
to 7 um below it: 4 of bank 1, from its pins, and 10 of bank 0, from repeaters beside bank 1.
One more is bank 1's grant, which drives 17 of these gates. The other 4 are the any-hit bus on
its way to the north edge, from repeaters at x 179.7 to 188.6 um.

Why the wires crowd there
-------------------------

The route guides were counted per gcell column where they cross y = 178.98 um, the edge
between the row channel and the channel beside bank 1. Across the east channel (11.664 um,
20 columns) 383 nets cross that line:

.. list-table::
   :header-rows: 1

   * - nets crossing bank 1's south edge in the east channel
     - count
   * - return bits, slot, valid and ready of bank 0
     - 131
   * - the same of bank 1
     - 131
   * - any-hit bus (``ah_req_*``, ``ah_rsp_*``)
     - 111
   * - return unit's own nets
     - 8
   * - any-hit partition to bank 0
     - 2

Counted by column and layer, they cross 177 times on M3, 115 on M5 and 74 on M7. Another 45
nets of the any-hit bus cross over bank 1 on M7, east of the east band (x 176.8 to 187.2 um),
using 1 to 4 of about 6 tracks a column.

Four things meet at this corner.

- Bank 1's 136 return pins stand on its east edge from 1.0 to 13.3 um above its south edge
  (y 180.2 to 192.5 um). Bank 0's return bits come down the same channel from 60 um north.
- The return unit's region reaches from the row channel under the middle row to the row
  channel above it (y 119.1 to 179.3 um). Its first stage merges the returns of banks 0 and 1
  in 134 and-or gates, and the placer puts all of them at the north tip of the region, y 170 to
  179.3 um, as close as it can to their inputs. The return bits therefore cross the corner
  unmerged, two wires a bit, and turn into gates in the crossing gcells.
- The any-hit bus runs east in the row channel above the middle row and turns north through the
  same columns, since its repeaters in that channel stand near the corner.
- The west half of the channel takes nearly all of it. Beside bank 1 at y 200 um the columns
  from x 193.8 um east are crossed 2 to 5 times each, against 12 to 26 in the columns to the
  west, because the pins and repeaters of these nets are on the west side.

The channel's vertical tracks, less the straps and the 25% reserve, come to about 516 across
its width (324 on M3, 222 on M5 and 142 on M7, before the reserve), so the 366 crossings use
about 70% of them on average and all of them in the columns next to the bank. The router ends
after its tenth extra round with the log's last count at "1 tracks on 1 gcell edges, 0 edges
short of tracks". Fifty rounds given explicitly end at the same round with the same edge.

Trials
------

Each trial changed one thing on the same netlist. The overflow is the final global route's,
after repair. Setup and hold are the flow's own figures at global route at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 14 14

   * - trial
     - overflow, edges / tracks
     - where
     - setup / hold WNS, ps
     - cells
   * - none
     - 1 / 1
     - (189.24, 178.41), bank 1 south-east
     - +12.4 / +10.2
     - 29,294
   * - 50 explicit rounds of the first route
     - 1 / 1
     - the same edge
     - +12.4 / +10.2
     - 29,294
   * - and-or gates padded by a site on each side
     - 7 / 7
     - bank 1 south-east and the any-hit partition's south-east corner (y 130)
     - +23.0 / +10.7
     - 31,528
   * - return region ending at the middle row's top (y 167.6)
     - 1 / 1
     - (187.53, 129.96), the any-hit partition's south-east corner
     - +7.9 / +10.8
     - 31,312
   * - return region beside the middle row only (y 130.4 to 167.6)
     - 2 / 2
     - (187.53, 131.10) and the gcell above; setup -162.9 ps at the clock-tree stage
     - +13.4 / +11.0
     - 31,055
   * - placement density 0.60 (from 0.65)
     - 13 / 13
     - both corners of the return region, and (46.17, 118.56)
     - +12.9 / +10.2
     - 30,649
   * - placement density 0.55
     - 1 / 1
     - the same edge as with no change
     - +27.0 / +11.4
     - 30,629
   * - routability-driven global placement
     - 8 / 8
     - bank 2's north-east corner (y 118.6 to 119.7)
     - +24.8 / +10.6
     - 31,011
   * - any-hit bus (692 nets with its repeaters) held to M6 and M7
     - 15 / 15
     - both corners of bank 1, and (46.17, 118.56)
     - +22.2 / +10.5
     - 29,306
   * - any-hit bus held to M5 to M7
     - 2 / 2
     - (186.96, 178.41), the gcell over bank 1's corner
     - +27.5 / +10.1
     - 29,344
   * - return region reaching the return pins of banks 1 and 2 (y 105.6 to 192.6)
     - 1 / 1
     - (186.96, 226.86), bank 1 north-east
     - +42.3 / +11.1
     - 31,414
   * - the same, with the any-hit bus held to M5 to M7
     - 3 / 3
     - (186.96, 129.96) and two others
     - +16.2 / +11.9
     - 31,398
   * - the same, with the any-hit bus held to M6 and M7
     - 32 / 35
     - over bank 1's corners and elsewhere
     - +36.3 / +11.9
     - 31,243
   * - return region as built, with boxes added beside the return pins of banks 1 and 2 in the
       channel's west 5.2 um (x 186.9 to 192.1)
     - 1 / 1
     - (46.17, 118.56), bank 2's clock and reset pins; the first route had none
     - +11.6 / +10.8
     - 31,656
   * - the same, with the box beside bank 1 alone
     - 1 / 1
     - (188.67, 130.53), the any-hit partition's south-east corner
     - +10.4 / +11.8
     - 31,299

The regions that reach the return pins are the trials that act on the cause. The first
stage of the return unit then stands beside bank 1's return pins (the 134 gates at y 175 to
193 um), the returns cross the corner merged, and the nets over bank 1's south edge fall from
366 column crossings to 274. The corner cleared, but the crossings at bank 1's north edge,
where bank 0's returns and the any-hit bus leave the upper row channel, rose from 238 to 281,
and one track went over there, in a gcell that bank 1 covers in part (capacity 15). Setup at
global route improved from +12.4 to +42.3 ps, although the clock-tree stage had ended at
-60.3 ps (+22.7 ps with no change).

Keeping the channel's east half out of the added boxes leaves it to the repeaters. With boxes
beside the return pins of both banks 1 and 2, the first global route ended with no edge over
anywhere, the east channel's tightest spot at 99%. Repair then added 2,895 hold buffers (1,851
with no change), and the incremental route left one track over at bank 2's north edge, in the
gcell of its ``clk``, ``rst_n`` and ``scan_en`` pins beside the west band (x 46.2 um). That gcell
went over in two other trials as well. With the box beside bank 1 alone, the corner of the
middle row below it went over instead.

The width of those boxes was then varied, with both banks' boxes 13.5 um tall:

.. list-table::
   :header-rows: 1

   * - boxes reach x (um)
     - overflow, edges / tracks
     - setup WNS at the clock-tree stage, ps
     - cells at global route
   * - 190.4
     - 1 / 1, bank 2's north-east corner
     - -377.4
     - 30,640
   * - 192.1
     - 1 / 1, bank 2's clock and reset pins
     - -60.4
     - 31,656
   * - 193.05
     - 4 / 4, at the any-hit partition's and bank 2's south-east and north-east corners
     - -182.4
     - 31,361
   * - 193.8
     - none
     - -148.1
     - 32,514
   * - 194.5
     - 2 / 2, bank 2's north-east corner
     - -226.0
     - 31,391
   * - 198.342 (the channel's whole width)
     - 1 / 1, bank 1's north-east corner
     - -60.3
     - 31,414

Only the boxes that reach x 193.8 um gave a global route with no edge over, while their
neighbours 0.75 um either side gave 4 and 2. The result turns on the placement's draw, not on
the boxes, so it was not taken into the flow; it also cost 3,220 cells, nearly all repair
buffers, and was not routed further. Note that the router writes no congestion report when no
edge is over, so the stage leaves the previous run's report in place; the log's GRT-9010 line
is the one to read.

Every trial that moved cells changed the cell count at global route by 1,300 to 3,200, most of
it repair after the tree, and the one track over moved with it.

Why it stays open
-----------------

The east channel has next to no margin. It carries the returns of two banks
and the rev A any-hit bus past bank 1 on the side where their pins and repeaters stand, and two
supply straps share one gcell column there. Every trial that moved the return unit or spread
the cells moved the last track to another corner of the channel, or, once the channel was
clear, to bank 2's clock and reset pins, which have no more room. A change that gives the
channel its margin needs one of these, and none is open to the top alone:

- the bank's return pins spread over its east edge, a change to the signed-off partitions;
- a wider east channel, against the 12 um limit;
- the M5 or M7 straps moved off the crowded column, a change to the power grid of every level
  and to the IR-drop figures;
- the any-hit bus off this channel, which the shader core's revised floorplan (rev B) does by
  moving its ports to the east edge beside the middle row.

Boxes of the return region beside the return pins of banks 1 and 2 are the best start for a
later attempt, since they clear the east channel. The gcell of bank 2's clock, reset and scan
pins then needs room of its own.

No trial was taken through detailed routing or sign-off, since the one global route without an
edge over was not taken into the flow. Setup and hold in the tables are the flow's estimates,
not sign-off figures.

The guides were counted by a short script on the router's guide file, which is not part of
the flow and is not kept.
