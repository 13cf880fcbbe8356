Bank IR drop at 1.2 GHz
=======================

At the release the bank's VSS drop read 0.687% against its 0.75% share, fed only where the
top's M7 straps land on its M6 supply pins. Its power rises with the clock, so the grade's
drop was measured on its first layout before anything else was changed.

First layout
------------

The sign-off command's power and ir checks ran on the grade's first routed bank (commit
14868ef, a trial whose logic was synthesized at 833 ps), with the bench's workload at
0.833 ns and the release's landing points:

.. code-block:: text

    figures: power_mw=45.728
    fail drop/VSS: 0.77086 % (at most 0.75), 5.4 mV at u_cbuf.g_macro[0].u_regfile.u_macro (154.914, 30.48)

Power rose from 40.67 mW at the release to 45.73 mW, by about the clock ratio (937/833 is
1.125). The worst point is the committed-hit buffer's first register file, under the third
M7 band, where no M7 strap lands: the nearest landings are at x = 141.98 and 168.56 um. In
the command's current file, the M6 segments around that point carry 59 mA in sum, four
times the M4 and M5 segments there (15 and 7 mA), so the drop there is mostly the M6 run
sideways to the landings beside the band.

Fix
---

The bank's M6 straps are widened about their centres, so the top's M7 straps still land on
them, and the pitch (2.88 um per pair) stays. Their signal tracks on M6 shrink by the added
width. The settings of the release are unchanged.

=================== ========== ========= ========= ========= =====================
bank grid, commit   M6 width   power     VDD drop  VSS drop  deck
=================== ========== ========= ========= ========= =====================
14868ef (trial)     0.544 um   45.73 mW  0.697%    0.771%    not run
9428d48             0.704 um   46.0 mW   0.54%     0.63%     M6.W.2 on 32 straps
c49894e             0.640 um   45.78 mW  0.619%    0.681%    clean
=================== ========== ========= ========= ========= =====================

A whole sign-off run of the 0.704 um grid was stopped once drc had failed, before its
mutants finished. Every other check that it had reached passed, ir and power among them.
drc failed on the deck's largest M6 width, 0.640 um (M6.W.2, "Max. vertical width of M6"),
once on each of the 32 straps:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 528 s
            fail rule/M6.W.2: 32 of 'Max. vertical width of M6 : 640nm' at (87.78, 28.82) in
            hitbuf_bank, (87.78, 30.26) in hitbuf_bank, (87.78, 31.70) in hitbuf_bank and 29 more;
            stock blocks have none

The M6-to-M7 via arrays on the wider straps stand lower (0.08 um at 0.704 um, 0.048 um at
0.640 um), so the grade's bank has its own landing file
(``signoff/hitbuf_bank_1200_landings.toml``, written by ``make GRADE=1200 ir-landings``).

The row of commit c49894e is from ``make signoff-1200`` on a clean checkout of that commit,
in which the bank signed off with every check passing (SIGNOFF PASS). 0.069% is left below
the share on VSS.

The any-hit partition's drop was 0.143% and 0.138% at the release and needs no change; in
the same run it reads 0.166% and 0.160%.

The top
-------

In the same run the command's ir check of ``hitbuf_1200`` read 3.33% on VDD and 3.27% on
VSS against 1.75%, at x = 99.441 um in bank 3 and bank 0. Its current file models each
bank's M6 strap as the release's run did: one node at each landing and one at the
partition's centre line, under the middle M7 band, with nothing between. Bank 3's VDD strap
at y = 16.244 um carries 2.304 mA over 11.92 um (from x = 87.519 um) and 2.520 mA over
14.22 um (to x = 113.663 um), and the whole 4.824 mA is drawn at the centre node. That is
the release's ``tool:`` case (run record "Top IR drop under the middle M7 band"), and the
row ``hitbuf_1200:ir`` stands open with it. The project's check of the hierarchy
(``make ir-share-1200``) stands in and passes in the same run:

==== ================== ============ ============ ============ =====
rail partition (worst)  partition    top          sum          limit
==== ================== ============ ============ ============ =====
VDD  hitbuf_bank        0.619%       1.120%       1.739%       2.5%
VSS  hitbuf_bank        0.681%       0.920%       1.601%       2.5%
==== ================== ============ ============ ============ =====

The top's share is measured with 201.0 mW drawn in its analysis, 10.1 mW of it by the
top's own cells; at the release the sums were 1.641% and 1.527%.
