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

First trees (slow corner, late derates, placement parasitics)
-------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - insertion (ps)
     - skew (ps)
   * - ``hitbuf_bank``
     - 256 to 286
     - 30
   * - ``hitbuf_anyhit``
     - 203 to 216
     - 13
   * - top, to the partition pins
     - 184 to 245
     -
   * - top, to its own flops
     - up to 562
     -

Insertion to a bank's flops is therefore about 440 to 530 ps, and the top's own flops sit
up to 562 ps, within 595 ps. The top's flops run up to eight buffer levels deep, behind
the partitions' pins, so the skew across the hierarchy is about 120 ps by these figures,
over the budget of 100 ps. These figures rest on the partitions' timing models and on
placement parasitics; only flat timing of the routed levels measures them.
