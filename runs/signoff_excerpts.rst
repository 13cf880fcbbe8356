Sign-off report excerpts
========================

Lines from the last whole run of each level, on the layouts of commit 1bda08f
(the top rebuilt at the landing commit gives the same layout and figures) and
the RTL of commit 29458b5. Check times are the run's own. Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank
-----------

::

   PASS  crossings    2 of 2 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  lvs          7 of 7 items passed, 101 s
   PASS  routing      5 of 5 items passed, 111 s
   PASS  clocks       10 of 10 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  gatesim      20 of 20 items passed, 340 s
   PASS  drc          3 of 3 items passed, 348 s
   PASS  ir           2 of 2 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 427 s
   SIGNOFF PASS hitbuf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

hitbuf_anyhit
-------------

::

   PASS  slack        36 of 36 items passed, 30 s
   PASS  equiv        6 of 6 items passed, 30 s
   PASS  crossings    2 of 2 items passed, 39 s
   PASS  routing      5 of 5 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 49 s
   PASS  clocks       10 of 10 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  ir           2 of 2 items passed, 178 s
   PASS  gatesim      20 of 20 items passed, 195 s
   PASS  drc          3 of 3 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 227 s
   SIGNOFF PASS hitbuf_anyhit: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

hitbuf
------

::

   PASS  crossings    5 of 5 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  routing      5 of 5 items passed, 275 s
   PASS  gatesim      20 of 20 items passed, 296 s
   PASS  clocks       16 of 16 items passed, 475 s
   PASS  lvs          7 of 7 items passed, 511 s
   OPEN  ir           0 of 2 items passed, 690 s
           fail drop/VDD: 3.2759 % (at most 1.75), 22.9 mV at u_bank3 (99.441, 34.916)
           fail drop/VSS: 3.2607 % (at most 1.75), 22.8 mV at u_bank0 (99.441, 261.796)
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN hitbuf (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record
