Sign-off of release 1.2
=======================

One commit, 7356d60, was signed off whole: the base of both revisions, the
metal fix of every level and the 1200 grade. Two clean checkouts of it, each
with an empty build folder, eight threads and ``SIGNOFF_FLAGS=--record``, ran
``make signoff`` (10:30 to 13:37 UTC, 2026-12-25) and
``make signoff-1200`` (10:30 to 12:00 UTC) side by side. Sign-off runs took
turns, one at a time, and CI ran beside them from 12:01. ``make signoff``
runs the metal fix's part (``make signoff-metalfix``) after the base's, on
the layouts that it has just built. Both exited 0.

The partitions' layouts of the release are byte-identical to those of the
clean run of commit 6fce03d (run record "Sign-off of release 1.2's base"), and
the grade's layouts of all three levels to those of commit e43c1f0
(``final.def`` compared). The release's top changed with the any-hit bus's
layers (run record "Rev B's clock arrival against rev A's"); its layout is
byte-identical to that trial's, and its tree stage to that of commit e43c1f0.

An earlier pair of clean runs, of commit e43c1f0 (06:13 to 08:42 UTC), gave
the same verdicts, but ``make signoff`` exited 2 on one project check, rev B's
clock arrival (5.223 ps at SS against 1 ps).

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
release (signoff 1.6d, tried again in these runs), and 3.3263% and 3.2687% at
the grade's, as in the run of commit e43c1f0. The project's check of the
hierarchy stands in and passes:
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
     - +41.5 ps
     - +41.5 ps
     - +4.8 ps
     - +31.6 ps, +16.9 ps
   * - hold slack
     - +15.4 ps
     - +7.7 ps
     - +6.9 ps
     - +8.6 ps
     - +9.9 ps
     - +14.7 ps, +9.8 ps
   * - power, TT
     - 40.77 mW
     - 7.55 mW
     - 180.15 mW
     - 179.96 mW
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
     - pass: 219 cells added and moved against 989 (60 added, 159 moved; 413 removed), all 558 clock nets' wires kept
   * - Flat timing of rev A
     - pass: setup +12.9 ps, hold +7.4 ps at FF, skew 91.9 ps and insertion 505.8 ps at SS
   * - Flat timing of rev B against rev A
     - pass: every limit, and every clock pin's arrival within 0.703 ps at SS and 0.366 ps at FF of rev A's, against 1 ps
   * - Metal fix: flat timing of both revisions
     - pass: every clock pin within 0.047 ps of the base's
   * - Metal fix: IR, rerouted nets, scan flush, spares, hand-off
     - pass
   * - Grade: flat timing
     - pass: setup +4.9 ps, hold +10.4 ps at FF; skew 93.7 ps and insertion 493.7 ps at SS, 47.8 ps and 260.8 ps at FF
   * - Grade: IR drop of the hierarchy
     - pass: 1.739% and 1.600%
   * - Both grades: floorplan and chains, spares, kept cells, scan flush, hand-off read-back
     - pass at every level; every bad input caught
   * - Grade: SLVT share
     - pass at every level (``make signoff-1200``); the over-limit case caught
   * - 1.067 GHz release: SLVT share
     - not run: ``make signoff`` of commit 7356d60 had no SLVT step at any level, base or metal fix; the release's SLVT share was first measured in release 1.4's sign-off

The top's own setup at finish, in the flow, is +31.7 ps (+17.9 ps at commit
e43c1f0); sign-off reads +41.5 ps at both revisions.
