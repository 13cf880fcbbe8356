Top reset into the any-hit partition
====================================

With the RTL of the evening run, the top's ``rst_n`` port drives ``u_anyhit/rst_n`` with
no top flop between. It is the only failing end of the top, under rev A and rev B alike.

.. list-table::
   :header-rows: 1

   * - stage
     - slack (ps)
     - port budget
     - repeaters
     - wire
     - partition setup
     - clock skew
     - distance
   * - placement
     - -22.3
     - 374.8
     - 123.4
     - 45.8
     - 217.0
     - -155.0
     - 205 um
   * - clock tree
     - -112.2
     - 374.8
     - 137.2
     - 48.2
     - 207.9
     - -238.1
     - 205 um (286 um routed way)

The port is on the south edge and the partition in the middle row, 205 um away. The reset
takes the port's 40% of the period, then more than the whole partition budget for a top
flop's input (180 ps) on the wire alone, and the partition's pin is clocked ahead of the top's
mean arrival. The partition's own constraints assume a top flop beside it, as on every other
partition input. A reset flop of the top near each partition, fed from the port, closes the
path; the fix is in the top RTL.
