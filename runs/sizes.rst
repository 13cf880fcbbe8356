Sizes at first synthesis
========================

The first synthesis of each level ran on the bank RTL of commit 30d49b7 and on the first
drafts of the top and any-hit RTL, at the slow corner
(SS, 0.63 V, 100 C) with the clock of 937 ps, registers kept by name and polarity, and
inferred clock gates. The top was built under the rev B budgets, with both partitions as
black boxes. Cells include flops, clock gates, tie cells and macros. Area is the Liberty
cell area in um2, macros included.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - macros
     - area (um2)
     - macro area (um2)
     - estimate (cells)
   * - ``hitbuf_bank``
     - 17,501
     - 4,402
     - 288
     - 6
     - 4,384
     - 1,651
     - 22,000
   * - ``hitbuf_anyhit``
     - 5,800
     - 1,854
     - 286
     - 1
     - 1,211
     - 275
     - 18,000
   * - ``hitbuf`` own logic
     - 14,525
     - 3,787
     - 82
     - 0
     - 2,170
     - 0
     - 12,000
   * - all, four banks
     - 90,329
     - 23,249
     - 1,520
     - 25
     - 20,916
     - 6,880
     - 118,000

The whole unit is 24% under the estimate in cells. The any-hit partition is a third of
its estimate, so its floorplan area follows the netlist, not the plan's first cut. Hold
buffers at the macro pins and on scan paths are not in these counts.

Synthesis met the clock by its own estimate of the layout at every level: by 1 ps in the
bank (stage C of the commit pipeline into a clock gate's enable), 13 ps in the any-hit
partition and 5 ps at the top.

Threshold voltage mix (share of cells):

.. list-table::
   :header-rows: 1

   * - level
     - RVT
     - LVT
     - SLVT
   * - ``hitbuf_bank``
     - 78.9%
     - 13.8%
     - 7.3%
   * - ``hitbuf_anyhit``
     - 92.1%
     - 3.8%
     - 4.1%
   * - ``hitbuf``
     - 94.8%
     - 3.1%
     - 2.0%

Vt choices
----------

Flops and clock gates are RVT: synthesis reads the RVT sequential library alone, and the
clock tree is built of RVT buffers. Logic may take RVT, LVT or SLVT, and synthesis picks
the faster twin only where a path needs it, since every twin is priced by its leakage.
SLVT is 7.3% of cells at most at first synthesis, against the specification's limit of
32% at every level. The share is measured again after each repair stage, since repair can
swap cells to faster twins.
