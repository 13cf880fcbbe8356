Clock insertion and skew budget
===============================

The specification allows 595 ps of insertion delay and 100 ps of skew across the
hierarchy, from the ``clk`` port to every flop and register file. The budget is split
between the top's tree, which runs in the channels to each partition's ``clk`` pin and to
the top's own flops, and each partition's tree.

.. list-table::
   :header-rows: 1

   * - part
     - insertion (ps)
     - skew (ps)
   * - top: ``clk`` port to a partition's ``clk`` pin
     - 300
     - 40
   * - partition: ``clk`` pin to its flops and register files
     - 295
     - 40
   * - top: ``clk`` port to the top's own flops
     - 595
     - 40
   * - across the hierarchy, flop to flop
     - 595
     - 100

The remaining 20 ps of skew covers the spread of the partitions' pin arrivals. Each
tree is built with ``-max_skew 40``. The top's tree balances a partition pin against the
partition's own insertion delay, which the partition's timing model gives as its clock tree
path.

First trees (slow corner, placement parasitics)
-----------------------------------------------

The tree builder's own figures, after each level's clock tree stage. The top's tree counts
each partition pin with the partition's insertion delay from its timing model, so its
latency and skew run from the ``clk`` port to every flop of the hierarchy.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - tree skew (ps)
     - skew that routing may add (ps)
   * - ``hitbuf_bank``
     - 257 to 278
     - 20.9
     - 24.3
   * - ``hitbuf_anyhit``
     - 206 to 217
     - 11.3
     -
   * - ``hitbuf``, ``clk``, across the hierarchy
     - 199 to 479
     - 47.5
     - 29.2
   * - ``hitbuf``, ``reg_clk``
     - 308 to 335
     - 27.2
     - 17.3

The lowest top figure, 199 ps, is a partition pin; the flops behind it follow by the
partition's own tree. Insertion across the hierarchy is 479 ps at most, against 595 ps.
The tree's skew, 47.5 ps and 29.2 ps for routing, is within 100 ps; timed over all edges
with the 5% derates, the top reports its flops 110.4 ps apart, over the budget. These
figures rest on the partitions' timing models and on placement parasitics; flat timing of
the routed levels measures them.
