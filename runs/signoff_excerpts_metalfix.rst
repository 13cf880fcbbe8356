Sign-off report excerpts, metal fix
===================================

Lines from one ``make signoff-metalfix`` on a clean checkout of commit db6bb9c, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_metalfix
--------------------

::

   PASS  electrical   13 of 13 items passed, 86 s
   PASS  frozen       6 of 6 items passed, 89 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  slack        36 of 36 items passed, 93 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  routing      5 of 5 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  clocks       10 of 10 items passed, 292 s
   PASS  bench        15 of 15 items passed, 336 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  ir           2 of 2 items passed, 743 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_anyhit_metalfix
----------------------

::

   PASS  electrical   13 of 13 items passed, 28 s
   PASS  slack        36 of 36 items passed, 28 s
   PASS  frozen       6 of 6 items passed, 33 s
   PASS  routing      5 of 5 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 54 s
   PASS  crossings    2 of 2 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  clocks       10 of 10 items passed, 111 s
   PASS  bench        15 of 15 items passed, 229 s
   PASS  ir           2 of 2 items passed, 308 s
   PASS  drc          3 of 3 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_metalfix: 30 passed; not applicable: antenna, levels, faults, record

hitbuf_metalfix
---------------

::

   PASS  crossings    5 of 5 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 149 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        16 of 16 items passed, 372 s
   PASS  routing      5 of 5 items passed, 456 s
   PASS  clocks       16 of 16 items passed, 623 s
   PASS  lvs          7 of 7 items passed, 749 s
   OPEN  ir           0 of 2 items passed, 756 s
           fail drop/VDD: 2.7223 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.7089 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  drc          3 of 3 items passed, 1616 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

hitbuf_revb_metalfix
--------------------

::

   PASS  crossings    5 of 5 items passed, 61 s
   PASS  frozen       6 of 6 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  electrical   13 of 13 items passed, 91 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  routing      5 of 5 items passed, 306 s
   PASS  clocks       16 of 16 items passed, 389 s
   PASS  lvs          7 of 7 items passed, 504 s
   OPEN  ir           0 of 2 items passed, 520 s
           fail drop/VDD: 2.7223 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.7087 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1223 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb_metalfix (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
