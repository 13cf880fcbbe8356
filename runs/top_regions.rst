Top regions after the scan swap
===============================

The floorplan puts the top's units in regions (crossbar, return, register port) and groups
their flops and gates into them. The scan swap makes each flop anew, so the swapped flops
had left their groups, and the top was placed with its flops free. The swap now puts each
flop back into its unit's group. Repair buffers stay free: joining them to their
neighbours' groups sent the repeaters between partitions into the crossbar region and took
the placed top from -10.9 ps to -98.5 ps.

.. list-table::
   :header-rows: 1

   * - top
     - placed WNS (ps)
     - tree latency (ps)
     - tree skew (ps)
     - slew at a register (ps)
     - global-route overflow
   * - flops free
     - -22.3
     - 193 to 491
     - 51.8
     - 38.5
     - not run
   * - flops in their regions
     - -10.9
     - 285 to 644
     - 113.5
     - 102.6
     - 33,992

Both runs fail at the top's reset into the any-hit partition (``top_reset.rst``). With the
flops in their regions the tree runs ten buffer levels to the crossbar's flops and exceeds
the specification's 595 ps of insertion, and after it three more ends miss:

.. code-block:: text

   rst_n        -> u_anyhit/rst_n                -130.0  skew -263.4  buffers 138.9 over 205 um
   ah_req_ready -> u_anyhit/ah_req_ready          -65.8  skew -263.4  buffers 121.1 over 142 um
   u_csr.limit  -> u_alloc.ray_beg_id[1]          -56.6  19 gates 355.7, buffers 258.1, 186 um
   rst_n        -> u_xbar.cand_ready[2]           -18.6  buffers 284.2 over 235 um

The global route still overflows where 2,194 nets cross from the banks' side of the middle
row toward the crossbar (GRT-1285: 1,946 tracks). Open: the top's clock tree with the
regions, and the crossbar's limit path from the register port in the south channel.
