Sign-off report excerpts, derivative r32
========================================

Lines from one ``make signoff-r32`` on a clean worktree of commit b09b3df, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_r32
---------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 45 s
   PASS  electrical   13 of 13 items passed, 54 s
   PASS  slack        36 of 36 items passed, 55 s
   PASS  lvs          7 of 7 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  clocks       10 of 10 items passed, 156 s
   PASS  routing      5 of 5 items passed, 179 s
   OPEN  bench        11 of 13 items passed, 404 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50733: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_bank_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9027: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_bank_r32/bench/run.test=resets.log [open: see signoff/pending]
   PASS  drc          3 of 3 items passed, 417 s
   OPEN  mutants      0 of 1 items passed, 426 s
   PASS  ir           2 of 2 items passed, 443 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_bank_r32 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_r32
-----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 34 s
   PASS  slack        36 of 36 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 36 s
   PASS  crossings    2 of 2 items passed, 37 s
   PASS  routing      5 of 5 items passed, 51 s
   PASS  lvs          7 of 7 items passed, 53 s
   PASS  clocks       10 of 10 items passed, 109 s
   OPEN  bench        11 of 13 items passed, 164 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50733: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9027: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/bench/run.test=resets.log [open: see signoff/pending]
   OPEN  mutants      0 of 1 items passed, 234 s
           fail synth/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50733: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/synth/run.test=directed.seed1.log [open: see signoff/pending]
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9027: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/synth/run.test=resets.seed1.log [open: see signoff/pending]
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50733: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/final/run.test=directed.seed1.log [open: see signoff/pending]
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9027: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/final/run.test=resets.seed1.log [open: see signoff/pending]
   PASS  drc          3 of 3 items passed, 262 s
   PASS  ir           2 of 2 items passed, 269 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_anyhit_r32 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

hitbuf_r32
----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        36 of 36 items passed, 164 s
   OPEN  bench        12 of 14 items passed, 287 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50733: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9027: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/bench/run.test=resets.log [open: see signoff/pending]
   PASS  routing      5 of 5 items passed, 307 s
   OPEN  mutants      0 of 1 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 613 s
   OPEN  ir           0 of 2 items passed, 660 s
           fail drop/VDD: 2.9484 % (at most 1.75), 20.6 mV at u_bank0 (88.695, 234.916) [open: see signoff/pending]
           fail drop/VSS: 2.825 % (at most 1.75), 19.8 mV at u_bank3 (88.695, 31.124) [open: see signoff/pending]
   PASS  drc          3 of 3 items passed, 1251 s
   OPEN  levels       0 of 2 items passed, 0 s
           fail hitbuf_bank: build/signoff_r32/hitbuf_bank_r32/report.json says OPEN [open: see signoff/pending]
           fail hitbuf_anyhit: build/signoff_r32/hitbuf_anyhit_r32/report.json says OPEN [open: see signoff/pending]
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_r32 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, ir, levels; not applicable: frozen, antenna, faults, record
