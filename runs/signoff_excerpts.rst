Sign-off report excerpts
========================

Lines from one ``make signoff`` on a clean checkout of commit 6fce03d, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 120 s
   PASS  bench        13 of 13 items passed, 266 s
   PASS  routing      5 of 5 items passed, 290 s
   PASS  clocks       10 of 10 items passed, 388 s
   PASS  drc          3 of 3 items passed, 497 s
   PASS  ir           2 of 2 items passed, 522 s
   PASS  mutants      2 of 2 items passed, 551 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 29 s
   PASS  slack        36 of 36 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 31 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  routing      5 of 5 items passed, 44 s
   PASS  lvs          7 of 7 items passed, 46 s
   PASS  clocks       10 of 10 items passed, 94 s
   PASS  bench        13 of 13 items passed, 152 s
   PASS  drc          3 of 3 items passed, 263 s
   PASS  ir           2 of 2 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 291 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  bench        14 of 14 items passed, 334 s
   PASS  routing      5 of 5 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 628 s
   OPEN  ir           0 of 2 items passed, 740 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1256 s
   PASS  drc          3 of 3 items passed, 1593 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

hitbuf_revb
-----------

::

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       4 of 4 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  bench        14 of 14 items passed, 261 s
   PASS  crossings    5 of 5 items passed, 263 s
   PASS  routing      5 of 5 items passed, 571 s
   PASS  clocks       16 of 16 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 811 s
   OPEN  ir           0 of 2 items passed, 821 s
           fail drop/VDD: 3.2869 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2717 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1811 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
