Sign-off of release 1.3
=======================

Release 1.3 was signed off in two clean checkouts, each with an empty build
folder, eight threads and ``SIGNOFF_FLAGS=--record``:

- ``make signoff`` (the base of both revisions, then the metal fix of every
  level) on commit db6bb9c, 2026-12-25, 17:34 to 20:08 UTC;
- ``make signoff-1200`` (the grade) on commit 74064ce, 18:51 to 19:42 UTC,
  side by side with the first.

The commits between db6bb9c and 74064ce change a test's lint waiver, the
power breakdown's script and records, and the cts stage, where the 1.2 GHz
top gains ``clock_net_slew``; the release's top does not set it. Every level
of the 1.067 GHz flow, run again at commit 74064ce, gave ``final.def``,
``final.v``, ``final.gds`` and ``final.spef`` byte-identical to those of the
sign-off run of db6bb9c. CI ran beside the sign-off runs.

Earlier runs of this release
----------------------------

- Commit 6613a14 (17:05 UTC): ``gatesim`` of ``hitbuf_anyhit`` failed 20 of
  20 at both grades. From an all-ones start the wrapper's checks, armed while
  ``rst_n`` was high, saw bank 0's committed buffer (kept in RTL in the any-hit
  partition's runs) read and write word 127 before the first reset had acted.
  Commit 9046cba arms them once ``rst_n`` has been low; the synthesized
  netlists are unchanged. The runs were stopped.
- Commit db6bb9c, ``make signoff-1200`` (17:34 to 18:34 UTC): every
  configuration as below except ``hitbuf_1200``, which failed ``clocks``:
  port skew at SS 46.0 ps against 41.65 ps (5% of the period), 18 of 937 port
  registers over, the return port's skid registers below a ``BUFx8`` that
  drove 12 leaf buffers at 91 to 100 ps of slew. Its own checks passed, and it
  exited 2. Commit 74064ce gives the grade's tree buffers over 60 ps of slew
  the largest clock buffer (run record "Clock skew across the hierarchy,
  release 1.3").

Verdicts
--------

========================== =============== ========================================
Configuration              Verdict         Open or failed
========================== =============== ========================================
``hitbuf_bank``            SIGNOFF PASS    none (29 checks pass)
``hitbuf_anyhit``          SIGNOFF PASS    none (29 checks pass)
``hitbuf`` (rev A)         SIGNOFF OPEN    ``ir``, a ``tool:`` row (29 checks pass)
``hitbuf_revb`` (rev B)    SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_metalfix``   SIGNOFF PASS    none (30 checks pass)
``hitbuf_anyhit_metalfix`` SIGNOFF PASS    none (30 checks pass)
``hitbuf_metalfix``        SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_revb_metalfix``   SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_1200``       SIGNOFF PASS    none (29 checks pass)
``hitbuf_anyhit_1200``     SIGNOFF PASS    none (29 checks pass)
``hitbuf_1200``            SIGNOFF OPEN    ``ir``, a ``tool:`` row (29 checks pass)
========================== =============== ========================================

The ``ir`` rows read 2.7223% on VDD and 2.7089% on VSS at rev A's top (rev B
2.7087% on VSS), and 2.5474% and 2.5011% at the grade's (signoff 1.6d, tried
again in these runs; 3.29% and 3.27% in release 1.2). The project's check of
the hierarchy stands in and passes: 1.442% and 1.340% at rev A and rev B,
1.394% and 1.244% at the grade, 1.442% and 1.340% at both fixed tops, against 2.5%
per rail.

Figures
-------

================== ============== ============== =========== =========== ============ ==============================
figure (sign-off)  bank           any-hit        top, rev A  rev B       top 1200     bank and any-hit 1200
================== ============== ============== =========== =========== ============ ==============================
setup slack        +26.5 ps       +46.5 ps       +38.5 ps    +38.5 ps    +26.3 ps     +43.0 ps, +16.6 ps
hold slack         +10.8 ps       +10.3 ps       +9.9 ps     +9.9 ps     +7.6 ps      +9.6 ps, +7.3 ps
port skew          12.6 ps        14.0 ps        32.4 ps     32.6 ps     32.7 ps      14.2 ps, 11.1 ps
workload power, TT 9.75 mW        3.31 mW        9.26 mW own 9.06 mW own 10.37 mW own 10.97 mW, 3.62 mW
power_mw, TT       33.75 mW       7.31 mW        151.59 mW   151.38 mW   157.86 mW    34.97 mW, 7.62 mW
IR drop, own       0.552%, 0.600% 0.158%, 0.155% tool: row   tool: row   tool: row    0.504%, 0.544%; 0.167%, 0.176%
placed cells       20,437         7,833          31,364      30,991      33,377       20,968, 7,898
================== ============== ============== =========== =========== ============ ==============================

"Workload power" is internal plus switching plus leakage power over the
bench's whole ``workload`` run, the partitions' goal; a top's is its own
cells'. ``power_mw`` adds the IR allowance of 4 mW on each register file
and, at a top, its partitions at their own runs' power. The block's workload
power is 51.59 mW (rev B 51.38 mW) at 1.067 GHz and 57.86 mW at 1.2 GHz.

The metal fix's four configurations read the base's slack, power and IR drop. Their ``frozen`` check found no change of ``base_layers``, ports, pins, pin order, outline or clock tree, and 2, 4, 6 and 6 nets rerouted at the bank, the any-hit partition and the two tops. The fixed tops' ``cells_added`` reads 1, the base's spare tie that the fix connects, as in release 1.2.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - IR drop of the hierarchy, rev A and rev B
     - pass: 1.442% and 1.340% (bank 0.552% and 0.600%, top 0.890% and 0.740%)
   * - ECO rules and equivalence
     - pass: 164 cells added and moved against 941 (6 added, 158 moved; 379 removed), all 485 clock nets' wires kept, ECO RTL commit 9046cba
   * - Flat timing of rev A
     - pass: setup +18.0 ps at SS, hold +10.2 ps at FF; skew 98.1 ps and insertion 491.7 ps at SS, 58.4 ps and 262.6 ps at FF
   * - Flat timing of rev B against rev A
     - pass: skew 97.8 ps at SS; every clock pin's arrival within 0.503 ps at SS and 0.280 ps at FF of rev A's, against 1 ps
   * - Gated clocks of the register files
     - worst gate enable +76.2 ps (bank), +259.9 ps (any-hit) at SS; macro clock slew 32.3 to 33.5 ps
   * - Metal fix: flat timing of both revisions
     - pass at SS and FF in both modes on both revisions: setup, hold, insertion and skew as the base's (98.1 ps at SS for rev A, 97.8 ps for rev B); every one of 24,653 clock pins within 0.346 ps of the base's arrival at SS and 0.179 ps at FF
   * - Metal fix: IR, rerouted nets, scan flush, spares, hand-off
     - pass: rerouted nets exactly the touched ones, the fixed partitions' abstracts the base's, scan flush at every fixed level, spare check on every fixed layout, hand-off of both revisions read back; four bad inputs caught
   * - Grade: flat timing
     - pass: setup +11.6 ps at SS, hold +10.5 ps at FF; skew 91.9 ps and insertion 479.3 ps at SS, 58.8 ps and 261.8 ps at FF
   * - Grade: IR drop of the hierarchy
     - pass: 1.394% and 1.244% (bank 0.504% and 0.544%, top 0.890% and 0.700%)
   * - Grade: gated clocks
     - worst gate enable +108.1 ps (bank), +355.7 ps (any-hit); macro clock slew 32.7 to 33.7 ps
   * - Both grades: floorplan and chains, spares, kept cells, scan flush, four-state runs, hand-off read-back
     - pass at every level; every bad input caught
   * - Grade: SLVT share
     - pass at every level (``make signoff-1200``); the over-limit case caught
   * - 1.067 GHz release: SLVT share
     - not run: ``make signoff`` of commit db6bb9c had no SLVT step at any level, base or metal fix; the release's SLVT share was first measured in release 1.4's sign-off
