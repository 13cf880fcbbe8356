Derivative r32: trial placement of the top
==========================================

The derivative's outline was taken from the release's sizing rule and tried at the top before
it was frozen (design review finding DV-1). The question was whether the middle row, kept at
the any-hit partition's height of 37.26 um, still holds the top's crossbar and allocator
without overflow and close to timing once the banks shrink.

The trial ran ``make hitbuf-global_route DERIVATIVE=r32`` on the layout that commit 6f617c0
builds, with the derivative bank's final views (the bank built to its views at the outline
below) and the release's any-hit partition from ``build/flow``. The top's power grid of that
trial had the M7 straps of the release's rule; commit 1b8f6ae later moved two columns of them
(run record "Derivative r32: first full layout").

Outline
-------

The bank's settings step the row count up until the row channels come out under 12 um. On the
derivative's netlist this gave 143 rows by 2833 sites.

.. code-block:: text

   bank: cells 1666.2 um2, macros 1404.5 um2, at 52%: core 143 rows by 2833 sites, die 154.062 x 39.690 um
   top: die 177.390 x 266.220 um, side channels 11.664 um, row channels 11.700 um

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - derivative
   * - bank die, um
     - 175.554 x 48.060
     - 154.062 x 39.690
   * - top die, um
     - 198.882 x 298.350
     - 177.390 x 266.220
   * - crossbar region, um
     - 110.38 x 37.26
     - 88.78 x 37.26
   * - top's crossbar and allocator cells at synthesis, um2
     - 2,027.5
     - 1,888.4
   * - their share of the region
     - 49.3%
     - 57.1%

The shares are those of the synthesized netlists of this commit, read on each floorplan from
the cells of the crossbar group over the region's area. The design review expected about 60%.

Global route
------------

.. code-block:: text

   [INFO GRT-9011] Tightest area (107.2, 63.8) (109.4, 66.1) um: 104% of what detailed routing
   can fill; 0.1% of the die is above 100%.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

One edge lies in the crossbar region at (44.5, 123.1) um (capacity 14, usage 15, among them
``cand1_hit[70]``). The other lies in the east channel at (167.0, 163.0) um, beside bank 1's
south-east corner (capacity 26, usage 27), the corner where the release's top also ends one
track over (run record "Top global-route overflow at bank 1's corner"). Both edges have free
tracks under the 25% reserve, and no layer overflows in the final congestion report.

.. list-table:: Timing of the trial at SS, rev B budgets
   :header-rows: 1

   * - stage
     - cells
     - setup WNS, ps
     - hold WNS, ps
   * - place
     - 23,901
     - +43.7
     -
   * - cts
     - 26,653
     - +0.1
     - +10.0
   * - global route, before repair
     - 26,653
     - +4.7
     - +5.4
   * - global route
     - 29,598
     - +25.1
     - +10.8

Setup and hold were met at every stage, with no TNS. ``make check-floorplan LEVEL=hitbuf
DERIVATIVE=r32`` passed every figure on the trial: channels 11.574 to 11.988 um against 12 um
(the crossbar region's own halo 1.08 um), no logic cell in a channel, every port on its edge,
the bands obstructed on M7, and four chains of at most 1,434 flops.

Outcome
-------

The middle row stays at 37.26 um, and the bank's outline was frozen at 143 rows by 2833 sites
(commit 73a3f54), after the trial grid of run record "Derivative r32: bump plan and trial grid".
The crossbar region is not separately sized: its share rose from 49.3% to 57.1% and the
placement still routed and met timing.
