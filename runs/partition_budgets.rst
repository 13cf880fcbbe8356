Partition-to-partition budgets
==============================

The first placement of the top, with both partitions as timing models from their own
placement, missed setup by 31.9 ps (TNS -125.2 ps) on two kinds of path.

.. code-block:: text

   u_bank0/ahq_ready (hitbuf_bank)   457.35  489.24  -31.89 (VIOLATED)
   scan_out[7] (output)              534.20  563.86  -29.66 (VIOLATED)
   u_bank3/ahq_ready (hitbuf_bank)   457.20  486.78  -29.58 (VIOLATED)

Any-hit queue ready
-------------------

``u_anyhit/ahq0_ready`` drives ``u_bank0/ahq_ready`` with no top flop between: the any-hit
and bank ports meet directly. The launch inside the any-hit partition took 403.5 ps, the
top's wire 86 ps over 98 um, and the bank needs the ready 451.7 ps before the edge, since
it enables the request register at once. The partition budgets had assumed a top flop on
every port (180 ps in, 100 ps out), so each partition passed alone while the pair did not.

Inside the any-hit partition the ready comes from the skid buffer's valid flop, whose net
also loads the enables of the skid's 142-bit word: the port sat behind four buffers of
that tree.

The fix gives the ports that meet the other partition their own split of the 909 ps left
after uncertainty: 250 ps inside the launching partition, 150 ps of top wire for up to
160 um, and 509 ps inside the capturing one. That is an output delay of 687 ps and an
input delay of 400 ps on those ports. The any-hit partition then repairs its ready path
itself.

Scan ports
----------

``scan_out[7]`` is a bank chain's end, led 336 um to the south edge (626 um as placed
around the partitions). In functional mode the scan ports carry nothing, yet they held
40% of the period. They now keep a tenth of the period in functional mode and 40% of the
10 ns clock in shift. The partitions' scan ports take the top's 94 ps and 250 ps of wire,
350 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - top, placed
     - WNS (ps)
     - TNS (ps)
     - failing ends
   * - before
     - -31.9
     - -125.2
     - 5
   * - after
     - +28.5
     - 0
     - 0

The RTL moved between the two runs as well (the top grew from 3,812 to 4,437 flops), so
the comparison is of the same kind of path, not of the same netlist. The partitions'
budgets are not yet in their sign-off configurations, whose ``[[timing.port]]`` entries
must carry them.

Open
----

The top places 15,517 buffers among its 32,018 cells. Timing-driven global placement
added about 11,000 of them on the long nets between the partitions' pins and the top's
regions. That is not yet judged against the routing.
