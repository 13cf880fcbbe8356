Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a clean checkout of commit 74064ce, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lvs          7 of 7 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 78 s
   PASS  slack        36 of 36 items passed, 79 s
   PASS  routing      5 of 5 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  clocks       10 of 10 items passed, 298 s
   PASS  crossings    2 of 2 items passed, 316 s
   PASS  bench        13 of 13 items passed, 321 s
   PASS  drc          3 of 3 items passed, 434 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 520 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 37 s
   PASS  slack        36 of 36 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 48 s
   PASS  crossings    2 of 2 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 56 s
   PASS  routing      5 of 5 items passed, 56 s
   PASS  clocks       10 of 10 items passed, 159 s
   PASS  bench        13 of 13 items passed, 333 s
   PASS  drc          3 of 3 items passed, 354 s
   PASS  ir           2 of 2 items passed, 376 s
   PASS  mutants      2 of 2 items passed, 401 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  crossings    5 of 5 items passed, 196 s
   PASS  bench        14 of 14 items passed, 392 s
   PASS  routing      5 of 5 items passed, 472 s
   PASS  lvs          7 of 7 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 763 s
   OPEN  ir           0 of 2 items passed, 801 s
           fail drop/VDD: 2.5474 % (at most 1.75), 17.8 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 2.5011 % (at most 1.75), 17.5 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_1200 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
