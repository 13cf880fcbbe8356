Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a clean checkout of commit c49894e, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 66 s
   PASS  slack        36 of 36 items passed, 67 s
   PASS  lvs          7 of 7 items passed, 74 s
   PASS  crossings    2 of 2 items passed, 149 s
   PASS  routing      5 of 5 items passed, 163 s
   PASS  clocks       10 of 10 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 374 s
   PASS  bench        13 of 13 items passed, 426 s
   PASS  drc          3 of 3 items passed, 473 s
   PASS  ir           2 of 2 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 581 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 33 s
   PASS  slack        36 of 36 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  routing      5 of 5 items passed, 53 s
   PASS  clocks       10 of 10 items passed, 109 s
   PASS  bench        13 of 13 items passed, 242 s
   PASS  ir           2 of 2 items passed, 290 s
   PASS  drc          3 of 3 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 345 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 122 s
   PASS  bench        14 of 14 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  routing      5 of 5 items passed, 583 s
   PASS  clocks       16 of 16 items passed, 676 s
   OPEN  ir           0 of 2 items passed, 886 s
           fail drop/VDD: 3.3321 % (at most 1.75), 23.3 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 3.2743 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  drc          3 of 3 items passed, 1723 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_1200 (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
