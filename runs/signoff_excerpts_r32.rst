Sign-off report excerpts, derivative r32
========================================

Lines from one ``make signoff-r32`` on a clean worktree of commit 02c3980, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_r32
---------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  electrical   13 of 13 items passed, 72 s
   PASS  slack        36 of 36 items passed, 75 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  crossings    2 of 2 items passed, 101 s
   PASS  routing      5 of 5 items passed, 195 s
   PASS  clocks       10 of 10 items passed, 318 s
   OPEN  bench        11 of 13 items passed, 448 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_bank_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_bank_r32/bench/run.test=resets.log [open: see signoff/pending]
   OPEN  mutants      0 of 1 items passed, 519 s
   PASS  drc          3 of 3 items passed, 539 s
   PASS  ir           2 of 2 items passed, 541 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_bank_r32 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_r32
-----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 36 s
   PASS  slack        36 of 36 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 40 s
   PASS  crossings    2 of 2 items passed, 52 s
   PASS  lvs          7 of 7 items passed, 54 s
   PASS  routing      5 of 5 items passed, 56 s
   PASS  clocks       10 of 10 items passed, 257 s
   OPEN  bench        11 of 13 items passed, 333 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/bench/run.test=resets.log [open: see signoff/pending]
   PASS  drc          3 of 3 items passed, 356 s
   OPEN  mutants      0 of 1 items passed, 357 s
           fail synth/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/synth/run.test=directed.seed1.log [open: see signoff/pending]
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/synth/run.test=resets.seed1.log [open: see signoff/pending]
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/final/run.test=directed.seed1.log [open: see signoff/pending]
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_anyhit_r32/gatesim/final/run.test=resets.seed1.log [open: see signoff/pending]
   PASS  ir           2 of 2 items passed, 368 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_anyhit_r32 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

hitbuf_r32
----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  crossings    5 of 5 items passed, 172 s
   PASS  routing      5 of 5 items passed, 321 s
   OPEN  bench        12 of 14 items passed, 387 s
           fail run/test=directed: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/bench/run.test=directed.log [open: see signoff/pending]
           fail run/test=resets: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/bench/run.test=resets.log [open: see signoff/pending]
   PASS  lvs          7 of 7 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 560 s
   OPEN  ir           0 of 2 items passed, 637 s
           fail drop/VDD: 2.9527 % (at most 1.75), 20.7 mV at u_bank0 (88.695, 234.916) [open: see signoff/pending]
           fail drop/VSS: 2.8289 % (at most 1.75), 19.8 mV at u_bank3 (88.695, 31.124) [open: see signoff/pending]
           fail synth/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/gatesim/synth/run.test=directed.seed1.log [open: see signoff/pending]
           fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/gatesim/synth/run.test=resets.seed1.log [open: see signoff/pending]
           fail final/test=directed: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 50562: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/gatesim/final/run.test=directed.seed1.log [open: see signoff/pending]
           fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL model cycle 9017: read across rst_n gives 00200001; see build/signoff_r32/hitbuf_r32/gatesim/final/run.test=resets.seed1.log [open: see signoff/pending]
   OPEN  mutants      0 of 1 items passed, 738 s
   PASS  drc          3 of 3 items passed, 1382 s
   OPEN  levels       0 of 2 items passed, 0 s
           fail hitbuf_bank: build/signoff_r32/hitbuf_bank_r32/report.json says OPEN [open: see signoff/pending]
           fail hitbuf_anyhit: build/signoff_r32/hitbuf_anyhit_r32/report.json says OPEN [open: see signoff/pending]
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN hitbuf_r32 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, ir, levels; not applicable: frozen, antenna, record
