Sign-off report excerpts, metal fix
===================================

Lines from one ``make signoff-metalfix`` on a worktree of commit 633ac5a, with the fixed rev B signed off again at commit 42bf2b5 and the fixed rev A at commit cbd916c, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_metalfix
--------------------

::

   PASS  electrical   13 of 13 items passed, 76 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  frozen       6 of 6 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  crossings    2 of 2 items passed, 122 s
   PASS  routing      5 of 5 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  clocks       10 of 10 items passed, 275 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 750 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_anyhit_metalfix
----------------------

::

   PASS  electrical   13 of 13 items passed, 31 s
   PASS  slack        36 of 36 items passed, 31 s
   PASS  frozen       6 of 6 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 47 s
   PASS  routing      5 of 5 items passed, 64 s
   PASS  lvs          7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  clocks       10 of 10 items passed, 108 s
   PASS  bench        15 of 15 items passed, 306 s
   PASS  drc          3 of 3 items passed, 331 s
   PASS  ir           2 of 2 items passed, 342 s
   PASS  mutants      2 of 2 items passed, 411 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_metalfix
---------------

::

   PASS  equiv        6 of 6 items passed, 93 s
   PASS  frozen       6 of 6 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 143 s
   PASS  bench        16 of 16 items passed, 381 s
   PASS  crossings    5 of 5 items passed, 386 s
   PASS  routing      5 of 5 items passed, 538 s
   PASS  clocks       16 of 16 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 731 s
   OPEN  ir           0 of 2 items passed, 959 s
           fail drop/VDD: 2.7263 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.713 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

hitbuf_revb_metalfix
--------------------

::

   PASS  frozen       6 of 6 items passed, 115 s
   PASS  crossings    5 of 5 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  electrical   13 of 13 items passed, 195 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  bench        16 of 16 items passed, 475 s
   PASS  clocks       16 of 16 items passed, 635 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  routing      5 of 5 items passed, 779 s
   OPEN  ir           0 of 2 items passed, 893 s
           fail drop/VDD: 2.7263 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.713 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1828 s
   PASS  drc          3 of 3 items passed, 2101 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
