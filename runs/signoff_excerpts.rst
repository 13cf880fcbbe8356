Sign-off report excerpts
========================

Lines from one ``make signoff`` on a worktree of commit 633ac5a, with rev B signed off again at commit 42bf2b5 and rev A at commit cbd916c, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 88 s
   PASS  slack        36 of 36 items passed, 89 s
   PASS  crossings    2 of 2 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  routing      5 of 5 items passed, 187 s
   PASS  clocks       10 of 10 items passed, 320 s
   PASS  bench        13 of 13 items passed, 468 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 704 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 32 s
   PASS  slack        36 of 36 items passed, 32 s
   PASS  crossings    2 of 2 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  routing      5 of 5 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 55 s
   PASS  clocks       10 of 10 items passed, 130 s
   PASS  bench        13 of 13 items passed, 276 s
   PASS  drc          3 of 3 items passed, 328 s
   PASS  ir           2 of 2 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 377 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  crossings    5 of 5 items passed, 150 s
   PASS  bench        14 of 14 items passed, 388 s
   OPEN  ir           0 of 2 items passed, 579 s
           fail drop/VDD: 2.7263 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.713 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  routing      5 of 5 items passed, 628 s
   PASS  clocks       16 of 16 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1872 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 71 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, record

hitbuf_revb
-----------

::

   PASS  frozen       4 of 4 items passed, 118 s
   PASS  crossings    5 of 5 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 134 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  bench        14 of 14 items passed, 351 s
   PASS  routing      5 of 5 items passed, 449 s
   PASS  clocks       16 of 16 items passed, 642 s
   PASS  lvs          7 of 7 items passed, 720 s
   OPEN  ir           0 of 2 items passed, 824 s
           fail drop/VDD: 2.7263 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.713 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2121 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
