Sign-off report excerpts, 1200 grade
====================================

Lines from one ``make signoff-1200`` on a clean checkout of commit 6fce03d, written by
``checks/signoff_excerpts.py`` from that run's log. Check times are the run's own.
Each run's figures are in ``runs/signoff.csv``.

hitbuf_bank_1200
----------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    2 of 2 items passed, 69 s
   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 110 s
   PASS  routing      5 of 5 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  clocks       10 of 10 items passed, 356 s
   PASS  bench        13 of 13 items passed, 453 s
   PASS  drc          3 of 3 items passed, 508 s
   PASS  ir           2 of 2 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 570 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_bank_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_anyhit_1200
------------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  electrical   13 of 13 items passed, 28 s
   PASS  slack        36 of 36 items passed, 28 s
   PASS  crossings    2 of 2 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 38 s
   PASS  routing      5 of 5 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 52 s
   PASS  clocks       10 of 10 items passed, 101 s
   PASS  bench        13 of 13 items passed, 154 s
   PASS  drc          3 of 3 items passed, 249 s
   PASS  ir           2 of 2 items passed, 261 s
   PASS  mutants      2 of 2 items passed, 288 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hitbuf_anyhit_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

hitbuf_1200
-----------

::

   N/A   frozen       the configuration freezes nothing
   PASS  crossings    5 of 5 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 175 s
   FAIL  electrical   11 of 13 items passed, 186 s
           fail slew/func/SS: 35 pins over; worst u_ret.u_port_skid.skid_data[57]$_DFFE_PP_/SE 0.3362 ns (at most 0.32), u_ret.u_port_skid.skid_data[58]$_DFFE_PP_/SE 0.3362 ns (at most 0.32)
           fail slew/shift/SS: 35 pins over; worst u_ret.u_port_skid.skid_data[57]$_DFFE_PP_/SE 0.3362 ns (at most 0.32), u_ret.u_port_skid.skid_data[58]$_DFFE_PP_/SE 0.3362 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 187 s
   PASS  bench        14 of 14 items passed, 205 s
   PASS  routing      5 of 5 items passed, 464 s
   PASS  lvs          7 of 7 items passed, 665 s
   PASS  clocks       16 of 16 items passed, 720 s
   OPEN  ir           0 of 2 items passed, 780 s
           fail drop/VDD: 3.3263 % (at most 1.75), 23.3 mV at u_bank3 (99.441, 34.964) [open: see signoff/pending]
           fail drop/VSS: 3.2687 % (at most 1.75), 22.9 mV at u_bank0 (99.441, 261.748) [open: see signoff/pending]
   PASS  mutants      2 of 2 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hitbuf_1200 (not signed off): 28 passed; failed: electrical; open: ir; not applicable: frozen, antenna, faults, record
