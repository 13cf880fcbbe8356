Register file clocks at the clock tree
=======================================

The first clock tree of the bank took each register file's ``rclk`` and ``wclk`` off the
clock before the tree was built and hung them, after it, on the leaf net of the nearest
flop with an ungated clock. A register file's clock pin loads 25 fF, about fifty flop
clock pins, so the leaf buffer slowed and the register files were clocked late.

.. code-block:: text

   110.26         network latency u_commit.c_end_slot[3]$_DFFE_PP_/CLK
          471.14  network latency u_cbuf.g_macro[0].u_regfile.u_macro/rclk

Hold repair then delayed every register file input past that late clock. The second run
left the register files on the clock net and let the tree builder balance them with the
flops.

.. list-table::
   :header-rows: 1

   * - bank, after the tree
     - register file latency (ps)
     - flop latency (ps)
     - hold buffers
     - setup WNS (ps)
   * - register files hung on leaves
     - 471
     - 240 to 270
     - 1,637
     - +1.8
   * - register files on the tree
     - 301
     - 256 to 286
     - 674
     - +18.0

Latencies are at the slow corner with late derates. The tree builder keeps the register
files on the register tree, so the flow keeps that.
