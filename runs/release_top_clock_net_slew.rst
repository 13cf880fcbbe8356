Release top with clock_net_slew
===============================

From commit cb369e7 every top sets ``clock_net_slew`` (60 ps). After the tree is built, each
tree buffer whose output slew at SS is over it becomes the largest clock buffer. The 1.2 GHz
top set it alone before (run record "The 1200 grade's top: scan enable slew, channel gates and
gated skew"). The release's top, signed off in release 1.3 without it, takes it at its next
rebuild. Its top was rebuilt once at commit cb369e7 (``make hitbuf-views``, then ``make
flat-timing``) on the release's partitions of this build, whose layouts equal release 1.3's.

.. code-block:: text

   clock net clknet_leaf_7_clk: clkbuf_leaf_7_clk at 104.7 ps of slew becomes BUFx12_ASAP7_75t_R
   clock nets: 7 buffers over 60 ps of slew resized

The seven buffers had 62.3 to 104.7 ps of output slew at SS.

.. list-table:: Release top, before (release 1.3's layout) and after
   :header-rows: 1

   * - figure
     - release 1.3
     - with ``clock_net_slew``
   * - skew across the hierarchy, SS (flat timing)
     - 98.1 ps
     - 97.7 ps
   * - insertion delay, SS
     - 491.7 ps
     - 488.9 ps
   * - skew across the hierarchy, FF
     - 58.4 ps
     - 58.2 ps
   * - setup WNS, SS (flat timing)
     - +18.0 ps
     - +18.0 ps
   * - hold WNS, SS and FF (flat timing)
     - +36.7 ps, +10.2 ps
     - +24.1 ps, +7.0 ps
   * - worst register clock pin slew, SS
     - 39.2 ps
     - 40.1 ps
   * - cells, finish
     - 31,364
     - 32,483
   * - SLVT share, finish
     - 1.7%
     - 4.1%
   * - setup and hold WNS, finish
     - +31.8 ps, +9.2 ps
     - +39.5 ps, +7.0 ps
   * - router violations
     - 0
     - 0

The skew falls by 0.4 ps and the register clock pins keep their slews. The release's port
registers were already within 32.2 ps of their mean against sign-off's 46.85 ps, so the
setting is not expected to move a sign-off figure there; no sign-off run of the rebuilt top was
made. The hold margin at FF falls by 3.2 ps and stays positive.
