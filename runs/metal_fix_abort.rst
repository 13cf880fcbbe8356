The abort metal fix
===================

The metal fix adds the abort of inline ray queries to release 1.2's base
(Specification, Metal fixes). ``make signoff-metalfix SIGNOFF_FLAGS=--record``
ran on the working build of commit a78419f on 2026-12-25, from 02:43 UTC, with
the base layouts of commit 6fce03d's flow, byte-identical to those of the
base's clean-checkout run. It made the patched copy, synthesized it, laid out
the fix at every level, signed off the four metal-fix configurations one at a
time, wrote the fix's hand-off views and ran the fix's own checks.

The patch
---------

One patch, ``eco/metalfix/source/abort.patch`` (22 files), applied to a copy
of the base's sources by ``make metalfix-source``. Its RTL part changes the
four kept modules only: the any-hit decode sends kind 3 to the bank as it
came, the bank's decode ends the search on kind 2 or 3, the csr's kind-3
enables are low, and the revision reads 8'h02. The copy's bench adds the runs
``abort`` and ``abort_traffic`` to the base's ten; all twelve pass, with the
unit benches of the changed units (``make metalfix-bench`` of commit 4f87065,
and the metal-fix configurations' own bench check in this run). The patched
protocol model of the messages passes, and its fault 2 (an abort that owes no
end update, MR-1) fails as it must (``make metalfix-model`` on the patch of
commit 055b134, the same patch; not run again here).

The layout change
-----------------

==================== ================ ============== ================= ===================
Level                Reconnections    Spares used    Nets rerouted     Router violations
==================== ================ ============== ================= ===================
hitbuf_bank          1 pin            none           2 (all touched)   0
hitbuf_anyhit        2 pins           none           4 (all touched)   0
hitbuf (rev A)       4 pins           1 TIELO,       5 (all touched)   0
                                      1 TIEHI
hitbuf_revb          4 pins           1 TIELO,       5 (all touched)   0
                                      1 TIEHI
==================== ================ ============== ================= ===================

The bank moves ``u_rsp.u_kind_decode.u_keep_end/B`` from the decode's
inverted bit 0 to bit 1; the any-hit partition moves the B pins of
``u_keep_bank0`` and ``u_keep_bank1`` to their own A nets; each top moves the
B pins of ``u_keep_count`` and ``u_keep_capture`` and the one load of
revision bit 0 to ``spare_2_tielo``'s net, and the one load of bit 1 to
``spare_2_tiehi``'s output, 12.4 um and 11.8 um from their loads. Every other
net was held as special wiring while the touched nets routed (599, 340 and 558
clock nets held at the bank, the any-hit partition and the tops). The fixed
partitions' abstracts have the base's pins and obstructions.

Worst slack of the fix's own timing, base and fix, in ps (functional mode):

==================== ============== ============== ============== ==============
Level                setup SS base  setup SS fix   hold FF base   hold FF fix
==================== ============== ============== ============== ==============
hitbuf_bank          5.5            5.5            13.4           13.4
hitbuf_anyhit        17.9           17.9           7.7            7.7
hitbuf (rev A)       13.2           13.2           7.7            7.7
hitbuf_revb          17.9           17.9           7.7            7.7
==================== ============== ============== ============== ==============

Sign-off
--------

============================= ================ =========================================
Configuration                 Verdict          Open
============================= ================ =========================================
``hitbuf_bank_metalfix``      SIGNOFF PASS     none (30 checks pass)
``hitbuf_anyhit_metalfix``    SIGNOFF PASS     none (30 checks pass)
``hitbuf_metalfix``           SIGNOFF OPEN     ``ir`` only, a ``tool:`` row (30 pass)
``hitbuf_revb_metalfix``      SIGNOFF OPEN     ``ir`` only, a ``tool:`` row (30 pass)
============================= ================ =========================================

At every level ``frozen`` found 0 changes in ``base_layers``, ports, pins, pin
order, outline and clock tree against the base's routed layout, and no cell
moved, removed or resized; ``nets_rerouted`` read 2, 4, 5 and 5. At the tops
its ``cells_added`` figure reads 1, while ``base_layers`` finds no change and
both layouts list the same 112,130 instances; that figure was not explained.
``equiv`` proved every register and output equal to the patched RTL
synthesized again (bank 4,507 registers, any-hit 1,988, top 4,557), and
``rtl`` the patched design. The bench ran the patched copy's runs (16 items);
mutants on the patched copy caught 26 of 30 and 20 of 20 (bank), 28 of 30 and
19 of 20 (any-hit), 28 of 30 and 20 of 20 (top); coverage 100% of lines and
branches at every level. Timing is the base's: setup +25.3, +50.2 and
+27.6 ps, hold +15.4, +7.8 and +5.5 ps (rev B's top +9.9 ps). The tops' ``ir``
reads 3.29% and 3.27%, the base's ``tool:`` case.

Own checks
----------

``make signoff-metalfix-own`` passed every check, and the target exited 0:

- Flat timing of the fixed hierarchy of rev A and rev B, at SS and FF in both
  modes, against the base's copies: setup +12.9 ps at SS, hold +7.7 ps at FF,
  skew 91.1 ps at SS and 50.7 ps at FF, insertion delay 506.8 ps and 275.2 ps,
  each equal to the base's; every one of 24,653 register clock pins within
  0.047 ps of the base's arrival (MR-5).
- IR drop of the hierarchy on both fixed tops: 1.641% on VDD and 1.517% on
  VSS against 2.5% (fixed bank 0.621% and 0.687% by its own sign-off).
- The fix's bad inputs were caught: a touched net shorted, the base given as
  the fix, a pin moved, a flat report without skew.
- Scan flush of every fixed level, the spare flops in the chains: bank 4 chains
  and 4,507 flops, any-hit 2 and 1,988, top 22 and 24,603 (MR-4). The chains
  are the base's stitch reports; the flush shifts through the fixed netlists.
- Spare check of every fixed layout: pass.
- Hand-off views of both fixed revisions (``build/handoff/rev_a_metalfix``,
  ``rev_b_metalfix``) written and read back: LEF, Liberty SS, FF and TT, SPEF
  SS and FF, SDC in both modes, pin order, GDS.

On the base of commit 7356d60
-----------------------------

The clean-checkout run of commit 7356d60 made the fix again on a base whose
top keeps the any-hit bus on M2 to M4 (run record "Rev B's clock arrival
against rev A's"); the partitions' layouts, and so their fix, are the same.
The four configurations gave the verdicts above. ``nets_rerouted`` read 2, 4,
5 and 5, and ``cells_added`` 1 at each top (the spare tie that gets its first
net; run record "Sign-off of release 1.2"). The tops' sign-off setup is
+41.5 ps and hold +6.9 ps (rev B +8.6 ps), each the base's. Flat timing of the
fixed hierarchy of both revisions passed at SS and FF in both modes, within
0.1 ps of the base's (setup +12.9 ps, hold +7.4 ps, skew 91.9 ps and
insertion 505.8 ps at SS), every clock pin within 0.047 ps of the base's
arrival. The IR check of both fixed tops read 1.641% and 1.517%.

``runs/signoff_excerpts_metalfix.rst`` has the report lines of that run; the
figures are in ``runs/signoff.csv``.
