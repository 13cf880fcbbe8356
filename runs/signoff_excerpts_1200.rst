Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a worktree of commit 42bf2b5, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  electrical   13 of 13 items passed, 101 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  crossings    2 of 2 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 120 s
   PASS  routing      5 of 5 items passed, 220 s
   PASS  clocks       10 of 10 items passed, 458 s
   PASS  bench        13 of 13 items passed, 619 s
   PASS  ir           2 of 2 items passed, 667 s
   PASS  drc          3 of 3 items passed, 724 s
   PASS  mutants      2 of 2 items passed, 797 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 33 s
   PASS  slack        36 of 36 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  crossings    2 of 2 items passed, 48 s
   PASS  lvs          7 of 7 items passed, 55 s
   PASS  routing      5 of 5 items passed, 59 s
   PASS  clocks       10 of 10 items passed, 155 s
   PASS  bench        13 of 13 items passed, 346 s
   PASS  drc          3 of 3 items passed, 367 s
   PASS  ir           2 of 2 items passed, 395 s
   PASS  mutants      2 of 2 items passed, 457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 163 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  crossings    5 of 5 items passed, 186 s
   PASS  bench        14 of 14 items passed, 330 s
   PASS  routing      5 of 5 items passed, 675 s
   PASS  lvs          7 of 7 items passed, 737 s
   PASS  clocks       16 of 16 items passed, 787 s
   OPEN  ir           0 of 2 items passed, 902 s
           fail drop/VDD: 2.5444 % (at most 1.75), 17.8 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 2.4987 % (at most 1.75), 17.5 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1934 s
   PASS  drc          3 of 3 items passed, 2213 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_1200 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
