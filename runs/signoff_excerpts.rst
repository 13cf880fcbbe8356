Sign-off report excerpts
========================

Lines from one ``make signoff`` on a clean checkout of commit db6bb9c, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lvs          7 of 7 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  crossings    2 of 2 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  routing      5 of 5 items passed, 360 s
   PASS  clocks       10 of 10 items passed, 519 s
   PASS  bench        13 of 13 items passed, 590 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 800 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  routing      5 of 5 items passed, 52 s
   PASS  clocks       10 of 10 items passed, 140 s
   PASS  bench        13 of 13 items passed, 244 s
   PASS  drc          3 of 3 items passed, 351 s
   PASS  ir           2 of 2 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf
------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  electrical   13 of 13 items passed, 203 s
   PASS  slack        36 of 36 items passed, 204 s
   PASS  bench        14 of 14 items passed, 416 s
   PASS  routing      5 of 5 items passed, 747 s
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 794 s
   OPEN  ir           0 of 2 items passed, 817 s
           fail drop/VDD: 2.7223 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.7089 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 1852 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

hitbuf_revb
-----------

::

   PASS  crossings    5 of 5 items passed, 73 s
   PASS  frozen       4 of 4 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  bench        14 of 14 items passed, 153 s
   PASS  routing      5 of 5 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  lvs          7 of 7 items passed, 510 s
   OPEN  ir           0 of 2 items passed, 525 s
           fail drop/VDD: 2.7223 % (at most 1.75), 19.1 mV at u_bank3 (99.441, 34.916) [open: see signoff/pending]
           fail drop/VSS: 2.7087 % (at most 1.75), 19 mV at u_bank0 (99.441, 261.796) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_revb (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record
