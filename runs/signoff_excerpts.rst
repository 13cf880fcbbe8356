Sign-off report excerpts
========================

Lines from one ``make signoff`` on a clean checkout of commit e43c1f0, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 80 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 99 s
   PASS  routing      5 of 5 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  bench        13 of 13 items passed, 238 s
   PASS  drc          3 of 3 items passed, 388 s
   PASS  clocks       10 of 10 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 473 s
   PASS  ir           2 of 2 items passed, 484 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  slack        36 of 36 items passed, 21 s
   PASS  electrical   13 of 13 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  crossings    2 of 2 items passed, 28 s
   PASS  routing      5 of 5 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 34 s
   PASS  clocks       10 of 10 items passed, 78 s
   PASS  bench        13 of 13 items passed, 144 s
   PASS  ir           2 of 2 items passed, 195 s
   PASS  drc          3 of 3 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 228 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  bench        14 of 14 items passed, 268 s
   PASS  routing      5 of 5 items passed, 275 s
   PASS  clocks       16 of 16 items passed, 431 s
   PASS  lvs          7 of 7 items passed, 455 s
   OPEN  ir           0 of 2 items passed, 523 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

hitbuf_revb
-----------

::

   PASS  crossings    5 of 5 items passed, 70 s
   PASS  frozen       4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 106 s
   PASS  slack        36 of 36 items passed, 106 s
   PASS  bench        14 of 14 items passed, 173 s
   PASS  routing      5 of 5 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 490 s
   OPEN  ir           0 of 2 items passed, 545 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 562 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
