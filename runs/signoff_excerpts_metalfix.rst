Sign-off report excerpts, metal fix
===================================

Lines from one ``make signoff-metalfix`` on a clean checkout of commit e43c1f0, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_metalfix
--------------------

::

   PASS  frozen       6 of 6 items passed, 68 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 84 s
   PASS  routing      5 of 5 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  clocks       10 of 10 items passed, 210 s
   PASS  bench        15 of 15 items passed, 261 s
   PASS  drc          3 of 3 items passed, 346 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 449 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_anyhit_metalfix
----------------------

::

   PASS  electrical   13 of 13 items passed, 24 s
   PASS  slack        36 of 36 items passed, 24 s
   PASS  frozen       6 of 6 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 33 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  routing      5 of 5 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 45 s
   PASS  clocks       10 of 10 items passed, 76 s
   PASS  bench        15 of 15 items passed, 175 s
   PASS  ir           2 of 2 items passed, 210 s
   PASS  drc          3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 237 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_metalfix
---------------

::

   PASS  crossings    5 of 5 items passed, 64 s
   PASS  frozen       6 of 6 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  bench        16 of 16 items passed, 270 s
   PASS  routing      5 of 5 items passed, 339 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  lvs          7 of 7 items passed, 511 s
   OPEN  ir           0 of 2 items passed, 652 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1144 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

hitbuf_revb_metalfix
--------------------

::

   PASS  crossings    5 of 5 items passed, 59 s
   PASS  frozen       6 of 6 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 92 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  bench        16 of 16 items passed, 235 s
   PASS  routing      5 of 5 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 394 s
   OPEN  ir           0 of 2 items passed, 445 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  drc          3 of 3 items passed, 1162 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
