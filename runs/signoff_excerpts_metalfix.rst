Sign-off report excerpts, metal fix
===================================

Lines from one ``make signoff-metalfix`` on a clean checkout of commit 7356d60, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_metalfix
--------------------

::

   PASS  crossings    2 of 2 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        36 of 36 items passed, 84 s
   PASS  frozen       6 of 6 items passed, 92 s
   PASS  routing      5 of 5 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 125 s
   PASS  clocks       10 of 10 items passed, 246 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  drc          3 of 3 items passed, 375 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 524 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_anyhit_metalfix
----------------------

::

   PASS  electrical   13 of 13 items passed, 35 s
   PASS  slack        36 of 36 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  frozen       6 of 6 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 49 s
   PASS  routing      5 of 5 items passed, 61 s
   PASS  lvs          7 of 7 items passed, 64 s
   PASS  clocks       10 of 10 items passed, 115 s
   PASS  bench        15 of 15 items passed, 217 s
   PASS  drc          3 of 3 items passed, 263 s
   PASS  ir           2 of 2 items passed, 284 s
   PASS  mutants      2 of 2 items passed, 321 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_metalfix
---------------

::

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  frozen       6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  crossings    5 of 5 items passed, 128 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  routing      5 of 5 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 555 s
   OPEN  ir           0 of 2 items passed, 557 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1143 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

hitbuf_revb_metalfix
--------------------

::

   PASS  crossings    5 of 5 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  frozen       6 of 6 items passed, 125 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  routing      5 of 5 items passed, 370 s
   PASS  clocks       16 of 16 items passed, 474 s
   OPEN  ir           0 of 2 items passed, 602 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1376 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
