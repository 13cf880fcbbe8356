Routing at the register files' pins
===================================

Detailed routing of both partitions stops at once on the register files' pins:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tags.u_table.u_macro/rdata_out[0]
   (fakeregfile_128x64). 188 pins have none ... 188 pins of blocks lie on no track of their
   layer (place_macro puts them on tracks), or fixed metal shuts them in.

The bank has 1,258 such pins. The floorplan places each register file with
``place_macro -exact`` at a y origin of 0.540 um. The pins are 24 nm squares on M4, whose
tracks lie at 0.012 + k x 0.048 um; a pin centre lands on a track only where the macro's y
origin is a multiple of 0.048 um.

In a scratch copy of each partition the register files were moved down by 12 nm to such an
origin, after the clock tree, and routed with the flow's own global and detailed routing.

.. list-table::
   :header-rows: 1

   * - partition
     - violations
     - where
     - router time
   * - ``hitbuf_anyhit``
     - 436
     - all within 0.1 um of the register file's pin edge, M4 and M5
     - 15 s
   * - ``hitbuf_bank``
     - 13,816
     - 12,300 over the six register files (M4 rect-only 7,216, M4 shorts 3,768);
       about 1,300 over the committed distance file's logic, the patch of the bank's
       global-route overflow
     - 43 s

At the any-hit partition the violations are the router's via enclosures on the pins
against the register file's own M4 obstruction and supply bars, which stand 0.024 um from
the pins, and M5 shorts between neighbouring pins' vias. The any-hit partition's
extracted slack on that layout was +13.1 ps setup and +10.2 ps hold.

Not settled: how the pins are reached without vias on them, and how the bank's facing
pairs of register files share their gap. The flow's routing stages ran; the layouts are not
usable.
