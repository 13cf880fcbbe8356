Sign-off report excerpts
========================

Lines from one ``make signoff`` on a clean checkout of commit 7356d60, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  electrical   13 of 13 items passed, 86 s
   PASS  slack        36 of 36 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 107 s
   PASS  routing      5 of 5 items passed, 120 s
   PASS  bench        13 of 13 items passed, 323 s
   PASS  clocks       10 of 10 items passed, 346 s
   PASS  drc          3 of 3 items passed, 433 s
   PASS  ir           2 of 2 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 527 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 30 s
   PASS  slack        36 of 36 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  routing      5 of 5 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  clocks       10 of 10 items passed, 102 s
   PASS  bench        13 of 13 items passed, 202 s
   PASS  ir           2 of 2 items passed, 275 s
   PASS  drc          3 of 3 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 311 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  bench        14 of 14 items passed, 153 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  routing      5 of 5 items passed, 363 s
   PASS  clocks       16 of 16 items passed, 536 s
   PASS  lvs          7 of 7 items passed, 671 s
   OPEN  ir           0 of 2 items passed, 834 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

hitbuf_revb
-----------

::

   PASS  frozen       4 of 4 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  bench        14 of 14 items passed, 191 s
   PASS  crossings    5 of 5 items passed, 191 s
   PASS  routing      5 of 5 items passed, 421 s
   PASS  clocks       16 of 16 items passed, 591 s
   PASS  lvs          7 of 7 items passed, 720 s
   OPEN  ir           0 of 2 items passed, 789 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1547 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
