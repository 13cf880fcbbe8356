Sign-off of release 1.2
=======================

One commit, e43c1f0, was signed off whole: the base of both revisions, the
metal fix of every level and the 1200 grade. Two clean checkouts of it, each
with an empty build folder, eight threads and ``SIGNOFF_FLAGS=--record``, ran
``make signoff`` (06:13 to 08:42 UTC, 2026-12-25) and
``make signoff-1200`` (06:13 to 07:23 UTC) side by side. Sign-off runs took
turns, one at a time. ``make signoff`` runs the metal fix's part
(``make signoff-metalfix``) after the base's, on the layouts that it has just
built. ``make signoff`` exited 2, for the one project check that missed (below);
``make signoff-1200`` exited 0.

The release's layouts of all three levels are byte-identical to those of the
clean run of commit 6fce03d (run record "Sign-off of release 1.2's base"),
and so are the grade's partitions (``final.def`` compared). The grade's top
changed by the three settings of the run record "The 1200 grade's top: scan
enable slew, channel gates and gated skew".

Verdicts
--------

============================= ================ ============================================
Configuration                 Verdict          Open or failed
============================= ================ ============================================
``hitbuf_bank``               SIGNOFF PASS     none (29 checks pass)
``hitbuf_anyhit``             SIGNOFF PASS     none (29 checks pass)
``hitbuf`` (rev A)            SIGNOFF OPEN     ``ir``, a ``tool:`` row (29 checks pass)
``hitbuf_revb`` (rev B)       SIGNOFF OPEN     ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_metalfix``      SIGNOFF PASS     none (30 checks pass)
``hitbuf_anyhit_metalfix``    SIGNOFF PASS     none (30 checks pass)
``hitbuf_metalfix``           SIGNOFF OPEN     ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_revb_metalfix``      SIGNOFF OPEN     ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_1200``          SIGNOFF PASS     none (29 checks pass)
``hitbuf_anyhit_1200``        SIGNOFF PASS     none (29 checks pass)
``hitbuf_1200``               SIGNOFF OPEN     ``ir``, a ``tool:`` row (29 checks pass)
============================= ================ ============================================

The ``ir`` rows read 3.2869% on VDD and 3.2717% on VSS at every top of the
release (signoff 1.6d, tried again in this run), and 3.3263% and 3.2687% at
the grade's. The project's check of the hierarchy stands in and passes:
1.641% and 1.517% at rev A and rev B and at both fixed tops, 1.739% and
1.600% at the grade, against 2.5% per rail.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 24

   * - figure (sign-off)
     - bank
     - any-hit
     - top, rev A
     - rev B
     - top 1200
     - bank and any-hit 1200
   * - setup slack
     - +25.3 ps
     - +50.2 ps
     - +27.6 ps
     - +27.6 ps
     - +4.8 ps
     - +31.6 ps, +16.9 ps
   * - hold slack
     - +15.4 ps
     - +7.7 ps
     - +5.5 ps
     - +9.9 ps
     - +9.9 ps
     - +14.7 ps, +9.8 ps
   * - power, TT
     - 40.77 mW
     - 7.55 mW
     - 180.08 mW
     - 179.92 mW
     - 201.85 mW
     - 45.70 mW, 8.56 mW

The metal fix's four configurations read the base's slack and power, with the
any-hit partition's hold at +7.8 ps. Its ``frozen`` check found no change of
``base_layers``, ports, pins, pin order, outline or clock tree, and 2, 4, 5
and 5 nets rerouted at the bank, the any-hit partition and the two tops.

The fixed tops' ``cells_added`` figure reads 1. The base's spare tie
``spare_2_tiehi`` had no net on its output, and the fix gives it one
(``spare_2_tiehi_H``). The placed layouts that ``frozen`` lists are
equal line for line (112,130 instances), and its netlists differ only in
that net and the reconnected pins, so the figure counts the tie that now
has a connection. It is not limited in the configurations.

The grade's top now passes ``electrical``: its worst slew at SS is
``u_xbar.g_store[5].hit[78]$_DFF_P_/SE`` at 0.2551 ns against 0.32 ns.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - IR drop of the hierarchy, rev A and rev B
     - pass: 1.641% and 1.517%
   * - ECO rules and equivalence
     - pass: 180 cells added and moved against 989
   * - Flat timing of rev A
     - pass: setup +12.9 ps, hold +7.7 ps at FF, skew 91.1 ps and insertion 506.8 ps at SS
   * - Flat timing of rev B against rev A
     - **miss**: every limit passes, but the clock arrival moved by 5.223 ps at SS and 2.961 ps at FF against 1 ps
   * - Metal fix: flat timing of both revisions
     - pass: every clock pin within 0.047 ps of the base's
   * - Metal fix: IR, rerouted nets, scan flush, spares, hand-off
     - pass
   * - Grade: flat timing
     - pass: setup +4.9 ps, hold +10.4 ps at FF; skew 93.7 ps and insertion 493.7 ps at SS, 47.8 ps and 260.8 ps at FF
   * - Grade: IR drop of the hierarchy
     - pass: 1.739% and 1.600%
   * - Both grades: floorplan and chains, SLVT share, spares, kept cells, scan flush, hand-off read-back
     - pass at every level; every bad input caught

The miss of rev B's arrival is that of the base run, to the digit: the layouts
are the same. Its cause and two trials are in the run record "Rev B's clock
arrival against rev A's".
