Derivative r32: first full layout
=================================

``make flow DERIVATIVE=r32`` built the derivative's bank and top on the frozen outline to GDS
and views: scan chains, spare clusters, clock trees, routing, the routed repair, the GDS merge,
and each corner's timing view in a session of its own. The top places the release's any-hit
partition from ``build/flow/hitbuf_anyhit`` as built, and its GDS takes that partition's GDS
unchanged. Eight threads on eight cores; the bank took about 70 s and the top about 2 minutes.

The first pass (commit cb369e7) left the top's router with 43 violations. Their cause was the
top's M7 grid, and commit 1b8f6ae fixed it; the figures below are from that commit unless a
row names cb369e7. The bank's layout is the same at both commits.

Results
-------

.. list-table:: Finish stage at SS, rev B budgets at the top
   :header-rows: 1

   * - figure
     - ``hitbuf_bank`` (r32)
     - ``hitbuf`` (r32)
     - ``hitbuf`` (r32), cb369e7
   * - cells
     - 13,716
     - 29,242
     - 29,681
   * - standard-cell area, um2
     - 2,175.1
     - 4,084.8
     - 4,075.9
   * - utilization
     - 52.0% at the floorplan, 60.6% at finish with the register files
     - own cells 57.1% of the crossbar region at synthesis
     -
   * - setup WNS, TNS
     - +6.5 ps, 0
     - +35.5 ps, 0
     - +23.1 ps, 0
   * - hold WNS
     - +13.1 ps
     - +9.9 ps
     - +6.8 ps
   * - global route, edges over the adjusted capacity
     - 33 edges, 34 tracks, all with free tracks
     - 1 edge, 1 track, with free tracks
     -
   * - router violations
     - 0
     - 0
     - 43
   * - SLVT share
     - 1.1%
     - 1.4%
     - 4.3%

For comparison, release 1.3's bank ended with 20,437 cells, setup +9.9 ps and hold +10.9 ps,
and 405 edges 409 tracks over the adjusted capacity; its top with 31,364 cells, setup
+31.8 ps and hold +9.2 ps.

``make check-floorplan DERIVATIVE=r32``, ``check-spares`` and ``check-slvt`` pass at both
levels. The bank has four chains of 756 to 759 flops and the top three ``clk`` chains of 1,432
to 1,434 and one ``reg_clk`` chain of 121. Spare clusters lie within 14.61 um of every logic
cell in the bank and 24.83 um at the top, against 30 um.

Router violations of the first pass
-----------------------------------

.. code-block:: text

   violation type: Short
     srcs: net:_05569_ inst:u_bank3
     bbox = (165.5570, 50.2000) - (165.7260, 50.2320) on Layer M6
   violation type: Lef58EolKeepOut
     srcs: net:_05650_ net:VDD
     bbox = (165.8300, 44.4680) - (165.8750, 44.4680) on Layer M6

Of the 43, 27 were shorts, 9 end-of-line keep-outs, 5 metal spacing, one end-of-line spacing
and one cut spacing. All but two lay along the banks' east edge (x 165.726 um), beside their
return pins on M4 and M6, and two at the any-hit partition's west edge (x 101.52 um). At both
edges an M7 VDD strap crossed the edge: 165.692 to 166.236 um and 101.303 to 101.847 um. The
top's M6 straps in the channel end 0.1 um outside a partition, so the strap's vias stood on
their ends, where the signal wires leave the partition's pins. In the release the nearest
strap outside a partition's side edge stands 0.48 um away, and none crosses one.

The top's grid now keeps every M7 strap off a partition's side edge and at least 0.45 um
outside it. A column that would break this widens its outer margins a site at a time. The
derivative's third and fourth columns start 0.27 and 0.86 um further east, with 8 and 4
straps a net as before. The release's grid is unchanged. The router then ended with no
violation.

Clock trees
-----------

At the top the tree builder made 352 clock nets for ``clk``. Three clock gates stood over
40 um from their driver and got a buffer each, hung one stage up. One buffer stands before
``u_anyhit/clk``. ``clock_net_slew``, which every top sets from commit cb369e7, made six
buffers with 65.8 to 110.9 ps of output slew at SS into BUFx12. The worst register clock pin
slew of the top is 39.2 ps at SS.

The bank's register files stay on their gated branches. ``make macro-clocks LEVEL=hitbuf_bank
DERIVATIVE=r32`` reads 33.3 ps of slew at the worst register-file clock pin and 139.7 ps of
slack at the worst gate enable.

``make flat-timing DERIVATIVE=r32`` reads the whole hierarchy, each partition from its final
netlist and parasitics and the register files' clock pins included:

.. code-block:: text

   pass  setup worst slack, slow                                   33.8 ps         >= 0
   pass  hold worst slack, slow                                    25.0 ps         >= 0
   all          18495      367.9 to   462.6      349.5 to   485.7
   top           4300      367.9 to   462.6      349.5 to   485.7
   u_anyhit      1991      388.5 to   430.8      369.1 to   452.3
   u_bank0       3051      402.6 to   447.1      382.4 to   469.4
   pass  insertion delay, latest register, slow                   462.6 ps  <= 595.0 ps
   pass  skew across the hierarchy, slow                           94.8 ps  <= 100.0 ps
   pass  hold worst slack, fast                                     8.8 ps         >= 0
   pass  skew across the hierarchy, fast                           52.9 ps  <= 100.0 ps

The hierarchy's skew is 94.8 ps at SS, against 100 ps. The top's own registers span all of
it, and the banks' registers lie within 387.9 to 447.1 ps. The insertion delay is 462.6 ps,
29 ps less than the release's 491.7 ps, since the die is smaller.

Not run
-------

The sign-off command was not run on the derivative, so DRC, LVS, antennas, IR drop, the
timing of every mode and corner by the command, and the hierarchy's IR check are open. The
flow's own figures rest on a typical-only register-file model.
