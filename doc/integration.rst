===============================
etrog-hitbuf integration notes
===============================

These notes are for placing ``hitbuf`` in a shader core. The ports, the
transfers and the registers are given in the interface specification, and the
budgets and the floorplan in the specification.

Revisions
=========

Two revisions are delivered, because the shader core's revised floorplan is
not yet approved. Rev A has the any-hit bus on the north edge. Rev B, the
ECO, has it on the east edge, at the same height and in the same order, and
is timed with the raised input delays of the candidate ports (469 ps) and the
any-hit responses (515 ps). Everything else is the same: the outline, the
other pins, the clock tree, both partitions, the function and the registers.
Rev B is proved equivalent to the RTL of rev A. The integrator uses rev B
once the revised shader floorplan is approved, and rev A otherwise.

Views
=====

Each revision is delivered with these views, built by the Makefile from a
clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the full layout, with both partitions and the 25 macros merged in
   * - LEF
     - the abstract: outline, pins with their layers, routing obstructions
       on M1 to M7 outside the reserved M7 bands, and the power pins on M9
   * - Liberty
     - one timing model per corner, SS (0.63 V, 100 C) for setup and hold,
       and FF for hold
   * - netlist
     - the routed netlist of each level, with the scan chains stitched
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - the block's constraints in the ``func`` and ``shift`` modes, with
       the port budgets of its revision
   * - pin order
     - each pin's edge, layer and position along the edge

Figures that rest on the macro's typical-only view are estimates, and the
Liberty models carry its 10% derate.

Clocks and resets
=================

================= ====================================================
Input             What to supply
================= ====================================================
``clk``           0.937 ns, with the block's insertion delay of 595 ps
                  balanced against the core's other loads
``reg_clk``       10 ns, asynchronous to ``clk``
``rst_n``         active low, synchronous to ``clk``
``reg_rst_n``     active low, synchronous to ``reg_clk``
``scan_en``       0 in functional mode, 1 in scan shift
================= ====================================================

In scan shift both clocks run at 10 ns. The resets may be applied alone or
together, in any order, and each must stay low for at least its minimum
length in the specification.

Scan
====

The block has 22 full-scan chains, each inside one level and one clock and
at most 1,600 flops long. The chain number is the bit of ``scan_in`` and
``scan_out``.

========= ============================ ===========
Chains    Level                        Clock
========= ============================ ===========
0 to 2    top                          ``clk``
3         top                          ``reg_clk``
4 to 7    ``u_bank0``                  ``clk``
8 to 11   ``u_bank1``                  ``clk``
12 to 15  ``u_bank2``                  ``clk``
16 to 19  ``u_bank3``                  ``clk``
20 to 21  ``u_anyhit``                 ``clk``
========= ============================ ===========

``scan_en`` is buffered inside the block. Macro enables are off while it is
1, so the memories keep their contents through shift but are not tested by
the chains. A reset must precede functional use after shift.

Routing and the M7 reservation
==============================

The block routes signals on M1 to M7 and leaves three vertical M7 bands
empty for the shader core's L1-to-texture return bus. Each band runs the full
height and is one ninth of the block's width. The bands are centred at 1/6,
1/2 and 5/6 of the width. With the estimated width of 209 um they span 23.2
to 46.4 um, 92.9 to 116.1 um and 162.6 to 185.8 um from the west edge. The
LEF shows the bands as free of obstructions on M7 and obstructed on M1 to
M6. No M7 pin of the block lies in a band.

Power
=====

M8 and M9 carry the block's grid. Its supply is taken from 16 um bumps at a
50 um pitch per rail, as points on the M9 straps under them, about 24 per
rail over the block. The block's static IR drop is held to 2.5% of 0.63 V per
rail, measured from those bumps, so the drop from the package to the bumps is
the core's to budget. Each SRAM is taken at 4 mW.

What the integrator must guarantee
==================================

- ``rst_n`` and ``reg_rst_n`` each stay low for at least their minimum length.
- Traversal sends a ray's candidates and its end no earlier than the cycle
  after the ray's begin, and its end no earlier than the transfer of its last
  candidate.
- Traversal takes every distance update, since the update ports have no
  ready.
- The shader answers every any-hit request exactly once, after its transfer.
- The shader discards every request that ``rst_n`` cancels, and presents no
  response to any of them after ``rst_n`` is released.
- The register port's requester follows the four-phase handshake and starts
  with ``rp_req`` low after ``reg_rst_n``.
- The core meets the port budgets of the delivered revision at the block's
  pins, with the drivers and loads that the block was timed with
  (``BUFx4_ASAP7_75t_R`` and 10 fF).
