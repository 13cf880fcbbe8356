Bank congestion at global route
===============================

The bank's first global route, after the clock tree, ended with 5,778 tracks of overflow
against the adjusted capacity (a quarter of each layer held back for detailed routing),
on 7% of the gcell edges. Every edge still had free tracks.

.. code-block:: text

   Layer   Resource  Demand  Usage   Max H / Max V / Total
   M2       148114    68177  46.03%     2 /  0 /  417
   M3       207964   134875  64.85%     0 /  3 / 2360
   M4       157269   100081  63.64%     3 /  0 / 1172
   M5       151644    76395  50.38%     0 /  2 / 1448
   M6        84456    47016  55.67%     2 /  0 /  381
   Tightest area (35.3, 14.8) (37.6, 17.1) um: 121% of what detailed routing can fill;
   18.8% of the die is above 100%.

The overflow lies in one patch, 20 to 70 um from the west edge and 10 to 30 um up, over
the logic west of the register files. The named flops there are mostly the committed
distance file's (471 of its 2,190), whose three 64-entry read ports and two write ports
converge on the commit and response pipelines.

Routability-driven global placement was tried once, since the placer can swell cells
where routes crowd. It left the patch where it was and cost setup slack.

.. list-table::
   :header-rows: 1

   * - bank, global route
     - overflow (tracks)
     - tightest area
     - setup WNS (ps)
     - hold WNS (ps)
   * - timing-driven placement
     - 5,778
     - 121%
     - +10.2
     - +11.7
   * - timing- and routability-driven
     - 6,003
     - 128%
     - -14.1
     - +11.0

The flow keeps timing-driven placement alone.

Once the register files sat on the M4 tracks, the bank routed with 4,336 violations: about
3,470 over the same patch and 860 at the register files. The logic west of the register
files fills about 65% of its own area, although the bank as a whole is at 56%, so a lower
placement density was tried on the same netlist, to spread the logic toward the register
files.

.. list-table::
   :header-rows: 1

   * - bank, same netlist
     - overflow (tracks)
     - tightest area
     - die above 100%
     - setup WNS at global route (ps)
     - router violations (logic / register files)
   * - density 0.65
     - 9,178
     - 138%
     - 23.2%
     - -32.1
     - 4,336 (3,470 / 860)
   * - density 0.55
     - 4,465
     - 120%
     - 16.0%
     - -4.7
     - 2,431 (1,124 / 1,298)

The flow now places the bank at 0.55. About 1,100 violations remain over the distance file's
logic; the router asks for more room there, which the floorplan or the file's read ports
must give.
