Top routing, clock tree and sign-off on the partitions' final views
===================================================================

The top was rebuilt on the RTL of commit 29458b5 and on the partitions' final views. Two
faults stood in the way of detailed routing, and the clock tree missed its skew and its
clock slew. Figures are flat timing of all levels (``make flat-timing``) on each level's
final netlist and extracted parasitics, in functional mode, unless the flow's own reports are
named.

Partition pins off the top's tracks
-----------------------------------

The router stopped before routing:

.. code-block:: text

   No access point for u_bank0/du_valid (hitbuf_bank). 506 pins have none
   (hitbuf_bank/du_end FS: 2, hitbuf_bank/du_end N: 2, ...)

A bank's west and east pins alternate between M4 (pitch 0.048 um, offset 0.012 um) and M6
(pitch 0.064 um, offset 0.016 um). The floorplan snapped the banks to 0.048 um alone, so
the M6 pins of banks 0 and 1 were off track. Banks 2 and 3 are mirrored about x. A mirrored
pin lands at twice its offset from the grid, so no height puts both layers on the top's
tracks, and all their side pins were off track. Banks placed as built now snap to
0.192 um, a multiple of both pitches. Mirrored banks snap their top edge so that their M4
pins are on track, and the top's M6 tracks take the mirrored pins' offset over their height.
The distance-update ports beside them had been placed on the old M6 tracks and gave 32
``RightWayOnGridOnly`` markers at the west edge. They now keep to M4. Detailed routing ends
with 0 violations.

Clock tree
----------

Three causes kept the tree off its targets.

- A cell outside a placement region's group may not sit inside the region. The tree builder
  put the register port's leaf buffers outside the south channel. Legalization then left them in
  the row channel over bank 3, 60 um from their flops, with up to 72 ps of clock slew at
  typical. Clock buffers whose loads all share one group now join it and move among their
  loads (``join_clock_buffers``).
- The any-hit partition's own tree is about 50 ps shorter than a bank's, and the builder
  balances each partition pin by one insertion delay from its timing model. The any-hit
  registers came 402 to 433 ps after ``clk``, against 439 to 498 ps in the banks. One BUFx4
  before its ``clk`` pin brings them to 444 to 475 ps.
- Under a 40 ps limit, which the builder reports it cannot reach (it asks for about 77 ps),
  it balanced the top's registers worse. The limit is now 80 ps.

Two steps were tried and dropped. Buffering every clock net over 30 um
(``repair_clock_nets``) put in 291 weak buffers, and setup at global route fell to -268 ps.
A buffer before every clock gate 25 um from its driver delayed five crossbar flops by 45 ps
and raised the skew from 77.5 to 107.1 ps. Only the register port's gate that hangs on the
root net of ``reg_clk``, 49 um away, keeps a buffer of its own (``clock_gate_reach`` of 40 um).

Each row is a routed top with its flat timing at the slow corner. "Apart" is the spread of
register clock arrivals without derates, across the whole hierarchy. Clock slew counts the
clock pins of the top's registers, clock gates and partitions at the typical corner.

.. list-table::
   :header-rows: 1

   * - tree
     - registers after ``clk`` (ps)
     - apart (ps)
     - hold, slow and fast (ps)
     - clock pins over 60 ps at typical
   * - 60 ps sink slew, clusters of 16 within 20 um, gate buffers at 25 um
     - 467.6 to 586.6
     - 119.1
     - -12.6, -6.0
     - 7, worst 63.1 ps
   * - clusters of 64 within 20 um
     - 448.8 to 585.3
     - 136.5
     - -17.0, -3.8
     - 183, worst 82.4 ps
   * - skew limit 80 ps, no cluster bound
     - 402.0 to 533.5
     - 131.5
     - -3.5, -9.4
     - 37, worst 67.4 ps
   * - clock buffers join their loads' region, any-hit pin delayed
     - 416.5 to 494.0
     - 77.5
     - +10.0, +6.6
     - 0, worst 44.0 ps

The last row is the flow now. With the 5% derates, late arrivals against early ones, the
registers lie 123.0 ps apart at the slow corner and 66.7 ps at the fast one. Each bank alone
spans 89 ps that way, so the derated spread is reported and not judged. At the fast corner the
registers come 221.8 to 264.3 ps after ``clk`` (42.4 ps apart). The floorplan check finds no
logic cell in a channel: repair's new gates join their neighbours' regions.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top
   * - setup, flat, slow (ps)
     - +19.6
   * - hold, flat, slow and fast (ps)
     - +10.0, +6.6
   * - latest register after ``clk``, slow (ps)
     - 494.0
   * - registers apart, slow (ps)
     - 77.5
   * - worst clock pin slew, typical and slow (ps)
     - 44.0, 61.9
   * - global-route edges over the adjusted capacity
     - 1, by 1 track, with free tracks left
   * - router violations
     - 0
   * - cells, standard-cell area (um2)
     - 29,293, 4,194

At the slow corner four clock gate pins see up to 61.9 ps of slew, over the 60 ps that the
tree was built to there. Sign-off judges the typical corner. The global router's one edge over
the adjusted capacity is on M3 in the east channel at bank 1's south-east corner (19 nets on 18
tracks, a quarter of them held back for detailed routing), where the return port's wires run
down to the return unit. Detailed routing completes there.

Sign-off
--------

The first whole run failed two items of the layout. The register port's reset input
``reg_rst_n`` went straight to a gate and a flop (``electrical``, port_buffers), and hold at
the typical corner missed by 84.9 ps on 398 ends (``u_bank3/st_perr_code[1]`` to
``u_csr.perr_code_q[13]``). The partitions' typical views had been written with an ideal clock,
so their clock tree path read 0 ps against 177 to 234 ps. Ports that repair leaves wired to a
gate now get a buffer at global routing (``reg_rst_n`` and ``ret_ready``), and the typical views
are written with the tree propagated. The second run (``build/flow/signoff_top``, flow commit
1bda08f):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  gatesim      19 of 20 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6487 % (at most 1.75), 18.5 mV at u_bank3 (99.441, 34.916)
   FAIL  levels       0 of 2 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL hitbuf (not signed off): 25 passed; failed: gatesim, crossings, ir, levels, record

Sign-off's setup slack is +34.6 ps and hold +4.4 ps, on the partitions' views. None of the five
failures is in the layout.

- ir: the configuration names no power sources, so the grid was fed at its 33 M9 pin shapes
  a net. With the bumps that the power-grid stage writes (``reports/power_sources.toml``) as
  ``[power]`` sources, the same layout reads 0.30% on VDD and 0.33% on VSS (a run of ``ir``
  alone, with a copy of the configuration).
- crossings: the register port's handshake and its held words have no ``[[crossing]]``
  entry.
- gatesim: the directed test DR-13 shifts every scan chain, the ``reg_clk`` chain too, and
  then resets ``rst_n`` alone. The register port keeps the shifted state, and ``rp_ack`` rises
  with no request. The RTL has no chains, so only the final netlist fails.
- levels: the partitions' own runs fail on bench items.
- record: ``runs/signoff.csv`` has no row for the top yet.

The drc check ran the deck on 120 of the die's 600 windows.
