Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a clean checkout of commit 7356d60, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  electrical   13 of 13 items passed, 75 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  lvs          7 of 7 items passed, 92 s
   PASS  routing      5 of 5 items passed, 106 s
   PASS  clocks       10 of 10 items passed, 315 s
   PASS  bench        13 of 13 items passed, 330 s
   PASS  drc          3 of 3 items passed, 438 s
   PASS  ir           2 of 2 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 32 s
   PASS  slack        36 of 36 items passed, 34 s
   PASS  electrical   13 of 13 items passed, 34 s
   PASS  crossings    2 of 2 items passed, 41 s
   PASS  routing      5 of 5 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 51 s
   PASS  clocks       10 of 10 items passed, 118 s
   PASS  bench        13 of 13 items passed, 182 s
   PASS  ir           2 of 2 items passed, 259 s
   PASS  drc          3 of 3 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 300 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  electrical   13 of 13 items passed, 172 s
   PASS  slack        36 of 36 items passed, 173 s
   PASS  bench        14 of 14 items passed, 348 s
   PASS  routing      5 of 5 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 643 s
   PASS  lvs          7 of 7 items passed, 692 s
   OPEN  ir           0 of 2 items passed, 817 s
           fail drop/VDD: 3.3263 % (at most 1.75), 23.3 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 3.2687 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_1200 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
