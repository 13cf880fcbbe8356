Sign-off report excerpts
========================

Lines from one ``make signoff`` on a clean checkout of commit 4025beb, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 72 s
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  crossings    2 of 2 items passed, 128 s
   PASS  routing      5 of 5 items passed, 185 s
   PASS  clocks       10 of 10 items passed, 255 s
   PASS  bench        13 of 13 items passed, 364 s
   PASS  drc          3 of 3 items passed, 418 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 545 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 26 s
   PASS  slack        36 of 36 items passed, 27 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  routing      5 of 5 items passed, 39 s
   PASS  lvs          7 of 7 items passed, 45 s
   PASS  clocks       10 of 10 items passed, 90 s
   PASS  bench        13 of 13 items passed, 195 s
   PASS  ir           2 of 2 items passed, 275 s
   PASS  drc          3 of 3 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 311 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 113 s
   PASS  slack        36 of 36 items passed, 114 s
   PASS  crossings    5 of 5 items passed, 131 s
   PASS  bench        14 of 14 items passed, 365 s
   PASS  routing      5 of 5 items passed, 460 s
   OPEN  ir           0 of 2 items passed, 538 s
           fail drop/VDD: 3.2791 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2639 % (at most 1.75), 22.8 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  clocks       16 of 16 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1649 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

hitbuf_revb
-----------

::

   PASS  frozen       4 of 4 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  slack        36 of 36 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    5 of 5 items passed, 150 s
   PASS  bench        14 of 14 items passed, 280 s
   PASS  routing      5 of 5 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  clocks       16 of 16 items passed, 605 s
   OPEN  ir           0 of 2 items passed, 710 s
           fail drop/VDD: 3.2791 % (at most 1.75), 23 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 3.2639 % (at most 1.75), 22.8 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 1683 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
