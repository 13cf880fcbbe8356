Sign-off report excerpts, metal fix
===================================

Lines from one ``make signoff-metalfix`` on the working build of commit a78419f, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_metalfix
--------------------

::

   PASS  crossings    2 of 2 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 75 s
   PASS  frozen       6 of 6 items passed, 77 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  routing      5 of 5 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 118 s
   PASS  clocks       10 of 10 items passed, 265 s
   PASS  bench        15 of 15 items passed, 285 s
   PASS  drc          3 of 3 items passed, 441 s
   PASS  ir           2 of 2 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 570 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_anyhit_metalfix
----------------------

::

   PASS  slack        36 of 36 items passed, 27 s
   PASS  electrical   13 of 13 items passed, 28 s
   PASS  frozen       6 of 6 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 40 s
   PASS  routing      5 of 5 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 57 s
   PASS  clocks       10 of 10 items passed, 100 s
   PASS  bench        15 of 15 items passed, 272 s
   PASS  ir           2 of 2 items passed, 279 s
   PASS  drc          3 of 3 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 316 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_metalfix
---------------

::

   PASS  frozen       6 of 6 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 125 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  crossings    5 of 5 items passed, 144 s
   PASS  bench        16 of 16 items passed, 182 s
   PASS  routing      5 of 5 items passed, 351 s
   PASS  clocks       16 of 16 items passed, 525 s
   OPEN  ir           0 of 2 items passed, 579 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1434 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

hitbuf_revb_metalfix
--------------------

::

   PASS  crossings    5 of 5 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 114 s
   PASS  frozen       6 of 6 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 121 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  routing      5 of 5 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 659 s
   OPEN  ir           0 of 2 items passed, 668 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
