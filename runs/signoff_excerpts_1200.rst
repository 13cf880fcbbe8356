Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a clean checkout of commit e43c1f0, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 81 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  routing      5 of 5 items passed, 217 s
   PASS  clocks       10 of 10 items passed, 228 s
   PASS  bench        13 of 13 items passed, 271 s
   PASS  drc          3 of 3 items passed, 378 s
   PASS  ir           2 of 2 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 439 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 21 s
   PASS  electrical   13 of 13 items passed, 21 s
   PASS  slack        36 of 36 items passed, 22 s
   PASS  crossings    2 of 2 items passed, 28 s
   PASS  routing      5 of 5 items passed, 35 s
   PASS  lvs          7 of 7 items passed, 37 s
   PASS  clocks       10 of 10 items passed, 77 s
   PASS  bench        13 of 13 items passed, 118 s
   PASS  ir           2 of 2 items passed, 184 s
   PASS  drc          3 of 3 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 216 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  bench        14 of 14 items passed, 220 s
   PASS  routing      5 of 5 items passed, 301 s
   PASS  clocks       16 of 16 items passed, 442 s
   PASS  lvs          7 of 7 items passed, 468 s
   OPEN  ir           0 of 2 items passed, 527 s
           fail drop/VDD: 3.3263 % (at most 1.75), 23.3 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 3.2687 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_1200 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
