Routing and sign-off of the partitions
======================================

Both partitions now route with no router violation and meet setup and hold at SS and FF
in sign-off. The scan chains' order and vias on the register files' pins stood in the way
of routing. The distance file's read gates crowd global routing in the bank. Sign-off then
found dead scan-output drivers, ports without buffers and slew behind hold cells. Each was
fixed in the flow. Figures are at SS with scan flops, 5% derates and 28 ps of uncertainty,
from the flow's own reports unless sign-off is named.

Scan chain order
----------------

The stitch sorted each column's flops by their place along the band first and by the band
second. Since ``lsort`` is stable, the sort made last is the major key, so each chain ran
up and down the full height of its column at every step. The band is now the major key,
and each chain runs in bands of eight rows.

.. list-table::
   :header-rows: 1

   * - same netlist and floorplan
     - cells at global route
     - overflow (tracks)
     - setup at global route (ps)
     - router violations
   * - any-hit, full-height chains
     - 7,060
     - 443
     - +4.4
     - 419
   * - any-hit, chains by band
     - 7,035
     - 0
     - +31.7
     - 411
   * - bank, full-height chains
     - 20,464
     - 6,253
     - +0.7
     - 2,946
   * - bank, chains by band
     - 19,276
     - 757
     - +7.6
     - 1,227

The cells that went were repair buffers on the long scan nets.

Vias on the register files' pins
--------------------------------

Every violation left at the any-hit partition lay within 0.1 um of the register file's pin
edge, on M4 and M5:

.. code-block:: text

   Violations left: 186 Metal Spacing on M4, 76 Lef58SpacingEndOfLine on M4,
   46 Lef58EolKeepOut on M5, 36 Lef58EolKeepOut on M4, 35 Corner Spacing on M4, ...
   34 at ( 8.80 17.48 ) - ( 8.90 18.72 ): pins or wires hemmed in by obstructions or supply wires

The pins are 24 nm squares on the macro's edge, on every third M4 track. Inside the macro
the M4 obstruction starts 0.100 um from the edge and the M4 supply bars 0.048 um from it.
The router entered each pin with a VIA45 on it. That via's M4 landing is 46 nm long, so it
reaches 11 nm past the pin's inner edge. From there it stands 0.069 um from the
obstruction, which needs 0.072 um as wide metal, and 0.017 um from the end of a supply bar,
against a spacing of 0.024 um. A wire that enters the pin in M4 from outside ends at the
pin's inner edge and meets both spacings. The router's via-in-pin option
(``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M4``) changed nothing, since it
keeps vias in their pins only where it can.

The route stage now puts an M5 routing obstruction over each register file's pin column,
0.1 um beyond the pins on every side. Each pin is then entered in M4 and its via up stands
outside the macro. The first version left out the clock pins, which carry no signal type
``SIGNAL``. The bank then kept 4 violations at two ``rclk`` pins. Every pin but the
supplies is now covered.

.. list-table::
   :header-rows: 1

   * - router violations
     - any-hit
     - bank
   * - vias on the pins
     - 411
     - 1,227
   * - M5 kept off the pin column, signal pins only
     - 0
     - 4
   * - M5 kept off the pin column, every pin
     - 0
     - 0

The bank's violations over the distance file's logic went as well. On the final flow, the
route stage without the obstruction leaves 1,120 violations: 913 east of x = 100 um, among
the register files, and 197 over the logic west of them. With it, none are left. Detailed
routing of the bank takes 11 s and of the any-hit partition 1 s.

Distance file congestion
------------------------

The bank's global route ends with overflow against the adjusted capacity (a quarter of
each layer held back), and every gcell edge keeps free tracks. The overflow lies from 20 to
35 um east and 10 to 35 um north, in the middle of the committed distance file. Cell
density there is the bank's mean (55%), but half of the cells are the read ports' AND-OR
gates (OA22, OA331, OA332 and AND4), against 11% elsewhere west of the register files.
These gates have six to eight pins in two sites.

Global placement now pads those masters by one site on each side. Later repair of slew
after hold (below) cut the overflow further.

.. list-table::
   :header-rows: 1

   * - bank
     - overflow at global route (tracks)
     - tightest area
     - router violations
   * - no padding
     - 701
     - 114%
     - 0
   * - wide gates padded
     - 595
     - 113%
     - 0
   * - padded, slew repaired after hold
     - 515
     - 113%
     - 0

Two sites of padding left 551 tracks, no better, and moved the tightest area to the
register files' corner. The flow keeps one site.

What is left is horizontal (454 of 515 tracks), in a strip from 20 to 30 um east. Of the
1,103 nets over its crowded edges, 705 are the outputs of the distance file's flops. Each
flop feeds one gate of each read port's AND-OR tree. In the twelve busiest of those nets
the flop stands 3 to 16 um from the west edge, its gate of one port 19 to 24 um and of the
other 33 to 40 um, so each net runs across the strip. The router needs none
of the held-back quarter there, and ends with no violation. A region that keeps each word's
flops and read gates together was not tried.

Sign-off
--------

The first whole runs of both partitions failed on items of the layout:

.. code-block:: text

   any-hit: FAIL structure  drivers: scan_out[0], scan_out[1]
            FAIL electrical port_buffers: 532 ports meet logic with no buffer or pad between
   bank:    FAIL electrical slew/func/SS: 79 pins over; worst hold3122/Y 0.4397 ns (at most 0.32)

Synthesis drives each scan output from a tie cell through a buffer. After stitching, that
buffer still drove a net named after the port, which the netlist reads as a second driver.
The stitch now removes drivers that are left with no load. The partitions now buffer every
port in placement. In the bank, hold repair at global routing put weak hold cells on
``scan_en`` ahead of the distance file's clock gates. Global routing now repairs slew and
load after hold, and then hold once more.

The second bank run still failed on slew at the clock gates' SE pins:

.. code-block:: text

   FAIL electrical slew/func/SS: 29 pins over; worst u_dreg.g_entry[52].u_gate.u_icg/SE
        0.4382 ns (at most 0.32)

One BUFx2 from timing repair drove 28 of those pins. The flow holds ``scan_en`` at 0 by case
analysis, and the timer then computes no slew on its tree, so neither repair nor the flow's
own check saw it. Sign-off judges it in both modes. The repair after hold now lifts the case
analysis on ``scan_en`` and puts it back afterwards. The router's extracted check, with the
case lifted, found the same 29 pins before and none after.

.. list-table::
   :header-rows: 1

   * - sign-off
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - failed
   * - any-hit, first run
     - +51.4
     - +146.8
     - +18.0
     - +9.7
     - structure, electrical, gatesim, record
   * - bank, first run
     - +26.9
     - +140.9
     - +25.7
     - +9.1
     - electrical, gatesim, mutants, record
   * - any-hit, last run
     - +44.2
     - +140.1
     - +17.3
     - +11.1
     - gatesim, record
   * - bank, last run
     - +26.7
     - +141.8
     - +27.4
     - +8.8
     - gatesim, mutants, record

TNS is zero at every corner of both runs. Routing, DRC (no marker outside the rules that
stock blocks break), LVS, IR drop (0.13% and 0.22%), equivalence and the RTL check pass at
both levels.

.. list-table::
   :header-rows: 1

   * - last run
     - cells
     - cell area (um2)
     - utilization
     - clock latency (ps)
     - clock skew (ps)
     - flow from RTL (s)
   * - any-hit
     - 7,533
     - 1,243
     - 67%
     - 195
     - 10
     - 32
   * - bank
     - 19,810
     - 3,209
     - 60%
     - 257
     - 23
     - 62

Three items fail for reasons outside the layout. ``gatesim`` starts the top's testbench
with every flop at one. At time 0, before the synchronous reset clears them, bank 0's
committed buffer asks its register file to read and write word 127 together, and the
register file model's check stops the run. The runs from random start states pass at both
levels. ``mutants`` at the bank catches 22 of 30 mutants (73%, against 85%). The survivors
lie in ``bank_ray`` and ``bank_write``. ``record`` needs a run with ``--record``.
