Sign-off of release 1.2's base
==============================

The base of release 1.2 is the released RTL with three function-neutral changes (the
revision's tie cells, the any-hit and bank kind decodes and the csr's kind-3 error enables,
each in a kept module; commit a95caee) and spare clusters at every level (Specification,
Metal fixes). Two runs on clean checkouts of commit 6fce03d, each with an empty build
folder, eight threads and ``SIGNOFF_FLAGS=--record``, on 2026-12-25, signed it off:
``make signoff`` (flow from 00:47, sign-off runs to 02:35 UTC) and ``make signoff-1200``
(sign-off runs to 02:40 UTC). Both checkouts built byte-identical layouts to the working
build's (every ``final.def`` of both grades compared). Sign-off runs took turns, one at a
time. Both make targets exited 2, for the misses below.

Verdicts
--------

============================= ================ ============================================
Configuration                 Verdict          Open or failed
============================= ================ ============================================
``hitbuf_bank``               SIGNOFF PASS     none (29 checks pass)
``hitbuf_anyhit``             SIGNOFF PASS     none (29 checks pass)
``hitbuf`` (rev A)            SIGNOFF OPEN     ``ir``, a ``tool:`` row (29 checks pass)
``hitbuf_revb`` (rev B)       SIGNOFF OPEN     ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_1200``          SIGNOFF PASS     none (29 checks pass)
``hitbuf_anyhit_1200``        SIGNOFF PASS     none (29 checks pass)
``hitbuf_1200``               SIGNOFF FAIL     ``electrical`` failed; ``ir`` open (28 pass)
============================= ================ ============================================

``record`` was not applicable in these runs, since they wrote the figures
(``runs/signoff.csv``, commit e3c7647).

Figures
-------

=============================== ============ ============ ============ ============ ============
figure (sign-off)               bank         any-hit      top, rev A   bank 1200    any-hit 1200
=============================== ============ ============ ============ ============ ============
setup slack                     +25.3 ps     +50.2 ps     +27.6 ps     +31.6 ps     +16.9 ps
hold slack                      +15.4 ps     +7.7 ps      +5.5 ps      +14.7 ps     +9.8 ps
power, bench workload           40.77 mW     7.55 mW      180.08 mW    45.70 mW     8.56 mW
placed cells                    20,996       7,809        32,991       20,862       7,892
=============================== ============ ============ ============ ============ ============

Rev B: setup +27.6 ps, hold +9.9 ps, 179.92 mW. The grade's top: setup +3.6 ps, hold
+8.8 ps, 201.82 mW.

Spares and kept cells
---------------------

``make check-spares`` passed at every level of both grades: 17, 8 and 45 whole clusters
(221, 104 and 585 spare cells, 1.05%, 1.33% and 1.77% of the levels' cells at finish), the
farthest logic cell 17.1, 12.8 and 24.0 um from a whole cluster against 30 um, every spare
flop on a chain. Its bad-input case (cluster 0 taken out of the bank) was caught.
``make check-kept`` found the 3, 8 and 11 kept cells with their names and connections at
each level, and its four bad netlists were caught. The gate-level scan flush passed at
every level with the spare flops in the chains: bank 4 chains and 4,507 flops, any-hit 2
chains and 1,988 flops, top 22 chains and 24,603 flops.

The starting utilization is 52.38% for the bank and 55.31% for the any-hit partition
(``make check-floorplan``), in the frozen outlines. The bank's synthesis takes the high
effort for it: at the default effort the kept decode's netlist filled 52.62% of the frozen
outline; high effort gave 52.4% at synthesis for the same estimated miss. The any-hit
partition's outline is frozen at 1,163 sites, as the bank's is: sized from its new cell
area it would have grown by 7 sites onto the top's VSS strap, which gave the top 10 router
violations.

Release's own checks
--------------------

Every project check of ``make signoff`` passed but one:

- IR drop of the hierarchy: rev A 1.641% and 1.517% (bank 0.621% and 0.687%, top 1.020%
  and 0.830%), rev B the same, against 2.5% per rail (``make ir-share-a``, ``ir-share-b``).
- Flat timing of rev A at SS and FF in both modes: setup +12.9 ps, hold +7.7 ps at FF,
  skew 91.1 ps at SS and 50.7 ps at FF, insertion delay 506.8 ps and 275.2 ps.
- The ECO: 180 cells added and moved (22 added, 158 moved) against 989, clock tree nets
  unchanged (558), partitions frozen, the ECO's inputs the frozen RTL of commit a95caee,
  its equivalence.
- Hand-off of both revisions read back; floorplan, chain, spare and kept-cell checks; scan
  flush; four-state runs of the workload and of the resets; every bad-input case caught.
- Miss: ``make flat-timing-revb``. Rev B's clock arrival must stay within 1 ps of rev A's at
  every register. It moved by 5.223 ps at ``spare_38_flop/CLK`` (4.9, 3.9 and 3.9 ps at
  spare flops 36, 44 and 43) and by up to 1.236 ps at 13 other registers (7 of ``u_alloc``,
  4 of ``u_ret``, ``rst_q`` and ``anyhit_rst_q``), at SS in functional mode; 2.961 ps at
  FF. The ECO kept every clock net's cells, pins and wires
  (its own check). The four spare flops stand in the top's northern channels (at
  y = 237 and 287 um, spare 38 at x = 188 um by the east edge), where the ECO reroutes the
  any-hit bus from rev A's north edge to rev B's east edge. The arrivals moved with the
  parasitics of the rerouted signal wires beside those flops' clock wires; this was read
  from the places, not proved by a separate extraction. The ECO script is frozen. Not closed in this run;
  closed at commit 7356d60 by the any-hit bus on M2 to M4 (run record "Rev B's clock arrival
  against rev A's").

Grade's own checks
------------------

``make signoff-1200`` passed the IR check of the hierarchy (1.739% and 1.600%), the SLVT
share (bank 12.8%), the scan flush, the spare and kept-cell checks and the hand-off
read-back, and missed three items at the grade's top:

- ``electrical`` of ``hitbuf_1200``: 35 scan-enable pins over the slew limit at SS, the
  worst ``u_ret.u_port_skid.skid_data[57]$_DFFE_PP_/SE`` at 0.336 ns against 0.32 ns.
- Flat timing: skew 122.5 ps against 100 ps at SS in both modes (setup +2.2 ps, hold
  +0.8 ps at FF pass). The latest registers are 14 of the top's csr control registers
  (``u_csr.enable``, ``u_csr.limit``) at up to 546.0 ps, behind a clock gate that the tree
  builder fed through a buffer of 73 ps ahead of the gate and one of 43 ps after it; every
  other register arrives by 510 ps.
- Floorplan: 2 logic cells in the top's channels (``remap10622`` and one other), made by
  the grade top's repair on the routed design.

The release's top has the same tree structure: its skew rose from 66.8 ps at release 1.1 to
91.1 ps, and its insertion delay from 479.6 ps to 506.8 ps, with 45 spare flops added to
the tree in the channels. These three misses of the grade's top are not closed in this
release; each is listed in the README.

What was read of them, for the next layout of the grade's top:

- The 35 scan-enable pins hang on one net of 65 loads, driven by
  ``load_slew9587`` (BUFx10), which the placement stage's slew repair made
  (20 ps of margin); the routed net ends 16 ps over the library's 0.32 ns.
  The top has no slew repair after its hold repair, which the partitions have
  (``repair_after_hold``, with scan enable's case analysis lifted). A trial
  that gave the global-route stage's slew repair a margin changed nothing at
  the top, since that repair runs only where ``repair_after_hold`` is set: the
  trial's final DEF was byte-identical to the run's. A second trial turned
  that repair on at the grade's top (``repair_after_hold 1`` in its grade
  settings, on a copy of the clean checkout's partitions): its finish ended at
  -351.5 ps of setup in the flow's own timing, so it was dropped and is not in
  the release. Its cause was not read.
- ``remap10622`` (NOR2x1, SLVT) stands at (155.0, 60.2) um in the routed
  database already; it comes from a repair before detailed routing, which at
  the grade's top keeps 25 ps of setup in hand. It did not join its
  neighbours' region.
- The late csr registers sit behind a clock gate that the tree fed through a
  73 ps buffer ahead of the gate and a 43 ps buffer after it; the tree's skew
  limit (75 ps at the grade's top) does not balance gated branches.
